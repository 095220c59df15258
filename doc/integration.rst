Integration notes
=================

You place ``karlo_tfm`` as one hard block beside the TFM beamformer. The
four ``fit_lane`` partitions are inside it, and its layout, abstract and
timing views include them, so the block is placed and timed as a single
macro. The waveform input is on the west edge, facing the beamformer.
Results, APB, resets and test ports are on the south edge, the core clock
enters at the southwest corner, and the supply taps are on the north edge.

Outline and pins
----------------

The abstract gives the block as ``CLASS BLOCK`` with its origin at the lower
left corner and a size of 3,810.24 x 1,905.12 um, twice as wide as tall. The
outline is derived in Floorplan and clocking, section Outline. The outline,
pin and tap positions in these notes were read from the abstract and pin
order file of the routed top of run ``release_1_0e``. Release 1.2's run
``release_1_2c`` gives the same pin order file, byte for byte, and the
same outline and pins in its abstract.

Place the block in R0. The floorplan sets every pin side for that
orientation only. In R0 the waveform input faces the beamformer, the taps
face the chip's straps, and the clock pin faces the clock generator by the
acquisition front end. The abstract declares no symmetry.

The signal pins are grouped by interface as follows. Positions are pin
centers along the edge, measured from the lower left corner, as the pin
order file lists them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``wave_*``
     - 59
     - west
     - Metal3
     - y = 993.30 to 1,086.54
   * - ``apb_*``
     - 81
     - south
     - Metal2
     - x = 259.20 to 336.00 and 362.88 to 437.76
   * - ``thk_*``
     - 66
     - south
     - Metal2
     - x = 188.16 to 249.60 and 449.28 to 510.72
   * - ``rst_n``, ``pclk``, ``presetn``, ``test_mode``, ``scan_en``
     - 5
     - south
     - Metal2
     - x = 345.60 to 353.28
   * - ``scan_in``
     - 12
     - south
     - Metal2
     - x = 157.44 to 178.56
   * - ``scan_out``
     - 12
     - south
     - Metal2
     - x = 520.32 to 541.44
   * - ``clk``
     - 1
     - south, at the southwest corner
     - Metal2
     - x = 29.76
   * - ``VDD``, ``VSS``
     - 5 taps each
     - north
     - TopMetal2
     - see `Power`_

Every signal pin is a 0.2 x 1 um shape at the die edge. South pins are on a
1.92 um pitch and west pins on a 1.26 um pitch. Each edge is laid out
symmetrically about a center pin (``presetn`` on the south edge,
``wave_valid`` on the west edge), so most interfaces are split into two
halves, one on each side. On the south edge the resets, clocks and test
controls are in the middle and APB lies next to them. The results lie
outside APB, and the scan ports are outermost. All south pins but ``clk`` lie below the west
column of the block, whose logic serves them.

Power
-----

The block has two rails, VDD and VSS, at 1.2 V. Each rail enters only at
five TopMetal2 taps near the north edge, where the chip's straps must
arrive. The block has no other supply pin.

Every tap is 20 um wide and 10 um tall. The centers below are rounded to
0.1 um, and the abstract holds the exact shapes.

.. list-table::
   :header-rows: 1

   * - Rail
     - Tap centers, x (um)
     - Tap extent, y (um)
   * - VDD
     - 451.1, 1,187.9, 1,924.6, 2,661.3, 3,398.0
     - 1,866.22 to 1,876.22
   * - VSS
     - 595.2, 1,345.1, 2,095.1, 2,845.0, 3,594.9
     - 1,846.22 to 1,856.22

Size your straps and the vias at the taps for the currents below. They
are the currents through the edge of each tap in sign-off's static IR drop
analysis of run ``release_1_2c``, at the power that sign-off gives the
sustained part of the testbench's workload run (``make tap-currents``).
Taps are listed from west to east.

.. list-table::
   :header-rows: 1

   * - Rail
     - Tap 0
     - Tap 1
     - Tap 2
     - Tap 3
     - Tap 4
     - All taps
   * - VDD
     - 17.8 mA
     - 56.6 mA
     - 37.0 mA
     - 44.9 mA
     - 37.0 mA
     - 193.1 mA
   * - VSS
     - 22.8 mA
     - 38.6 mA
     - 37.8 mA
     - 36.4 mA
     - 44.3 mA
     - 179.9 mA

