Release run release_1_1c
========================

This run built release 1.0 and then the release 1.1 ECO from a clean
clone of commit ``ea610cf``, signed off all three configurations and ran
every own check, with an empty home folder and ``FLOW_THREADS=8``. The
clone stayed at ``ea610cf`` from the first step to the last. Every release
1.1 figure of the README comes from it.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Command
     - Wall time (UTC)
   * - build of release 1.0, its hand-off, sign-off of both levels with
       ``--record`` and its own checks
     - ``ea610cf`` (clean clone)
     - ``make FLOW_THREADS=8 JOBS=4 SIGNOFF_ARGS=--record signoff``
     - 16:03 to 18:16 (2 h 13 min)
   * - ``--release`` of both levels
     - ``ea610cf``
     - ``signoff run signoff/LEVEL.toml -j 2 --release``, beside the ECO
     - 18:26 to 18:54
   * - the ECO: synthesis of the patched RTL, cones, patch, timing rounds,
       finish, views, hand-off, frozen list check, sign-off with
       ``--record`` and the own checks on the ECO top
     - ``ea610cf``
     - the same ``make`` run
     - 18:16 to 20:49 (2 h 33 min); the whole ``make`` run 4 h 46 min, exit status 0
   * - ``make handoff``
     - ``ea610cf``
     - ``make FLOW_THREADS=8 handoff``
     - 1 s at 20:58 (every view up to date)
   * - ``--release`` of the ECO top
     - ``ea610cf``
     - ``signoff run signoff/karlo_tfm_eco.toml -j 4 --release``
     - 20:48 to 21:03, begun beside the run's last own check (``ir_budget``)
   * - ``--release`` of the ECO top again, on the commit that records
       this run (its manifest, documents and run records only)
     - ``ecebe1c``
     - ``signoff run signoff/karlo_tfm_eco.toml -j 4 --release``
     - 21:06 to 21:21: ``SIGNOFF PASS karlo_tfm_eco: 33 passed; not
       applicable: lock``

No other flow ran on the machine during this run; its own ``--release``
sign-off runs and one ``--only lock`` run in the project's checkout did. The run repeats run
``release_1_1b`` (``runs/release_1_1b.rst``), whose clone moved to two
later commits while it ran; this one is a build of one commit alone.

Release 1.0 part
----------------

::

    SIGNOFF PASS fit_lane: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS karlo_tfm: 31 passed; not applicable: lock, frozen, record
    check_start: PASS the ECO starts from release 1.0 (9 files)
    scan_shift, reset_x, mbist_netlist, lane_timing, workload_power,
    sram_enables, gates, flat_timing, clock_spread, pass_through, ir_budget: PASS

    SIGNOFF PASS fit_lane: 30 passed; not applicable: lock, frozen, levels, faults     (--release)
    SIGNOFF PASS karlo_tfm: 32 passed; not applicable: lock, frozen                    (--release)

The release 1.0 figures equal those of ``release_1_0e``: ``fit_lane``
setup +0.512 ns, hold +0.129 ns, 52.048 mW; ``karlo_tfm`` setup +0.553
ns, hold +0.152 ns, 218.27 mW.

The ECO
-------

The cone finder (``eco/cones.py``)::

    cones: 53 changed register D sinks
    cones: 33 new register D sinks
    cones: 33 new register RESET_B sinks
    cones: 564 cone cells, 269 leaves, 33 new registers, 2 new clock gates

