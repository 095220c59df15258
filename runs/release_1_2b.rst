Release run release_1_2b
========================

This run built release 1.2, the mended release 1.1 engine, from a clean
clone of the project in ``/var/cache/rel12a``, signed off both levels and
ran every own check, with ``FLOW_THREADS=8`` and ``JOBS=4``. Every release
1.2 figure of the README comes from it.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Command
     - Wall time (UTC)
   * - the lane from synthesis to its routed database
     - ``aa56f0d`` (clean clone)
     - ``make FLOW_THREADS=8 JOBS=4 SIGNOFF_ARGS=--record release-signoff``
     - 10:09 to 11:20
   * - the lane's timing ECO, stopped after one round as clean at
       +0.027 ns
     - ``ddc5e0c``
     - the same ``make`` command
     - 11:21 to 11:39, stopped at the top's placement
   * - the lane's timing ECO with a 0.05 ns goal, finish, views, sign-off
       with ``--record`` beside the top's flow, the top, hand-off and the
       own checks
     - ``f3d0c61``
     - the same ``make`` command
     - 11:39 to 13:36 (1 h 57 min), exit status 2: the failures are listed
       below
   * - ``--release`` of the lane on the run's build, with the run's lane
       views and record committed, its report put where the top's
       ``levels`` check reads it
     - ``db052e5``
     - ``signoff run signoff/fit_lane.toml -j 4 --release``, from a work
       tree of that commit whose ``build`` is the run's
     - 12:44 to 13:03: ``SIGNOFF PASS fit_lane: 30 passed; not applicable:
       lock, frozen, levels, faults``

The clone moved twice, each time after ``make`` was stopped, by a pull and
a new ``make`` in the same clone. The first move adds the lane's ECO stage
and the second gives it a setup goal. Neither changes an input of the
lane's stages up to routing, which ``make`` therefore kept by their
content stamps. The top's stages were redone after each move, from its
floorplan, because the lane's views changed. Only the three flow files
``flow/flow.mk``, ``flow/scripts/eco.tcl`` and
``flow/fit_lane/eco_settings.tcl`` differ between ``aa56f0d`` and
``f3d0c61``.

The lane
--------

The routed lane missed setup in the flow's own timing at the tracker's
``first_spacing`` registers, behind the chosen-context register
``chosen[1]``, which drove a 0.1 pF net with a 0.64 ns slew, and whose
clock arrived 0.42 ns after the capture register's::

    Startpoint: tracker/_7246_ (chosen[1])
    Endpoint: tracker/_6977_ (first_spacing[7])
    flow: slow corner setup WNS -0.174 ns, TNS -0.213 ns, hold WNS 0.341 ns

The lane now has the top's timing ECO stage on its routed database
(``flow/fit_lane/eco_settings.tcl``). Its first round stopped at +0.027
ns, which ``make lane-timing`` would fail against its 0.05 ns margin, so
the stage takes a setup goal, and the lane's is 0.05 ns::

    round   setup WNS  setup TNS   hold WNS   slew    cap  fanout  added  resized  rerouted  markers   time
    1          -0.174     -0.213      0.087     17      0       0     59       48       255        0   559s
    2           0.027      0.000      0.113      0      0       0      2        5        18        0   527s
    final       0.105      0.000      0.113      0      0       0