At 1.25 times full load, as the IR drop budget assumes, each figure is a
quarter higher.

The block's budget for static IR drop is 2% at 1.25 times full-load
power, counted from the taps. The drop of your grid up to the taps comes on top of
it and must be budgeted at the chip level.

Keep-outs
---------

Treat every obstruction of the abstract as a keep-out on its layer. The
obstructions cover most of the outline on every layer from Metal1 to
TopMetal2. You must not route over the block on any layer except where the
abstract leaves it free, and you reach the block only at its pins and taps.
Note that a wire of yours over the block couples to the block's nets, and
the block's parasitics and timing do not include it.

TopMetal2 may enter the outline only at the taps. The abstract's TopMetal2
obstruction has a window around each tap, 1.64 um wider than the tap on
each side and open to the north edge, and your straps must come in through
these windows. The abstract summary (``karlo_tfm_lef.txt``) states for each
rail how many taps are open to their edge. Check that it reports all five
before you route to them.

Note that TopMetal2 lines wider than 2.5 um need 5 um of space to another
line over a parallel run of 50 um, more than the window leaves beside the
tap. Run the chip's DRC at the taps with the block's GDS, not with the
abstract alone.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Frequency
     - Notes
   * - ``clk``
     - clock generator by the acquisition front end
     - 136 MHz (7.35 ns)
     - enters at the southwest corner, root of the block's tree
   * - ``pclk``
     - the system's APB clock
     - 50 MHz (20 ns)
     - asynchronous to ``clk``
   * - ``clk`` and ``pclk`` in shift
     - tester
     - 25 MHz (40 ns)
     - both clocks run during scan shift

The ``clk`` pin sits on the south edge 29.76 um from the southwest corner.
The root buffer and the trunks to the lanes start next to it (see Floorplan
and clocking, section Clock). The constraints assume that an
``sg13g2_buf_4`` drives every input, both clocks included, so drive the
clock pins at least that strongly. The two functional clocks have no phase
relation, and every crossing between them inside the block is
synchronized, so you may use any source for ``pclk``.

Port budgets count from the mean clock arrival at the block's port
registers, not from the clock pin. The reference for ``wave_*`` and
``thk_*`` is the mean arrival of ``clk`` at the registers behind those
ports, and the reference for ``apb_*`` is that of ``pclk``. The block's
insertion delay therefore does not shorten the budgets, but your registers
on the other side of these ports must be clocked with the same latency,
counted from the arrival of the clock at the block's pin. This applies to
the beamformer's registers on ``wave_*``, the fabric's registers on
``thk_*`` and the APB master's registers. A difference is taken from your
side. A register of yours clocked earlier loses it from hold on the
block's inputs and from setup on its outputs, and one clocked later the
reverse.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (``slow_1p08V_125C``)
     - Typical (``typ_1p20V_25C``)
     - Fast (``fast_1p32V_m40C``)
   * - ``clk``
     - 3.67 ns
     - 2.32 ns
     - 1.59 ns
   * - ``pclk``
     - 0.71 ns
     - 0.47 ns
     - 0.32 ns

The figures are the mean register clock arrivals that the top's Liberty
views of run ``release_1_2c`` state, measured from the clock pins with
sign-off's parasitics of each corner and an ideal edge at the pin. With the
``sg13g2_buf_4`` driver that the constraints assume, sign-off measures
3.86, 2.44 and 1.67 ns for ``clk``. Each Liberty view ends with a comment line for each clock that states the
mean register clock arrival at its corner, in the form
``/* mean register clock arrival: clk N ns */``. The timing arcs of the
views count from the clock pin with no source latency.

Port budgets
------------

