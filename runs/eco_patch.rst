Run eco_patch
=============

This run holds the development builds of the release 1.1 ECO: the
thin-wall count patched into the routed release 1.0 top. They ran in a
development build that holds copies of the ``release_1_0e`` databases,
lanes and views. The first build used the scripts of commit ``0a859c0``
(``make FLOW_THREADS=8 build/karlo_tfm_eco/9_thin_patch.odb``); the later
ones are named below. The fifth build reached a final database, by hand
after its second timing round; its sign-off and own checks are at the
end. The ECO top is not signed off.

Start
-----

``eco/check_start.py`` found the start database, GDS and views equal to
the ones that the release 1.0 manifest names::

    check_start: build/karlo_tfm/6_final.odb is the released database da0371b1f3f0d6d1
    check_start: PASS the ECO starts from release 1.0 (9 files)

Cones
-----

The patched RTL synthesizes to 6,123 cells against release 1.0's 5,969,
and the release settings give the release netlist again, byte for byte,
from the unpatched copy. ``eco/cones.py`` compared every register, clock
gate, macro input and output port of the two netlists::

    cones: 4938 sinks have the same structure in both netlists
    cones: 147 sinks differ in simulation, 451 of the other 462 proven equal
    cones: 42 changed register D sinks
    cones: 2 changed gate GATE sinks
    cones: 526 cone cells, 258 leaves, 33 new registers, 2 new clock gates

The changed sinks are ``apb_prdata``, ``apb_pready``, ``apb_pslverr``,
``request`` and the APB state (the wider decode and the new ``ID``), the
read data ``response_rdata[15:0]``, and the enables of two release clock
gates of ``apb_interface``. A structural comparison alone had flagged 470
sinks, because ABC maps unchanged logic differently once the netlist
changes, and random simulation alone missed about half of the
``apb_prdata`` bits between seeds. Hence the proof.

Patch
-----

::

    eco: 561 cells made
    eco: 44 release pins moved to new cones
    eco: 311 release cells of the replaced cones removed
    eco: clock: eco_thin_09510 on subtree_delay_net10744
    eco: clock: eco_thin_09432 on subtree_delay_net10807
    eco: clock: eco_thin_09843 on clknet_4_15__leaf__04480_
    eco: clock: 8 registers of eco_thin_09510 on eco_thin_clock_buffer_0
    eco: 33 registers stitched between _09458_ and _09497_
    eco: 565 cells added, 311 removed, none of the release cells moved
    eco: wires of 900 changed nets removed

The two new gates hang on leaves with room, each of their 16 registers
under two new clock buffers. ``thin_flag`` shares ``thk_data``'s release
gate and took a leaf of its tree with room. The patch adds 561 cells where
synthesis adds 154, because each changed register's cone is copied whole
from the new synthesis and the cells it replaces (311) are removed.

Route
-----

The incremental global route needed three changes before it gave every
changed net a guide. It stopped on a segmentation fault in
``updateDirtyRoutes`` while nets were destroyed during it, it refused
cells that were not yet placed (GRT-0010), and it gave no guides to 84,
then 491, new nets made before it started. Starting it after the new cells
are legal, and making every new net again once it runs, gave every net
its guides.

The detailed route of the 900 nets took 40 minutes, against about 10 for
a round of the release ECO, and ended with 5 markers. All are one net,
``response_error``, laid along the edge of ``u_lane2`` on Metal5 and
TopMetal1 and shorted with the lane's obstruction. The antenna check then
found 70 nets, and ``repair_antennas`` stopped on a segmentation fault in
``RepairAntennas::setDiodeLoc``. A second attempt with Metal5 over the
lanes given no capacity and the router set up after the cones were
removed ended the same way, but saved its route first
(``9_thin_routed.odb``). A clean-up in a session of its own on that route
held 139 markers over its first iterations and was stopped.

Sign-off probe
--------------

