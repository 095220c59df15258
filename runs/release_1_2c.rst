Release run release_1_2c
========================

This run signed off release 1.2. It continued the clean clone of the
release run ``release_1_2b`` in ``/var/cache/rel12a``, moved by a pull to
commit ``83a0eff``, with ``FLOW_THREADS=8`` and ``JOBS=4``. Every release
1.2 figure of the README comes from it.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Command
     - Wall time (UTC)
   * - the top's timing ECO, finish, views, hand-off, sign-off of both
       levels with ``--record`` and the own checks
     - ``83a0eff``
     - ``make FLOW_THREADS=8 JOBS=4 SIGNOFF_ARGS=--record release-signoff``
     - 14:24 to 15:23 (59 min), exit status 2: the top's sign-off failed
       on ``rebuilt`` and on the pending row of its own slack, as below
   * - ``--release`` of the lane, then of the top, on the run's build with
       the run's views and record committed, the lane's report where the
       top's ``levels`` check reads it
     - ``758892e``
     - ``signoff run signoff/fit_lane.toml -j 4 --release --out
       build/signoff/fit_lane``, then the same for ``karlo_tfm``
     - see below

Between ``f3d0c61``, where run ``release_1_2b`` ended, and ``83a0eff``,
the flow's inputs differ only in the top's ECO stage: its constraints
``flow/karlo_tfm/eco.sdc``, the setting ``flow/karlo_tfm/eco_settings.tcl``
that names them, and the stamp of that stage in ``flow/flow.mk``. ``make``
found every stamp of the lane and of the top up to routing unchanged and
redid the top from its ECO stage. The lane's views were the same files, so
the lane's sign-off ran again on the same build.

The cause
---------

In run ``release_1_2b`` the top's timing ECO kept no round. Its first
round repaired hold, the core reset synchronizer's removal in shift and
the lanes' clock balance, but setup repair on placement estimates put an
``sg13g2_buf_1`` on the path from ``rst_n`` through the reset bypass to the
lanes' reset pins, and the routed round read -0.481 ns there. The flow's
constraints leave ``test_mode`` free and bound that path by one core
period from the port, as they bound ``rst_n`` into the reset synchronizer.
No sign-off mode has that bound: ``func`` and ``mbist`` hold the bypass
off, and ``shift``, the one mode that opens it, has a 40 ns period, 10 ns
of input delay on ``rst_n`` and 1.2 ns of setup uncertainty, which leaves
28.8 ns. The stage judges a round by its worst figure, so it kept the
routed database, with the removal miss, the flat hold miss and the flat
skew miss of that run.

The ECO stage of the top now reads its own constraints, the flow's with
that one path bounded to 28.8 ns. Read on the first round's database of
run ``release_1_2b`` with the parasitics of that round, they gave::

    u_lane0/rst_n: 28.80 max_delay, -1.93 library setup time, slack 20.97 (MET)
    wns slow 0.104 hold 0.119

The top
-------

::

    round   setup WNS  setup TNS   hold WNS   slew    cap  fanout  added  resized  rerouted  markers   time
    1           0.415      0.000     -0.073     38      0      10    614       51      1228        0   977s
    2           0.113      0.000      0.118      0      0       6     22        7        55        0   803s
    final       0.113      0.000      0.118      0      0       6

The first round balanced the lane clock pins to 1.900 to 1.925 ns with
seven ``sg13g2_buf_8`` in front of them, put four after the root buffer
(top registers at 3.808 ns, lanes' at 3.837 ns in the ECO's estimate),
and added 614 cells in all. The third round started at +0.116 ns of setup
and +0.110 ns of hold, below the second's worst figure, so the stage kept
the second round's input, the first round's result::

    eco: round 2 gains nothing, so its input stands
    eco: WARNING left after the ECO: 6 fanout

The six fanout misses are clock nets that are over the limit only through
their antenna diodes; sign-off's ``electrical`` and ``clocks`` checks pass.
The detailed router cut the clock trunk net ``clock_trunk_net10294`` in
the second round, and the stage routed it again, as in run
``release_1_2b``.

The finish stage reads the flow's constraints, not the ECO's, and reports
the bypass path against one core period::

    slow corner setup WNS -0.357 ns, TNS -0.918 ns
    u_lane0/rst_n (fit_lane)                5.42    5.78   -0.36 (VIOLATED)