A budget is the time that your side of a path may take from the reference
above. On an input that is the clock to output of your register and the
wire to the pin, and on an output it is the wire from the pin and the setup
of your register. Budgets are in ns and apply at the slow corner for setup,
with 5% OCV. Minimum delays are checked for hold at both corners.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input budget
     - Output budget
     - Minimum delay
     - Driver and load
   * - ``wave_*``
     - ``clk``
     - 2.9
     - 2.9
     - 0
     - ``sg13g2_buf_4``, 10 fF
   * - ``thk_*``
     - ``clk``
     - 3.7
     - 3.7
     - 0
     - ``sg13g2_buf_4``, 20 fF
   * - ``apb_*``
     - ``pclk``
     - 9.0
     - 9.0
     - 0
     - ``sg13g2_buf_4``, 10 fF
   * - ``scan_in[10:0]``, ``scan_out[10:0]`` outside shift
     - ``clk``
     - 2.0
     - 2.0
     - 0
     - ``sg13g2_buf_4``, 10 fF
   * - ``scan_in[11]``, ``scan_out[11]`` outside shift
     - ``pclk``
     - 2.0
     - 2.0
     - 0
     - ``sg13g2_buf_4``, 10 fF
   * - every port in shift
     - ``clk`` or ``pclk`` at 40 ns
     - 10
     - 10
     - 0
     - as outside shift

The scan ports carry no data outside shift, and their 2 ns budget is
nominal. ``test_mode`` and ``scan_en`` are held low in ``func`` and
``mbist`` and high in ``shift``, so they are static in every mode. Outside
shift, ``rst_n`` and ``presetn`` are bounded to 7.35 ns from the pin to
their synchronizers and have no hold check, because they are asserted at
any time and released inside the block. The interface budgets also stand
in Interface, section Top-level ports.

Resets
------

``rst_n`` resets the core domain and the lanes, and ``presetn`` resets the
APB interface. Each is asserted asynchronously and released through a
two-stage synchronizer clocked by its own domain. Each lane receives a
registered copy of the core reset, and its clock gate is held open while
that reset is held and for one cycle after, so that every lane is clocked
through its reset. The APB request, its acknowledge and the core's
in-reset flag cross between the domains through two-stage synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Released through
   * - ``rst_n``
     - 100 ns
     - synchronizer on ``clk``, then one register for each lane
   * - ``presetn``
     - 100 ns
     - synchronizer on ``pclk``

The resets may be asserted and released at any time, in any order or
overlap. Both clocks must run while a reset is held, because the minimum
length covers the synchronizers of both domains and the return of the APB
handshake to idle. A reset of one domain alone leaves the other working.
While the core is in reset, ``wave_ready`` and ``thk_valid`` stay low until
4 ``clk`` cycles after the release, and APB accesses to any register but
``ID`` complete with ``apb_pslverr`` until up to 100 ns after the release.
The effect of each reset is described in Interface, section Resets.

A typical power-up sequence is:

1. Hold ``rst_n`` and ``presetn`` low while the clocks start.
2. Release both, in any order, after at least 100 ns with both clocks
   running.
3. Wait for ``STATUS`` bit 0 (engine idle) before you load the engine.

Software sequence
-----------------

The registers named here are listed with their addresses and bits in
Interface, section Registers. Every access except to ``ID`` crosses into
the ``clk`` domain and takes a few cycles of both clocks with
``apb_pready`` low. Configure and start the engine as follows.

1. Write the configuration registers ``HARMONIC``, ``SPACING_NOMINAL``,
   ``SPACING_MIN``, ``SPACING_MAX``, ``STEP``, ``LOCK_THRESHOLD``,
   ``POWER_SHIFT`` and ``THICKNESS_SCALE``, and ``LANE_ENABLE``. The rules
   for the spacing and step values are in Karlo-TFM specification, section
   Candidates.
2. Load the 256 ``WINDOW`` entries and the 256 ``COSINE`` entries. The
   cosine table that the reference model uses is given in Karlo-TFM
   specification, section Cosine.
3. Write ``COMMAND`` bit 0 (frame start). ``STATUS`` bit 8 is high until
   the frame start is applied at the next gate boundary of the input.
4. Stream the gates. Issue a frame start at the beginning of every frame.

Write the tables only while the input is idle. A configuration write
applies from the next pixel that each lane starts, and lane enables only
choose the lane of a new line.

Results leave on ``thk_data`` in the order in which their gates were
accepted, with the fields listed in Karlo-TFM specification, section
Results. They are not readable over APB. Over APB you can read the lanes'
busy bits (``STATUS`` bits 7:4) and ``GATE_ERRORS``, which counts malformed
gates, saturates at 0xFFFF and is cleared by ``COMMAND`` bit 2. The result
of a malformed gate carries the gate-error flag.

Run memory BIST as follows.