Sign-off ran on the saved route with ``--only
frozen,equiv,structure,crossings``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen``
     - passes with the ``except`` list of ``signoff/karlo_tfm_eco.toml``
       (ports, pins, pin order, outline, placement, clock tree);
       cells_added 565, cells_removed 306, cells_resized 0,
       cells_moved 0, nets_rerouted 1,797
   * - ``crossings``
     - passes, 9 of 9
   * - ``structure``
     - fails: 31 combinational loops through new cells
   * - ``equiv``
     - fails: the loops, and 1,100 of 1,112 registers compared differ

The loops came from the patch's own step that takes each leaf from its
nearest buffered copy: a copied cone holds buffers of its own, and a new
buffer's output was taken as a copy of its own input. Only release
buffers count as copies since (``eco/thin_patch.tcl``). The antenna repair
and the marker clean-up moved to a session of their own
(``eco/thin_clean.tcl``), after the route is saved.

Third build
-----------

With the loop fixed, the next build (``make FLOW_THREADS=8
build/karlo_tfm_eco/9_thin_routed.odb`` with the scripts of commit
``a8e22a0``) made the same patch, took 926 changed nets, and routed them in
37 minutes (2,208 s for the stage) to 4 markers. All four are again
``response_error`` on TopMetal1 along the west edge of ``u_lane2``, shorted
with the lane and with VSS, so keeping Metal5 off the lanes only moved the
wire up a layer. The antenna rounds were not reached in this build, since
they now run in the clean-up stage.

On this route ``structure``, ``crossings`` and ``frozen`` pass. ``equiv``
first failed in 1,100 of 1,112 registers again, and so did the unchanged
start database against the patched synthesis (1,068 of 1,080). Sign-off
pairs registers by name, and the patched synthesis numbers its cells and
unnamed register nets anew. With the patched netlist renamed to the
release's register and gate names (``eco/name_synth.py``), the start
database differs in the 96 registers that the patch changes and lacks the
33 it adds, which is what is expected, and the routed patch differs in
11::

    FAIL  equiv        5 of 6 items passed, 6 s
            fail registers: 11 of 1263 registers' next states differ from the
            synthesised netlist: apb_prdata[6], apb_prdata[10], apb_prdata[16],
            apb_prdata[18], apb_prdata[21] and 6 more

They are the 11 bits of ``apb_prdata`` whose data input the cone finder
proved unchanged, while their clock gate's enable is replaced. The cause
was not found. One possible cause, a copy of that gate sharing its enable
net, is now handled by the patch, which moves every gate on the replaced
enable net, but it was not confirmed.

The clean-up session (``eco/thin_clean.tcl``, run by hand with the
command of its make rule) then read that route. Its detailed route held
126 markers over its first iterations and stopped with DRT-0206::

    Error: u_lane1_trunk_net10234 1 pin not visited #guides = 18
    Error: checkConnectivity break, net clock_trunk_net10218
    Error: checkConnectivity break, net u_lane1_trunk_net10234
    [ERROR DRT-0206] checkConnectivity error.

``u_lane1_trunk_net10234`` is the lane clock trunk net that the router
already cut in the release 1.0 ECO's rounds (run ``eco_rounds``), which
the release ECO routes again after each round. The clean-up stage does not
do that yet.

Fourth build
------------

The fourth build (``make FLOW_THREADS=8 eco`` with the scripts of the
commits after ``d55c3c2``) fixed the causes found in the third:

* ``equiv``: the cone finder read the prover's unproven points with the
  suffix ``_gold`` that Yosys gives them, so they matched no sink, and the
  11 ``apb_prdata`` bits that only the proof told apart were taken as
  unchanged. It now reads the names without the suffix and stops on an
  unproven point that names no sink (``eco/cones.py``). It now takes 53
  register inputs as changed, against 42 before::

      cones: 147 sinks differ in simulation, 451 of the other 462 proven equal
      cones: 53 changed register D sinks
      cones: 537 cone cells, 269 leaves, 33 new registers, 2 new clock gates