The lane's sign-off within the run::

    SIGNOFF FAIL fit_lane (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults, record

``rebuilt`` compared the run's views with release 1.0's, which were still
committed. Setup +0.358 ns, hold +0.136 ns, 51.60 mW, IR drop 0.046%,
mutants 26 of 30 and 17 of 20, coverage 99.3% of lines and 98.9% of
branches, 42,207 placed cells.

The top
-------

The top was built on the lane's views from its floorplan. Its routed
database met setup in the flow's timing, with the reset synchronizer's
removal and a few register and SRAM inputs short of hold at the fast
corner::

    flow: slow corner setup WNS 0.145 ns, TNS 0.000 ns, hold WNS -0.035 ns, TNS -0.070 ns
    flow: fast corner setup WNS 2.273 ns, TNS 0.000 ns, hold WNS -0.073 ns, TNS -0.248 ns

The timing ECO's first round repaired hold, balanced the lanes' clocks
(``u_lane0/clk at 1.900 ns after 2 balance buffers`` and so on) and added
615 cells. Setup repair on placement estimates also put an
``sg13g2_buf_1`` on the path from ``rst_n`` through the test bypass to the
lanes' reset pins, which the flow's constraints bound to one core period
with ``test_mode`` free, and routed it read -0.481 ns::

    eco: round 2 starts at setup WNS -0.481 ns, TNS -1.244 ns, hold WNS 0.119 ns, 0 slew, 0 capacitance and 5 fanout misses
    eco: round 1 gains nothing, so its input stands
    eco: WARNING left after the ECO: slow hold -0.035 ns, fast hold -0.073 ns, 38 slew, 10 fanout

The stage therefore kept the routed database. The detailed router cut the
clock trunk net ``clock_trunk_net10294`` in the round, and the stage routed
it again, as in release 1.0.

The top's sign-off within the run::

    FAIL  slack        61 of 63 items passed
            fail removal/shift/typ_1p20V_25C: -0.000391 ns (at least 0), rst_n to _10774_/RESET_B
            fail removal/shift/fast_1p32V_m40C: -0.030978 ns (at least 0), rst_n to _10774_/RESET_B; 2 of 1071 endpoints miss
    SIGNOFF FAIL karlo_tfm (not signed off): 28 passed; failed: slack, rebuilt, levels; not applicable: lock, frozen, record

``_10774_`` and ``_10778_`` are the two registers of the core reset
synchronizer, which ``rst_n`` reaches through two ``sg13g2_buf_16``.
``rebuilt`` compared with release 1.0's views, and ``levels`` read the
lane's report of the same run, which failed on ``rebuilt``. Setup +0.509
ns, power 215.60 mW, IR drop 0.411%, mutants 26 of 30 and 16 of 20,
coverage 99.5% of lines and 99.1% of branches, gate-level runs 24 of 24,
12,295 placed cells.

With the run's views and record committed (commit ``fbabdec``, in a work
tree whose ``build`` holds the run's databases and the lane's ``--release``
report), sign-off of the top from 13:33 to 14:05 gave::

    SIGNOFF OPEN karlo_tfm (not signed off): 31 passed; open: slack; not applicable: lock, frozen

``rebuilt``, ``levels`` and ``record`` pass there, and ``slack`` is the
pending row of the removal in shift.

Own checks
----------

::

    scan_shift: karlo_tfm: 18950 scan flops flat (1262 and 4 lanes of 4422), 18950 on traced chains
    lane_timing: func  slow setup WNS   0.178 ns (tracker/_6977_/D), hold WNS   0.345 ns
    workload_power: pass idle 3.0% of full load, at most 15.0%
    workload_power: pass partial 28.4% of full load, at most 40.0%
    gates: pass  flat       99.29% of 18950 flops behind clock gates, at least 90.0%
    flat: timing_func_fast: setup WNS 2.081 ns, TNS 0.000 ns, 0 endpoints; hold WNS -0.005 ns, TNS -0.005 ns, 1 endpoints
    clock_spread: slow: skew 0.896 ns over 0.8 ns, u_result_collector.u_previous_memory.macro/A_CLK to u_lane3/tracker/_7247_/CLK
    ir_budget: VDD 1.048%, VSS 1.132% at 1.25 times full load

Scan shift, four-state reset, memory BIST on the final netlists (11 of
11), lane timing, workload power, SRAM enables (12 runs), clock gates,
pass-through and IR budget pass. Flat timing misses hold by 0.005 ns at
the window SRAM's ``A_DIN[10]`` at the fast corner, and clock spread
misses its skew bound, because ``u_lane3``'s registers arrive 0.17 to
0.29 ns after the other lanes' on average at the slow corner. Both are
what the ECO's first round mended.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``release_1_1c``)
     - Release 1.2 (``release_1_2b``)
   * - lane setup / hold, sign-off
     - +0.512 / +0.129 ns
     - +0.358 / +0.136 ns
   * - lane setup, own timing
     - +0.329 ns
     - +0.178 ns
   * - top setup / hold, sign-off
     - +0.322 / +0.160 ns
     - +0.509 / -0.031 ns
   * - flat setup / hold
     - +0.205 / +0.098 ns
     - +0.147 / -0.005 ns
   * - flat insertion / skew, slow
     - 4.273 / 0.538 ns
     - 4.318 / 0.896 ns
   * - power at sign-off, lane / top
     - 52.05 / 218.38 mW
     - 51.60 / 215.60 mW
   * - idle and partial against full load
     - 3.4% / 28.6%
     - 3.0% / 28.4%
   * - IR drop at 1.25 times full load, VDD / VSS
     - 1.102 / 1.147%
     - 1.048 / 1.132%
   * - placed cells, lane / top
     - 42,121 / 13,733
     - 42,207 / 12,295

Not done
--------

``signoff run --release`` of the top was not run, since its ``slack``
check fails. The stricter antenna probe was not repeated.