1. Wait for ``STATUS`` bit 0 (engine idle).
2. Write ``COMMAND`` bit 1 (BIST start). ``STATUS`` bit 1 (BIST running)
   rises. If it stays low, the engine was busy and the command was ignored.
3. Poll ``STATUS`` bit 2 (BIST done), then read bit 3 (BIST passed) and
   ``BIST_FAIL``, which has one bit for each SRAM. The result stays until
   the next BIST start or core reset.
4. Reload both tables and write ``COMMAND`` bit 0 (frame start).

BIST destroys the contents of every SRAM, which is why both tables must be
reloaded and a frame start must clear the previous-line memory before the
next frame. The configuration registers keep their values through BIST.
While BIST runs, ``wave_ready`` stays low, APB accesses to the tables
complete with ``apb_pslverr`` (a read returns zero and a write is lost), and
a frame start is held until the BIST ends.

After a core reset you must repeat steps 1 to 3 of the start sequence,
because the configuration is reset and the SRAM contents are undefined. An
APB reset alone changes nothing in the engine but the access in progress,
which the core performs whole or not at all. Its answer is lost, so read
back a register that you wrote before you rely on it.

Test
----

Scan uses ``test_mode`` and ``scan_en``. With ``test_mode`` high the lane
clock gates are open, the reset synchronizers and the lane reset registers
are bypassed, and every flop is reset directly by ``rst_n`` or
``presetn``. Hold both resets high during shift, and tie ``test_mode`` and
``scan_en`` low in normal operation. Shift both clocks at 25 MHz.

The block has twelve chains, 18,950 flops in all. The lengths below were
traced, and a pattern shifted through every chain, on the final netlists of
run ``release_1_2c``. Chains 0 to 7 belong to the lanes, two for
each lane, 8 to 10 to the top's ``clk`` domain, and 11 to its ``pclk``
domain. No chain crosses between domains, so the block needs no lockup
latch. If you concatenate its chains with chains in other clock domains,
you must add your own.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Length
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - ``u_lane0``
     - 2,211
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - ``u_lane0``
     - 2,211
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - ``u_lane1``
     - 2,211
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - ``u_lane1``
     - 2,211
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - ``u_lane2``
     - 2,211
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``clk``
     - ``u_lane2``
     - 2,211
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - ``u_lane3``
     - 2,211
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk``
     - ``u_lane3``
     - 2,211
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``clk``
     - top
     - 392
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``clk``
     - top
     - 392
   * - 10
     - ``scan_in[10]``, ``scan_out[10]``
     - ``clk``
     - top
     - 391
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - ``pclk``
     - top
     - 87

The SRAMs are not on the chains. Memory BIST covers all eleven of them with
March C- through their BIST ports. It is started over APB as described in
`Software sequence`_, runs at speed on the functional clocks, and needs no
test pin.

Hand-off views
--------------

``make handoff`` writes the views of both levels from each level's final
database (``build/LEVEL/6_final.odb``), with ``LEVEL`` being ``fit_lane`` or
``karlo_tfm``. It first brings each level's views in ``build/LEVEL/views/``
up to date and then writes the files below to ``build/LEVEL/handoff/``. For
the placement of ``karlo_tfm`` you need only its own files, because its GDS
contains the routed lanes.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, for the top with the routed lanes merged
   * - ``LEVEL.lef``
     - abstract with pins and obstructions, and the supply taps (top) or
       supply straps (lane)
   * - ``LEVEL_lef.txt``
     - summary of the abstract: pins by edge and layer, supply taps and
       whether they are open, obstruction cover by layer
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing models at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``, each with the mean register clock arrival,
       timed with the PDK's standard-cell Liberty (revision 0.1.4)
   * - ``LEVEL.v``
     - final Verilog netlist, in which the top instantiates ``fit_lane``
   * - ``LEVEL_pins.csv``
     - name, direction, layer, edge and center of every signal pin
   * - ``LEVEL_rcmax.spef``, ``LEVEL_rcnom.spef``, ``LEVEL_rcmin.spef``
     - parasitics extracted with the PDK's rules, with 1.12, 1 and 0.88
       times the nominal capacitance (maximum RC for the slow corner and
       minimum RC for the fast corner)
   * - ``LEVEL_func.sdc``, ``LEVEL_mbist.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode as they stand after the clock tree