* Guides: in incremental mode the global router reroutes only nets that
  it has read and whose pins moved while it ran, and it reads no net of
  the database by itself. Every release net that gained a load therefore
  kept its release guides, and the detailed router reached the far loads
  off its guides; that is how ``response_error`` crossed ``u_lane2`` on
  TopMetal1. A full global route of the routed top stops on congestion
  (GRT-0116), and destroying cells while the router records stopped it
  with a segmentation fault in ``updateDirtyRoutes``. The patch is now
  made first; each changed net then loses its pins, the router reads the
  database's own guides (``read_guides``, under a second), and the pins
  are put back. A new check stops the stage when a pin of a changed net
  lies off its guides: on the old order it named 179 nets, on the new one
  none of 951.
* Antennas: ``repair_antennas`` stopped on a segmentation fault in
  ``RepairAntennas::setDiodeLoc`` on the patched top, so the ECO puts an
  ``sg13g2_antennanp`` beside each pin that ``check_antennas`` reports,
  legalizes it with the other new cells, and routes its net again. The
  stage saves the first detailed route before that.
* Open nets: each timing round extracts its input, and nets whose
  extracted resistor network leaves a pin apart are routed again
  (``eco/rounds.py``). A copy of a release extraction with one resistor
  removed was reported open.
* Repair before the route: the third build's route read -4.408 ns of
  setup and 444 slew misses at the slow corner, because the copied cones
  are synthesis cells that are neither sized nor buffered for the
  distances between their loads. The patch is now repaired on placement
  estimates before it is routed, with the unchanged release nets held.
  Holding the release cells as well stopped repair on 30 nets whose loads
  are release cells (RSZ-3006), so the cells stay free and each release
  cell that repair resized takes its master back.

The clean-up stage is gone: the patch session routes with antenna diodes
and marker clean-up, and the timing rounds take what it leaves.

The fourth build's patch stage took 2,325 s. Repair before the route
took the slow corner from -2.163 ns of setup and 345 slew misses to
-0.384 ns and none, on placement estimates, and 103 release cells that it
had resized took their masters back::

    eco: before repair at the slow corner: setup WNS -2.163 ns, TNS -206.500 ns, 345 slew and 0 capacitance misses
    eco: 103 release cells resized by repair took their masters back
    eco: after repair at the slow corner: setup WNS -0.384 ns, TNS -96.937 ns, 0 slew and 0 capacitance misses
    eco: 894 cells added, 358 removed, none of the release cells moved
    eco: wires of 1269 changed nets removed
    eco: guides of 1269 nets reach all their pins
    eco: 57 antenna diodes placed on 52 nets
    eco: 3 antenna diodes placed on 3 nets
    eco: 1 antenna diodes placed on 1 nets
    eco: 9_thin_routed leaves 0 routing violations and 0 antenna pins

The route ended with no marker and no antenna pin, and its extraction
found the lane trunk net ``u_lane1_trunk_net10234`` open, as the release
ECO's rounds had. The first timing round measured the route::

    eco: round 1 starts at setup WNS -1.369 ns, TNS -14.053 ns, hold WNS -0.451 ns, TNS -0.976 ns, 37 slew, 0 capacitance and 11 fanout misses, 0 antenna pins
    eco: 9_thin_routed.odb has 1 open nets (u_lane1_trunk_net10234), 0 routing violations and 0 antenna pins

The worst setup path ran from a ``THIN_COUNT`` register through 26 cells
to the enable of the count's new clock gate, which is clocked earlier than
the registers. The RTL held the count at 0xFFFF through the register's
enable, and synthesis took that test from the carry chain of the
incrementer. Sizing cannot take 1.4 ns out of such a chain, so the patch
now adds nothing at 0xFFFF instead (``eco/rtl.patch``), which leaves the
enable with the counted result and the clear; the deepest path to that
gate's enable is now 13 cells from the address register, and
``eco-bench`` passes 15 of 15 items on the new RTL.

Fifth build
-----------