The top's sign-off within the run::

    FAIL  rebuilt      1 of 6 items passed, 0 s
    FAIL  slack        63 of 64 items passed, 161 s
            fail pending/*: nothing fails under the pending row karlo_tfm:slack: remove the row
    SIGNOFF FAIL karlo_tfm (not signed off): 29 passed; failed: slack, rebuilt; not applicable: lock, frozen, record

``rebuilt`` compared the run's views with those of run ``release_1_2b``,
which were still committed. Setup +0.367 ns, hold +0.143 ns, power
215.81 mW, IR drop 0.416%, clock slew 71.6 ps, 13,040 placed cells.

The lane's sign-off within the run::

    SIGNOFF PASS fit_lane: 29 passed; not applicable: lock, frozen, levels, faults, record

Own checks
----------

::

    scan_shift: karlo_tfm: 18950 scan flops flat (1262 and 4 lanes of 4422), 18950 on traced chains
    lane_timing: func  slow setup WNS   0.178 ns (tracker/_6977_/D), hold WNS   0.345 ns (tracker/_6951_/D), 232 drivers unannotated
    workload_power: pass idle 3.0% of full load, at most 15.0%
    workload_power: pass partial 28.4% of full load, at most 40.0%
    gates: pass  flat       99.29% of 18950 flops behind clock gates, at least 90.0%
    flat: timing_func_slow: setup WNS 0.183 ns, TNS 0.000 ns, 0 endpoints; hold WNS 0.351 ns, TNS 0.000 ns, 0 endpoints
    flat: timing_func_fast: setup WNS 2.162 ns, TNS 0.000 ns, 0 endpoints; hold WNS 0.113 ns, TNS 0.000 ns, 0 endpoints
    slow   18874   4.360   3.854   4.128   0.506   0.461      0  top 4.098, u_lane0 4.116, u_lane1 4.119, u_lane2 4.147, u_lane3 4.139
    fast   18874   2.004   1.660   1.874   0.344   0.303      0  top 1.775, u_lane0 1.848, u_lane1 1.872, u_lane2 1.874, u_lane3 1.930
    ir_budget: VDD 1.071%, VSS 1.140% at 1.25 times full load

Every own check passes: scan shift (12 chains), four-state reset, memory
BIST on the final netlists (11 of 11), lane timing, workload power, SRAM
enables (12 runs), clock gates, flat timing, clock spread, pass-through
and IR budget. The lanes' register means lie within 0.05 ns of each other
and of the top's at the slow corner, against 0.29 ns in run
``release_1_2b``.

Sign-off with ``--release``
---------------------------

With the run's views, manifest, record and pending list committed (commit
``758892e``, pulled into the clone, whose ``build`` holds the run's
databases), the lane ran from 15:29 to 15:44 and the top from 15:44 to
16:00::

    SIGNOFF PASS fit_lane: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS karlo_tfm: 32 passed; not applicable: lock, frozen

``rebuilt``, ``record`` and ``levels`` pass, and ``slack`` passes with
no pending row of the release levels. The clone has no locked limits
beside it, so ``lock`` was not applicable there. Run in the project
checkout at commit ``d4b5af9`` with ``--only lock``, it passed 2 of 2
items at each level. Release 1.2 is signed off.

A stricter antenna probe
------------------------

The probe of run ``antenna_strict`` ran again on both final GDS files of
this run, with the stricter copy of the kit's antenna deck made at run
time by the edit of sign-off's help (section closing, ihp-sg13g2), in a
scratch folder outside the project. ``fit_lane`` took 7 min 37 s with 15
threads and ``karlo_tfm`` 11 min 39 s with 3. Neither report holds a
marker.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``release_1_1c``)
     - Release 1.2 (``release_1_2c``)
   * - lane setup / hold, sign-off
     - +0.512 / +0.129 ns
     - +0.358 / +0.136 ns
   * - lane setup, own timing
     - +0.329 ns
     - +0.178 ns
   * - top setup / hold, sign-off
     - +0.322 / +0.160 ns
     - +0.367 / +0.143 ns
   * - flat setup / hold
     - +0.205 / +0.098 ns
     - +0.183 / +0.113 ns
   * - flat insertion / skew, slow
     - 4.273 / 0.538 ns
     - 4.360 / 0.506 ns
   * - power at sign-off, lane / top
     - 52.05 / 218.38 mW
     - 51.60 / 215.81 mW
   * - idle and partial against full load
     - 3.4% / 28.6%
     - 3.0% / 28.4%
   * - IR drop at 1.25 times full load, VDD / VSS
     - 1.102 / 1.147%
     - 1.071 / 1.140%
   * - placed cells, lane / top
     - 42,121 / 13,733
     - 42,207 / 13,040