``build/handoff/manifest.csv`` lists every file of both levels with its size
and SHA-256, the database and the log that produced it, and the commit and
state of the work tree. ``build/handoff/manifest.txt`` gives the same in
readable form. The constraints of ``mbist`` and ``shift`` are first
written to ``build/LEVEL/handoff_modes/``, and the logs of the hand-off go
to ``build/LEVEL/logs/``.

Release 1.2
-----------

Release 1.2 mends five faults of release 1.1 at the ports and lays both
levels out again from the mended sources, with the release flow, outline,
pins, pin order, supply taps and macro places. The register map and ``ID``
(0x4B540002) are those of release 1.1. What changes for you is listed
below, and the interface document gives each rule in full.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - first beat of a gate
     - taken at once, and the gate dealt when its lane has a credit
     - taken only in the cycle in which the gate is dealt, three cycles
       after it is offered at the earliest, so ``wave_ready`` stays low
       while its lane has no credit, while no lane is enabled or while the
       order FIFO is full
   * - lane of a gate
     - from the enables, line map and credits at the grant
     - from those of the cycle in which its first beat is taken
   * - gate interval with every lane free
     - 521 cycles
     - 520 cycles
   * - ``STATUS`` bit 0 while a first beat waits
     - low
     - high, so a BIST started then runs first
   * - BIST start that meets a first beat
     - could run with the gate half taken
     - ignored, or no beat is taken before the BIST ends
   * - APB access that meets a core reset
     - could complete with zero and no ``apb_pslverr``
     - completes with ``apb_pslverr``, or within 3 ``pclk`` cycles with
       the value that the core gave before the reset
   * - APB access that meets an APB reset
     - could reach another register
     - performed whole or not at all
   * - search width of a line after ``K_max`` is lowered
     - kept
     - limited to ``K_max``, so every candidate stays between ``S_min`` and
       ``S_max``
   * - hand-off views
     - ``views/karlo_tfm_eco/``, ``views/manifest_karlo_tfm_eco.csv``
     - ``views/fit_lane/``, ``views/karlo_tfm/``, ``views/manifest.csv``,
       from the release run ``release_1_2c``
   * - scan chains 8 to 10
     - 380, 413 and 379 flops
     - 392, 392 and 391 flops

Your source must hold a first beat with ``wave_valid`` high until it is
taken, as the handshake of the input requires. Writing ``LANE_ENABLE`` to
zero now stops the input at a gate boundary.

The port list, the pin file and the abstract's outline and pins are those
of release 1.1. The timing views are new: 315 of the 350 timing arcs of
the slow Liberty view changed by more than 50 ps, taking the largest value
of each arc's tables, so budget the ports with the release 1.2 views. The
APB address setup to ``pclk`` fell from up to 4.29 ns to up to 2.29 ns.
The view's clock tree path arcs of ``clk`` give 3.10 ns as the shortest
path and 1.73 ns as the longest, which cannot both hold, and this was not
analysed; use the mean register arrival of `Clocks`_ to balance your
registers.

Release 1.1
-----------

Release 1.1 adds the thin-wall count to the top by a functional ECO on the
routed release 1.0 top. The lanes, the outline, the pins and their order,
the supply taps and the clock tree of release 1.0 are kept, and no release
1.0 cell is moved. What changes for you is listed below. Everything else in
these notes holds for both releases. The views of release 1.1 in
``views/karlo_tfm_eco/`` come from the release run ``release_1_1c``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``ID``
     - 0x4B540001
     - 0x4B540002
   * - ``THIN_LIMIT`` (0x038), ``THIN_COUNT`` (0x03C)
     - not mapped, an access completes with ``apb_pslverr``
     - read and write, and read only (Interface, section Registers)
   * - ``COMMAND`` bit 3
     - ignored
     - clears ``THIN_COUNT``
   * - scan chains
     - as listed in `Test`_
     - chain 9, a ``clk`` chain of the top, is 413 flops long instead of
       380: the 33 new registers are stitched into it between
       ``_09493_`` and ``_09453_``, and it shifts through in 413 clocks
       (``eco-scan-shift``). The other eleven chains are unchanged.
   * - hand-off views
     - ``views/karlo_tfm/``, ``views/manifest.csv``
     - ``views/karlo_tfm_eco/``, ``views/manifest_karlo_tfm_eco.csv``