The fifth build (``make FLOW_THREADS=8 eco`` with the RTL patch of commit
``865c703`` and the scripts of commit ``1891260``) synthesized the new RTL
to 6,112 cells, 143 more than release 1.0, and patched it::

    eco: 599 cells made
    eco: 55 release pins moved to new cones
    eco: 358 release cells of the replaced cones removed
    eco: clock: eco_thin_09488 on subtree_delay_net10807
    eco: clock: eco_thin_09410 on subtree_delay_net10807
    eco: clock: eco_thin_09821 on clknet_4_14__leaf__04480_
    eco: 33 registers stitched between _09491_ and _09493_
    eco: before repair at the slow corner: setup WNS -2.955 ns, TNS -179.830 ns, 285 slew and 0 capacitance misses
    eco: 109 release cells resized by repair took their masters back
    eco: after repair at the slow corner: setup WNS -0.382 ns, TNS -101.129 ns, 0 slew and 0 capacitance misses
    eco: 937 cells added, 358 removed, none of the release cells moved
    eco: guides of 1315 nets reach all their pins
    eco: 67 antenna diodes placed on 58 nets
    eco: 9_thin_routed leaves 0 routing violations and 0 antenna pins

The patch stage took 2,830 s. Sign-off on its route, with ``--only
frozen,equiv,structure,crossings``::

    PASS  crossings    9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 353 changes
            note: clock_tree: frozen.except allows 39 changes
    figures: cells_added 937, cells_removed 353, cells_resized 0,
             cells_moved 0, nets_rerouted 2548

and ``structure`` passed. The patch adds 937 cells where synthesis adds
143, because each changed register's cone is copied whole from the new
synthesis, the cells it replaces are removed, and repair adds buffers.

The first timing round measured the route at -1.549 ns of setup and
-0.685 ns of hold at the slow corner. The worst paths are the core's read
data registers ``response_rdata``, reached from the address registers
through the copied read multiplexer, whose last cell stands far from its
register (six wire buffers, 1.4 ns). The first round resized 19 release
cells in place and gave 23 their masters back for want of room::

    eco: round 2 starts at setup WNS -0.448 ns, TNS -14.679 ns, hold WNS 0.056 ns, TNS 0.000 ns, 0 slew, 0 capacitance and 6 fanout misses, 0 antenna pins
    eco: 9_thin_round1.odb has 1 open nets (clock_trunk_net10218), 0 routing violations and 0 antenna pins

Besides the read data paths, ``scan_en`` reaches two release registers
0.369 ns late against its 7.35 ns limit: the new registers took
``scan_en`` from a release net of its tree, the first round split that
net for fanout, and the split put 0.65 ns into every branch below it.

The second round resized no release cell in place (21 took their masters
back for want of room) and added 19 cells::

    eco: round 3 starts at setup WNS -0.380 ns, TNS -3.324 ns, hold WNS 0.053 ns, TNS 0.000 ns, 5 slew, 0 capacitance and 4 fanout misses, 0 antenna pins
    eco: 9_thin_round2.odb has 0 open nets, 0 routing violations and 0 antenna pins

Each session had read the database's guides back into it, and
``read_guides`` adds what it reads to the guides already there: the
database grew from 37 MB after the patch to 81 MB after the first round and
833 MB after the second, and the third round's guide file alone passed
200 MB. A test on the patch's route showed the growth, and each net's
guides are now written once and cleared before they are read back
(``eco/routing.tcl``, not yet run in a build). The third round was stopped
for time. Because the make stage of the rounds then had no result, the
finish stage ran by hand on ``9_thin_round2.odb`` with the make recipe's
command (``FLOW_STAGE_INPUT=9_thin_round2.odb flow/scripts/finish.tcl``)
in a folder of its own, and the views, the hand-off, sign-off and the own
checks ran on that with the make recipes' commands (``ECO_BUILD`` set to
that folder). Sign-off read it through a copy of
``signoff/karlo_tfm_eco.toml`` with the files of that folder.