The patch stage (``eco/thin_patch.tcl``, 3,261 s)::

    eco: 13059 release cells, 11810 release nets
    eco: 599 cells made
    eco: 55 release pins moved to new cones
    eco: 358 release cells of the replaced cones removed
    eco: 280 of 599 cells moved to bins with room
    eco: 150 leaf pins taken from a nearer buffered copy
    eco: clock: 1140 release clk registers, mean arrival 4.241 ns, latest 4.427 ns on placement estimates
    eco: clock: eco_thin_09488 on subtree_delay_net10781, registers at 4.214 ns against 4.241 ns
    eco: clock: eco_thin_09410 on subtree_delay_net10587, registers at 4.265 ns against 4.241 ns
    eco: 33 registers stitched between _09493_ and _09453_
    eco: placed by connection means: worst setup slack at new cells -2.963 ns, 347 outputs below 0 on placement estimates
    eco: timing placement pass 4: worst setup slack at new cells -0.242 ns, 10 outputs below 0
    eco: 114 release cells resized by repair took their masters back
    eco: 849 cells added, 358 removed, none of the release cells moved
    eco: wires of 1247 changed nets removed
    eco: 9_thin_routed leaves 0 routing violations and 1 antenna pins

The 358 removed cells are the 353 logic cells that ``[frozen]`` lists
and 5 antenna diodes of their nets. The timing rounds
(``eco/rounds.py``, 4,027 s)::

    database                  setup WNS  setup TNS   hold WNS   hold TNS  slew   cap fanout opens markers antenna
    9_thin_routed.odb            -0.505     -2.903      0.121      0.000    24     0     10     1       0       1
    9_thin_round1.odb            -0.144     -0.144      0.143      0.000     0     0     10     0       0       0
    9_thin_round2.odb             0.052      0.000      0.147      0.000     0     0     12     0       0       0
    9_thin_round3.odb             0.053      0.000      0.147      0.000     0     0     12     0       0       0
    result: 9_thin_round2.odb

The third round gained nothing, so the second round's database stands.
The fanout column counts antenna diodes as the timer does; sign-off,
which sets them aside, finds no net over 8 loads.

Sign-off of the ECO top
-----------------------

Sign-off of the ECO top within the run (``--record``)::

    SIGNOFF PASS karlo_tfm_eco: 32 passed; not applicable: lock, record

``record`` wrote this run's 14 figures to ``runs/signoff.csv``, where
they equal the committed ones: the clone's tree was still clean after
the run. ``slack`` passed with setup +0.322 ns (``_10124_`` to
``_10339_``, slow corner, ``func`` and ``mbist``) and hold +0.160 ns
(fast corner), ``electrical`` with no port meeting logic without a
buffer and no net over 8 loads (diodes aside), ``frozen`` with
cells_added 939, cells_removed 353, cells_resized 19, cells_moved 0 and
nets_rerouted 2,506, and ``equiv``, ``rtl``, ``crossings``,
``structure``, DRC, LVS, ``gatesim`` (22 of 22), ``bench`` (15 of 15),
coverage, mutants, ``faults``, ``rebuilt`` (6 of 6), power 218.38 mW and
IR drop 0.4185% passed among them.

``signoff run signoff/karlo_tfm_eco.toml --release`` on the run's build::

    SIGNOFF PASS karlo_tfm_eco: 33 passed; not applicable: lock

``rebuilt`` (6 of 6), ``record`` (16 of 16), ``faults``, ``mutants``,
``levels`` and ``goals`` passed among them.

``lock`` was not applicable in the clone, which has no locked copies
beside it; in the project's checkout ``signoff run
signoff/karlo_tfm_eco.toml --only lock`` passes.

The ECO top's database is byte for byte the one of run ``release_1_1b``
(``6_final.odb`` SHA-256 ``98ffd0b5...``), and so are its views: the
committed views of ``views/karlo_tfm_eco/`` pass ``rebuilt`` unchanged.
The manifest ``views/manifest_karlo_tfm_eco.csv`` now comes from this
run (``make eco-views-copy``): it names commit ``ea610cf``, and its GDS
and SPEF checksums differ from run ``release_1_1b``'s only by the dates
written into the files (the SPEF ``*DATE`` line, and the GDS library and
structure dates; with those records set aside both GDS files give the
same SHA-256).