To use the count, write ``THIN_LIMIT`` with the minimum wall in the units
of the thickness field before a frame starts, and read ``THIN_COUNT`` once
the frame's last result has been taken. Clear it with ``COMMAND`` bit 3.
Read ``ID`` first if your software must serve both releases, since a
release 1.0 block answers the new addresses with ``apb_pslverr``.

The port list and the pin file are the same in both releases, and the
LEF abstracts differ only in the obstruction shapes of the top's own
wiring. Of the 350 timing arcs of the slow Liberty view, 101 changed by
more than 50 ps, taking the largest value of each arc's tables. The
largest changes are on the APB inputs and the read data:

.. list-table::
   :header-rows: 1

   * - Arc (slow corner, largest table value)
     - Release 1.0
     - Release 1.1
   * - ``apb_psel`` setup to ``pclk``
     - 1.349 ns
     - 2.787 ns
   * - ``apb_paddr`` setup to ``pclk``, worst bit
     - 2.983 ns (bit 8)
     - 4.290 ns (bit 10)
   * - ``apb_prdata`` clock to output, worst change (bit 10)
     - 2.560 ns
     - 3.168 ns
   * - ``thk_valid`` and ``thk_data`` clock to output
     - up to 6.288 ns
     - up to 6.341 ns
   * - ``thk_ready`` hold to ``clk``
     - 2.341 ns
     - 2.345 ns
   * - longest / shortest clock tree path of ``clk``
     - 3.842 / 1.529 ns
     - 3.871 / 1.549 ns

The APB address and select reach the copied decode and read logic, which
stands farther from the ports than release 1.0's. The registers under the
two new clock gates take ``clk`` within the release's spread (flat, 4.273
ns of insertion delay and 0.538 ns of skew at the slow corner, against
4.243 and 0.523 ns). Budget the APB inputs with the release 1.1 views.

``make eco-handoff`` writes the release 1.1 files, named as in `Hand-off
views`_, to ``build/karlo_tfm_eco/handoff_root/karlo_tfm/handoff/``, with
the manifest in ``build/karlo_tfm_eco/handoff_root/handoff/``.

Estimates and unchecked items
-----------------------------

The following figures rest on an estimate or were not checked.

* The timing views are timed with the PDK's standard-cell Liberty
  (revision 0.1.4), whose input pins carry a capacitance range. Sign-off
  reads the flow platform's copy (revision 0.1.3), which gives one value a
  pin, so sign-off's slacks are a little larger than the views imply (see
  Verification, section Liberty revisions). If your flow reads revision
  0.1.3, the views are slightly pessimistic for it.
* The top's timing views, its sign-off timing across the lanes' ports and
  its own IR drop read each lane through the lane's abstract and Liberty
  views. They are estimates of the flat design. The skew and insertion
  delay over every register, and setup and hold across both levels, come
  from the project's flat checks, and those figures apply where the two
  differ.
* The PDK has slow, typical and fast Liberty for all three SRAM types
  (``RM_IHPSG13_1P_256x16_c2_bm_bist``, ``RM_IHPSG13_1P_256x32_c2_bm_bist``
  and ``RM_IHPSG13_1P_256x64_c2_bm_bist``), so no figure rests on a
  typical-only SRAM model. Note that the SRAMs' fast Liberty is
  characterized at -55 C and is read with cells at -40 C for the fast
  corner.
* IR drop is a static analysis at the mean power of the workload window,
  scaled to 1.25 times, with the five taps of each rail as sources.
  The drop along the lanes' TopMetal1 straps is an estimate that is added to
  the sign-off figures (see Floorplan and clocking, section Power grid).
  Dynamic drop and electromigration were not analysed.
* Power, and the tap current that follows from it, are estimates. They come
  from gate-level simulation of the flat design at the typical corner with
  nominal extraction, over activity windows of the testbench: the sustained
  part of the workload run for full load, one line for partial load, and no
  frame with the clocks running for idle. Traffic that differs from these
  runs draws a different current.
* Scan is constrained and simulated for shift only. Capture, with
  ``test_mode`` high and ``scan_en`` low, is not a timed mode, and no test
  patterns or fault coverage were produced.
* The views come from the release run ``release_1_2c``, in which both
  levels passed sign-off and every own check. A build of a commit that changes any input of a
  flow stage gives other views, and sign-off's ``rebuilt`` check then
  fails until they are copied again.