Sign-off of the ECO top
~~~~~~~~~~~~~~~~~~~~~~~

Every check passed except these (the other failures of the run were the
pending rows of the earlier builds, under which nothing failed any more)::

    OPEN  slack        61 of 63 items passed
            fail setup/func/slow_1p08V_125C: -0.28934 ns (at least 0), _10125_/Q to _10349_/D; 7 of 3820 endpoints miss, by 1.111 ns in all
            fail setup/mbist/slow_1p08V_125C: -0.28934 ns (at least 0), _10125_/Q to _10349_/D; 7 of 3820 endpoints miss, by 1.111 ns in all
    OPEN  electrical   27 of 28 items passed
            fail port_buffers: 11 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], apb_paddr[2], apb_paddr[3], apb_paddr[4] and 6 more
    FAIL  faults       0 of 1 items passed
            fail stuck_sram_bit_eco: no item of bench went from pass to fail

The fault plants its model through ``signoff/karlo_tfm_eco.toml``, which
the by-hand copy of the configuration does not read; with
``signoff/karlo_tfm_eco.toml`` itself, ``--only faults`` passes. ``rebuilt``
passed once the views were copied to ``views/karlo_tfm_eco/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``release_1_0e``)
     - Release 1.1 (this build)
   * - setup, slow corner
     - +0.553 ns
     - -0.289 ns (7 endpoints)
   * - hold
     - +0.152 ns
     - +0.159 ns
   * - power over the workload
     - 218.27 mW
     - 218.41 mW
   * - IR drop
     - 0.423%
     - 0.420%
   * - DRC, LVS, router markers
     - clean
     - clean
   * - clock gates, top's own share
     - 89.23%
     - 89.52%
   * - cells placed in the top
     - 13,166
     - 13,869

``frozen`` gives cells_added 1,056, cells_removed 353, cells_resized 19,
cells_moved 0 and nets_rerouted 2,937, where synthesis adds 143 cells.

The setup misses are the core's read data registers, reached from the
address registers through the copied read multiplexer: its last cell
stands where the mean of its connections put it, far from its register,
and six wire buffers (1.4 ns) bridge the gap. The 11 ports are APB inputs
that the cone copy took straight from the port's net, which was the
nearest copy of the signal to the new cell; the patch now takes a
buffered copy of a port's signal (``eco/thin_patch.tcl``), not yet run in
a build. The ``scan_en`` path of the first round recovered in the second.

Own checks of the ECO top
~~~~~~~~~~~~~~~~~~~~~~~~~

With the release 1.0 lanes, through the make recipes' commands with
``ECO_BUILD`` set to the folder of the by-hand finish::

    scan_shift: karlo_tfm: chain 9: 413 flops, 380 before (+33)
    scan_shift: karlo_tfm: 1259 scan flops in the top, 1226 before (+33)
    scan_shift: karlo_tfm: chain 9: length 413, pattern arrived after 413 clocks, 2054 of 2054 bits unchanged: ok
    scan_shift: PASS
    reset_x: PASS
    mbist_netlist: PASS
    gates: pass  flat       99.30% of 18947 flops behind clock gates, at least 90.0%
    gates: pass  karlo_tfm  89.52% of 1259 flops behind its own clock gates, at least 89.23%
    workload_power: pass idle 3.4% of full load, at most 15.0%
    workload_power: pass partial 28.6% of full load, at most 40.0%
    sram_enables: PASS, no SRAM enabled without a read or write in 11 runs
    VDD  total 1.100%, VSS total 1.149% (limit 2.00%): ir_budget: PASS
    flat_timing: func slow: setup WNS -0.380 ns, 10 endpoints, by level top 10 (-0.380)
    flat_timing: FAIL
    clock_spread: slow: insertion delay 5.223 ns over 5.1 ns at eco_thin_10535/CLK
    clock_spread: slow: skew 1.498 ns over 0.8 ns, u_lane0/buffer.g_ram[0].ram/macro/A_CLK to eco_thin_10535/CLK
    clock_spread: FAIL