Synthesis of the patched RTL gives 6,105 cells against release 1.0's
5,962 (143 more). The patch copies 599 of them (564 cone cells, 33
registers and 2 clock gates), since a changed register's whole input
cone is copied. The ECO top holds 1,039 cells named ``eco_thin_*``: 845
from the patch stage (the 599 copies and the repair's
buffers), the 4 buffers under the new clock gates, 90 from the timing
rounds (69 and 21) and 100 antenna diodes. ``frozen``'s cells_added, 939,
equals that count less the diodes.

Route allowance
---------------

The timing rounds repair the patch's endpoints with 0.35 ns more setup
uncertainty than the constraints give (``eco/thin_round.tcl``). In both
repaired rounds of this run, ``repair_timing`` ended with no violating
endpoint on its placement estimates (worst slack +0.106 ns and +0.101 ns
with the allowance), so every patch endpoint stood at +0.35 ns or more
without it. The routes that followed read -0.144 ns after round 1 and
+0.052 ns after round 2. The loss between the end of repair and the
routed round, which also holds the release cells that took their masters
back (15 and 16), was therefore at least 0.49 ns in round 1 and at least
0.30 ns in round 2: the allowance fell short in the first round, and the
second round made up the rest.

Own checks on the ECO top
-------------------------

::

    scan_shift: karlo_tfm: chain 9: 413 flops, 380 before (+33); all 12 chains shift
    reset_x: PASS
    mbist_netlist: PASS (11 of 11 SRAMs)
    workload_power: pass idle 3.4% of full load, at most 15.0%; pass partial 28.6% of full load, at most 40.0%
    sram_enables: PASS, no SRAM enabled without a read or write in 11 runs
    gates: pass  flat       99.30% of 18947 flops behind clock gates, at least 90.0%
    gates: pass  karlo_tfm  89.52% of 1259 flops behind its own clock gates, at least 89.23%
    flat_timing: func slow setup 0.205 ns, hold 0.351 ns; func fast setup 2.165 ns, hold 0.098 ns: PASS
    clock_spread: slow 4.273 ns insertion, 0.538 ns skew; fast 1.906 ns, 0.277 ns: PASS
    ir_budget: VDD 1.102%, VSS 1.147% at 1.25 times 218.38 mW (limit 2.00%): PASS

``frozen_except``: ``signoff/karlo_tfm_eco.toml`` names the 353 removed
cells.

Before and after
----------------

The top at ``release_1_0e`` (the same figures came again in this run's
release 1.0 part) and the ECO top of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (``release_1_0e``)
     - release 1.1 (``release_1_1c``)
   * - setup / hold, sign-off
     - +0.553 / +0.152 ns
     - +0.322 / +0.160 ns
   * - setup / hold, flat (PDK Liberty)
     - +0.329 / +0.098 ns
     - +0.205 / +0.098 ns
   * - insertion delay / skew from ``clk``, flat, slow
     - 4.243 / 0.523 ns
     - 4.273 / 0.538 ns
   * - skew, flat, fast
     - 0.274 ns
     - 0.277 ns
   * - power at sign-off
     - 218.27 mW
     - 218.38 mW
   * - workload power, idle / partial of full load
     - 3.4% / 28.6%
     - 3.4% / 28.6%
   * - static IR drop at sign-off / at 1.25 times full load (VDD, VSS)
     - 0.423% / 1.100%, 1.153%
     - 0.4185% / 1.102%, 1.147%
   * - flops behind clock gates, flat / the top's own
     - 99.30% / 89.23%
     - 99.30% / 89.52%
   * - synthesized cells of the top / cell area / wire length
     - 5,962 / 214,330 um2 / 1,712,390 um
     - 6,105 / 223,828 um2 / 1,829,660 um
   * - timed endpoints
     - 14,917
     - 15,220
   * - scan chain 9
     - 380 flops
     - 413 flops

Layout picture
--------------

``runs/karlo_tfm_eco_new_cells.png`` shows the ECO top with the cells
named ``eco_thin_*`` marked (``eco/new_cells_picture.py``). It was drawn
from run ``release_1_1b``'s database, which is byte for byte this run's.