The scan shift first failed to trace chain 9: the top's netlist writes the
16 new ``THIN_COUNT`` register nets as bits of one escaped name, and the
tracer dropped the bit select, so the chain read as a fork while its
pattern arrived after the expected 413 clocks. The tracer now keeps the
bit (``scripts/scan_shift.py``); its trace and the shift then agree.
The clock spread misses come from the new registers: the patch hangs each
new clock gate on the release leaf with room nearest to it, both gates
took the same late leaf (``subtree_delay_net10807``), and each gate drives
its 16 registers through two new buffers of eight.

Layout picture
~~~~~~~~~~~~~~

``runs/karlo_tfm_eco_new_cells.png`` shows the ECO top's GDS with the
cells named ``eco_thin_*`` marked (``eco/new_cells_picture.py``).

Changes since the fifth build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These changes to the ECO scripts came after the fifth build and have not
run in a build:

* a port's signal is taken from a buffered copy, never from the port's own
  net, and the release's hold delay cells count as buffers, since the only
  load of some APB input ports is one (``eco/thin_patch.tcl``). A sixth
  build, started at the end of this work, took 149 leaf pins from a
  buffered copy against 112, and its first detailed route (0 markers)
  left no input port with a load other than a buffer, a delay cell or a
  diode. It was stopped in its antenna rounds, so sign-off did not read
  it;
* each net's guides are written once and cleared before the global router
  reads them back (``eco/routing.tcl``);
* no congestion report is asked for at the end of an incremental global
  route, because the router wrote it into the project's root under the
  name of the script's next line (three such files were found and removed).

Seventh and eighth builds
-------------------------

These builds ran the same RTL patch and cones in the development build,
with ``make FLOW_THREADS=6 JOBS=3 eco-signoff``.

Seventh build, placement weighed by slack (commit ``8adf59e``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fifth build's read data misses were read on its final route: the
path runs from the address register ``_10124_`` at x = 467 um out to the
copied multiplexer cells at x = 1,000 to 1,650 um, among the data
registers, and back to the read data register ``_10339_`` at x = 478 um,
the last 820 um through seven wire buffers. At the plain mean of its
connections each multiplexer cell sits among its data registers, so the
address and the result cross the core twice. Two changes followed
(``eco/thin_patch.tcl``):

* after the clock gates are hung, the new combinational cells are placed
  again with each connection weighed by the setup slack at the cell's
  pin, on placement estimates, and legalized; weights add up over up to
  four passes, and a pass that lowers the worst slack at the new cells is
  undone. On placement estimates the worst slack at the new cells before
  repair went from -2.955 ns to +0.012 ns, and the read data registers'
  worst from +0.005 ns to more than +0.3 ns. (The top's worst slack on
  placement estimates, -0.38 ns, is a release 1.0 reset path that the
  start database also shows on estimates, and that passes at sign-off.)
* each new clock gate stands at the mean of its registers, and is tried
  on the eight leaves with room nearest it among the leaves that carry a
  release clock gate (each release gate has a leaf of its own, at the
  depth that puts its registers at the tree's mean); it keeps the leaf on
  which its registers' mean arrival on placement estimates comes nearest
  the mean of the release's own ``clk`` registers (4.241 ns on estimates,
  latest 4.427 ns). The registers came at 4.214 and 4.265 ns.

The patch stage's detailed route then held 113 violations after 10
iterations and 22 after 17, its late iterations taking 4.5 minutes each
on one thread. In the placement, 53 new cells filled one 40 um square to
99%; where the violations lay was not read. The build was stopped.

Eighth build, spread to the placement density (commit ``58d91ec``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before each legalization the new cells are now spread so that no 30 um
bin is fuller than the top's placement density, 0.60; a cell keeps its
point where its bin has room and otherwise goes to the centre of the
nearest bin with room. The fullest 30 um bin holding new cells is then
at 71%. The clock leaves and arrivals stayed as above, and on placement
estimates every endpoint of the patch but the two new gates' enables
(+0.037 and +0.201 ns) kept more than +0.3 ns.

The patch stage's first detailed route ended with 0 violations, and its
antenna rounds placed 59, 7 and 1 diodes; it left 0 markers and 1
antenna pin to the rounds. On the extracted route the first round read::

    eco: round 1 starts at setup WNS -0.505 ns, TNS -2.903 ns, hold WNS 0.121 ns, TNS 0.000 ns, 24 slew, 0 capacitance and 10 fanout misses, 1 antenna pins

against -1.549 ns of setup and -0.685 ns of hold in the fifth build. The
worst path is again the address register to a read data register, now
through unsized copied cells (``sg13g2_a21oi_1``, ``sg13g2_nor2_1``) with
0.6 ns slews on wires that the placement estimates had put shorter.

Timing rounds of the eighth build (commits ``58d91ec`` and ``426fbe2``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the rounds of commit ``58d91ec`` the second round started at setup
-0.284 ns and TNS -7.819 ns: besides one read data path, release scan
enables (``_09456_/SCE`` and others) came 0.25 ns over their 7.35 ns max
delay. The first round's ``repair_design`` had put a fanout buffer (0.55
ns) on a release ``scan_en`` net with 2 loads and 7 antenna diodes. Every
one of the first round's 10 fanout misses was such a net, within 8 loads
but for its diodes, which sign-off's fanout limit sets aside; no new load
had taken a net over 8. The first round's repair had also left the read
data paths at +0.069 ns on its estimates, while the route that followed
read -0.284 ns. A test of giving the release cells that repair could not
resize in place a second repair with the release cells held stopped on
``ODB-0370`` (repair may not move a held antenna diode), and the same
test showed that the 14 cells given back their masters cost only 0.002 ns
on repair's estimates. That build's rounds were stopped, and the rounds
of commit ``426fbe2`` (``eco/thin_round.tcl``):

* take the diodes of a net that is within the fanout limit without them
  off the net while ``repair_design`` runs, and put them back after it;
* give the clock pins of the patch's endpoints (new sequential cells, and
  release registers and gates with an input driven by a new cell) 0.35
  ns more setup uncertainty while repair runs, and check on one register
  that its slack moved by exactly that;
* move a new cell's input off a release net that it takes over the fanout
  limit (none on this route).

Run again on the eighth build's patch::

    eco: round 1 starts at setup WNS -0.505 ns, TNS -2.903 ns, hold WNS 0.121 ns, TNS 0.000 ns, 24 slew, 0 capacitance and 10 fanout misses, 1 antenna pins
    eco: round 2 starts at setup WNS -0.144 ns, TNS -0.144 ns, hold WNS 0.143 ns, TNS 0.000 ns, 0 slew, 0 capacitance and 10 fanout misses, 0 antenna pins

One endpoint is left, the read data register ``_10346_``, on the same
path: the address still travels from ``_10124_`` (x = 467 um) to
``eco_thin_07659`` at x = 1,362 um, and the copied ``sg13g2_o21ai_1``
that drives the register stands 430 um from it behind three wire
buffers; ``sg13g2_nor2_1`` and
``sg13g2_o21ai_1`` cells on it still switch with 0.63 to 0.69 ns slews,
which repair did not size up. (The fanout figure counts antenna diodes,
as the timer does.)

Result
------

The eighth build's scripts (commit ``426fbe2``) then ran in the release
run ``release_1_1b`` from a clean clone, which gave the same databases
byte for byte. The rounds ended at setup +0.052 ns and hold +0.147 ns;
the third round gained nothing, and sign-off of the ECO top found setup
+0.322 ns and hold +0.160 ns with every own check passing (see that
run's record).
The changes listed under "Changes since the fifth build" ran in the
seventh and eighth builds and in that run: no port takes new logic
without a buffer, and sign-off's ``electrical`` passes.
