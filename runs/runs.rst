Runs
====

Every run below was made on the project machine from the tree as it stood
at the time. Timing is setup at the slow corner, with ideal clocks before
the clock tree and propagated clocks after it. Area is the die outline and the standard
cell area. "Not run" means that the stage which produces the figure has not
been run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (slow)
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
   * - `datapaths <datapaths.rst>`_
     - ``fit_lane``
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 35,499 cells
   * - `fit_lane_place <fit_lane_place.rst>`_
     - ``fit_lane``
     - detailed placement
     - +0.022 ns
     - 0 ns
     - not run
     - not run in the flow (0 in a trial route)
     - not run
     - 1,545.60 x 812.70 um, 581,691 um2 of cells
   * - `fit_lane_route <fit_lane_route.rst>`_
     - ``fit_lane``
     - GDS, full sign-off on the first routed database
     - +0.190 ns (flow), +0.079 ns (sign-off)
     - 0 ns
     - -0.008 ns fast (flow), +0.014 ns (sign-off)
     - 0
     - 0 router violations; KLayout DRC passed on the first routed database
     - 1,545.60 x 812.70 um, 649,704 um2 of cells
   * - `fit_lane_final <fit_lane_final.rst>`_
     - ``fit_lane``
     - GDS, views, full sign-off (SIGNOFF PASS)
     - +0.207 ns (flow), +0.116 ns (sign-off)
     - 0 ns
     - -0.005 ns fast (flow), +0.008 ns (sign-off)
     - 0
     - 0 router violations, KLayout DRC passes
     - 1,545.60 x 812.70 um, 652,964 um2 of cells
   * - `karlo_tfm_place <karlo_tfm_place.rst>`_
     - ``karlo_tfm``
     - detailed placement
     - +0.038 ns
     - 0 ns
     - not run
     - not run in the flow (0 in a trial route)
     - not run
     - 3,810.24 x 1,905.12 um, 140,435 um2 of top cells
   * - `karlo_tfm_route <karlo_tfm_route.rst>`_
     - ``karlo_tfm``
     - GDS with the lanes merged, full sign-off (SIGNOFF FAIL)
     - -1.688 ns (flow), -2.445 ns (sign-off)
     - -12.2 ns (flow)
     - -0.095 ns fast (flow), -0.093 ns (sign-off)
     - 0
     - 0 router violations, 57 KLayout DRC errors in the TopMetal2 grid
     - 3,810.24 x 1,905.12 um, 190,619 um2 of top cells
   * - `karlo_tfm_final <karlo_tfm_final.rst>`_
     - ``karlo_tfm``
     - GDS after the ECO stage, full sign-off (SIGNOFF FAIL)
     - -0.151 ns (flow), -0.463 ns (sign-off)
     - -0.35 ns (flow)
     - +0.068 ns fast (flow), +0.126 ns (sign-off)
     - 0
     - 0 router violations, KLayout DRC passes
     - 3,810.24 x 1,905.12 um, 213,773 um2 of top cells
   * - `bench <bench.rst>`_
     - ``karlo_tfm`` RTL
     - testbench, mutants, fault
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `karlo_tfm_closure <karlo_tfm_closure.rst>`_
     - both
     - lane: full sign-off (SIGNOFF PASS); top: GDS after a converged ECO, full sign-off (29 checks pass)
     - lane +0.087 ns, top -0.064 ns (sign-off)
     - top -0.064 ns
     - lane +0.034 ns, top +0.150 ns (sign-off)
     - 0
     - 0 router violations at both levels
     - lane 1,545.60 x 812.70 um, 661,940 um2 of cells; top 3,810.24 x 1,905.12 um, 209,712 um2 of cells
   * - `release_1_0 <release_1_0.rst>`_
     - both
     - clean clone, ``make signoff``: lane SIGNOFF PASS; top GDS after an
       ECO without setup repair, sign-off fails
     - lane +0.047 ns, top -0.535 ns (sign-off)
     - top -1.585 ns (sign-off)
     - lane +0.094 ns, top +0.158 ns (sign-off)
     - 0
     - 0 router violations at both levels; lane DRC and LVS clean, top DRC and LVS clean
     - lane 1,545.60 x 812.70 um, 675,654 um2 of cells; top 3,810.24 x
       1,905.12 um, 220,281 um2 of cells
   * - `eco_balance <eco_balance.rst>`_
     - ``karlo_tfm``
     - ECO with clock balance and setup repair on the routes of
       ``release_1_0``, finish, top sign-off up to DRC
     - +0.240 ns (sign-off reports), -0.028 ns (flow)
     - 0 ns (sign-off reports)
     - +0.158 ns (sign-off reports)
     - 0 (trial global routes)
     - 0 router violations; DRC not finished
     - top 3,810.24 x 1,905.12 um
   * - `release_1_0b <release_1_0b.rst>`_
     - both
     - clean clone of ``fcd9c34``, ``make signoff``: lane SIGNOFF PASS; top
       SIGNOFF FAIL on one open clock trunk net
     - lane +0.047 ns, top +0.202 ns (sign-off)
     - 0 ns at both (sign-off)
     - lane +0.094 ns, top +0.094 ns (sign-off)
     - 0
     - lane DRC and LVS clean; top 1 DRC error (TopMetal1 width) and 1 open
       at the same net
     - lane 1,545.60 x 812.70 um, 675,654 um2 of cells; top 3,810.24 x
       1,905.12 um, 215,493 um2 of cells
   * - `close_opens <release_1_0b.rst>`_
     - ``karlo_tfm``
     - open net routed again on a copy of the ``release_1_0b`` top at
       ``7922e09``, finish, top SIGNOFF PASS
     - +0.202 ns (sign-off)
     - 0 ns (sign-off)
     - +0.094 ns (sign-off)
     - not counted (one net routed again incrementally)
     - 0 router violations, DRC and LVS clean; SIGNOFF PASS
     - top 3,810.24 x 1,905.12 um
   * - `lane_eco <lane_eco.rst>`_
     - ``fit_lane``
     - ECO trials on a copy of the ``release_1_0b`` lane, and a global
       route that removes repair's buffer chains; none kept
     - -0.227 ns and -0.334 ns at sign-off (ECO and chain trials)
     - not counted
     - +0.067 ns (ECO, flow's timing)
     - not counted
     - not run
     - lane 1,545.60 x 812.70 um
   * - `release_1_0c <release_1_0c.rst>`_
     - both
     - clean clone of ``287845c``, ``make signoff``: SIGNOFF PASS at both
       levels, own checks pass but ``flat-timing``
     - lane +0.047 ns, top +0.202 ns (sign-off), flat -0.105 ns
     - 0 ns at both (sign-off), flat -0.559 ns
     - lane +0.094 ns, top +0.094 ns (sign-off), flat +0.065 ns
     - 0
     - DRC and LVS clean at both levels
     - lane 1,545.60 x 812.70 um, 675,654 um2 of cells; top 3,810.24 x
       1,905.12 um, 215,493 um2 of cells
   * - `lane_repair_a <lane_repair.rst>`_
     - ``fit_lane``
     - tree to finish from the ``release_1_0c`` placement, setup repair
       without its buffer move
     - -0.074 ns (flow's extraction)
     - -0.089 ns
     - +0.056 ns (fast)
     - 0
     - not run
     - lane 1,545.60 x 812.70 um, 667,133 um2 of cells
   * - `lane_repair_b <lane_repair.rst>`_
     - ``fit_lane``
     - synthesis to finish, also with the one-hot energy select
     - -0.038 ns (``func``, flow's extraction)
     - not counted
     - +0.039 ns (fast)
     - 0
     - not run
     - lane 1,545.60 x 812.70 um, 667,610 um2 of cells
   * - `spine_straps <spine_straps.rst>`_
     - ``karlo_tfm``
     - power grid to detailed route on the ``release_1_0c`` lane, cosine
       SRAM straps in pairs every 20 um
     - +0.058 ns (flow's extraction)
     - 0 ns
     - -0.011 ns (fast)
     - 0
     - not run
     - top 3,810.24 x 1,905.12 um
   * - `eco_rounds <eco_rounds.rst>`_
     - ``karlo_tfm``
     - ECO stage alone on the ``release_1_0c`` top, open check every round,
       clock splits without diodes, best round kept
     - +0.126 ns (flow's extraction)
     - 0 ns
     - +0.135 ns
     - not counted
     - routing violations 0
     - top 3,810.24 x 1,905.12 um
   * - `release_1_0d <release_1_0d.rst>`_
     - both
     - clean clone of ``300bc3d``, ``make signoff``: every own check
       passes; sign-off fails the lane's clock fanout, ``rebuilt`` at both
       levels and the top's ``levels``
     - lane +0.382 ns, top +0.589 ns (sign-off), flat +0.213 ns
     - 0 ns at both (sign-off), flat 0 ns
     - lane +0.127 ns, top +0.148 ns (sign-off), flat +0.096 ns
     - 0
     - DRC and LVS clean at both levels
     - lane 1,545.60 x 812.70 um, 682,278 um2 of cells; top 3,810.24 x
       1,905.12 um, 212,473 um2 of cells
   * - `lane_split <lane_repair.rst>`_
     - ``fit_lane``
     - tree to sign-off from the ``release_1_0d`` placement with wide
       clock nets split (``aca8b65``), flat timing in the
       ``release_1_0d`` top, and ``--release``: SIGNOFF PASS
     - +0.512 ns (sign-off), flat +0.329 ns
     - 0 ns
     - +0.129 ns (sign-off), flat +0.098 ns
     - 0
     - DRC and LVS clean
     - lane 1,545.60 x 812.70 um
   * - `release_1_0e <release_1_0e.rst>`_
     - both
     - clean clone of ``2cb7eac``, ``make signoff``: every own check
       passes, SIGNOFF PASS at ``fit_lane``; then ``--release`` at both
       levels with the run's views committed: SIGNOFF PASS at both
     - lane +0.512 ns, top +0.553 ns (sign-off), flat +0.329 ns
     - 0 ns at both (sign-off), flat 0 ns
     - lane +0.129 ns, top +0.152 ns (sign-off), flat +0.098 ns
     - 0
     - DRC and LVS clean at both levels
     - lane 1,545.60 x 812.70 um, 683,169 um2 of cells; top 3,810.24 x
       1,905.12 um, 214,333 um2 of cells
   * - `antenna_strict <antenna_strict.rst>`_
     - both
     - final GDS of ``release_1_0e`` against a stricter copy of the kit's
       antenna deck, as a probe
     - not run
     - not run
     - not run
     - not run
     - lane none; top two nets at antenna ratio 200.5 and 200.6 against
       200
     - as ``release_1_0e``
   * - `eco_patch <eco_patch.rst>`_
     - ``karlo_tfm`` release 1.1
     - fifth build: ECO patch of the ``release_1_0e`` top, two timing
       rounds, finish and sign-off by hand on the second round's result;
       every check passes but ``slack`` and ``electrical``, own checks
       fail flat timing and clock spread
     - -0.289 ns (sign-off)
     - -1.111 ns (7 endpoints)
     - +0.159 ns
     - 0
     - 0 (DRC and LVS clean)
     - as ``release_1_0e``, 1,056 cells added and 353 removed
   * - `release_1_1a <release_1_1a.rst>`_
     - both, release 1.0
     - clean clone: release 1.0 rebuilt, signed off with every own check
       and ``--release``; stopped where the ECO began
     - +0.512 / +0.553 ns
     - 0
     - +0.129 / +0.152 ns
     - 0
     - 0
     - as ``release_1_0e``
   * - `release_1_1b <release_1_1b.rst>`_
     - both, and the release 1.1 ECO top
     - clean clone: release 1.0 built and signed off with ``--release``,
       then the ECO built, signed off with every own check passing, and
       ``--release`` on the ECO top (see the record)
     - +0.322 ns (ECO top, sign-off)
     - 0
     - +0.160 ns
     - 0
     - 0 (DRC and LVS clean)
     - as ``release_1_0e``, 939 cells added and 353 removed
   * - `release_1_1c <release_1_1c.rst>`_
     - both, and the release 1.1 ECO top
     - clean clone of one commit: release 1.0 and the ECO built in one
       ``make`` run, all three signed off with ``--release`` and every own
       check passing; the ECO database is that of ``release_1_1b``
     - +0.322 ns (ECO top, sign-off)
     - 0
     - +0.160 ns
     - 0
     - 0 (DRC and LVS clean)
     - as ``release_1_0e``, 939 cells added and 353 removed
   * - `release_1_2a <release_1_2a.rst>`_
     - ``fit_lane``, release 1.2 RTL
     - detailed route (first form), tree stage (second form); stopped
     - -0.010 ns (flow, first form), +0.006 ns at the tree stage (second form)
     - -0.019 ns (flow, first form)
     - +0.088 ns fast (flow, first form)
     - 0
     - 0 router violations (first form)
     - 1,545.60 x 812.70 um
   * - `release_1_2b <release_1_2b.rst>`_
     - both, release 1.2
     - clean clone, ``make release-signoff`` ending at ``f3d0c61``: the lane
       SIGNOFF PASS with ``--release``; the top fails removal in shift, and
       flat timing and clock spread fail, because its timing ECO kept no
       round
     - lane +0.358 ns, top +0.509 ns (sign-off), flat +0.147 ns
     - 0 ns at both (sign-off), flat 0 ns
     - lane +0.136 ns, top -0.031 ns (removal in shift, fast), flat -0.005 ns
     - 0
     - DRC and LVS clean at both levels
     - lane 1,545.60 x 812.70 um, 682,913 um2 of cells; top 3,810.24 x
       1,905.12 um, 12,295 cells
   * - `release_1_2c <release_1_2c.rst>`_
     - both, release 1.2
     - the clone of ``release_1_2b`` moved to ``83a0eff``, the top from its
       timing ECO with the reset bypass bounded as in shift: SIGNOFF PASS
       at both levels with ``--release``, every own check passing
     - lane +0.358 ns, top +0.367 ns (sign-off), flat +0.183 ns
     - 0 ns at both (sign-off), flat 0 ns
     - lane +0.136 ns, top +0.143 ns, flat +0.113 ns
     - 0
     - DRC and LVS clean at both levels
     - lane 1,545.60 x 812.70 um, 682,913 um2 of cells; top 3,810.24 x
       1,905.12 um, 13,040 cells
   * - `grade_lane <grade_lane.rst>`_ (``grade_lane_a``)
     - ``fit_lane`` at 6.66 ns, release 1.1 RTL
     - global route
     - -0.831 ns
     - -66.787 ns
     - +0.373 ns
     - 0
     - not run
     - 1,545.60 x 812.70 um, 43,998 cells
   * - `grade_lane <grade_lane.rst>`_ (``grade_lane_b``)
     - ``fit_lane`` at 6.66 ns, fit energy register
     - detailed route
     - -0.520 ns (global route -0.805 ns)
     - -9.436 ns
     - +0.349 ns slow, +0.105 ns fast
     - 0
     - 0 router violations
     - 1,545.60 x 812.70 um, 43,656 cells
   * - `grade_clock <grade_clock.rst>`_
     - ``fit_lane`` at 6.66 ns, seven clock trees on one placement
     - clock tree
     - -0.142 to -2.924 ns
     - -0.499 to -1,448 ns
     - not compared
     - not run
     - not run
     - as ``grade_lane_b``
   * - `grade_lane <grade_lane.rst>`_ (``grade_lane_f``)
     - ``fit_lane`` at 6.66 ns, and bin power square in the loop
     - global route
     - -0.847 ns
     - -53.263 ns
     - not recorded
     - 0
     - not run
     - 1,545.60 x 812.70 um, 43,463 cells
   * - `grade_lane <grade_lane.rst>`_ (``grade_lane_g``)
     - ``fit_lane`` at 6.66 ns, ``grade/lane.patch``
     - GDS, views and sign-off by hand (SIGNOFF FAIL, -0.183 ns)
     - -0.287 ns (global route -0.725 ns)
     - -0.809 ns
     - +0.329 ns slow, +0.090 ns fast
     - 0
     - 0 router violations
     - 1,545.60 x 812.70 um, 43,954 cells
   * - `grade_lane_h <grade_lane_h.rst>`_
     - ``fit_lane`` at 6.66 ns, ``grade/lane.patch``, built by ``make``
       with the timing ECO stage (no round kept)
     - GDS, views and sign-off (SIGNOFF FAIL, -0.465 ns)
     - -0.634 ns (global route -1.239 ns)
     - -12.149 ns
     - +0.230 ns slow, +0.068 ns fast
     - 0
     - 0 router violations; DRC and LVS clean
     - 1,545.60 x 812.70 um, 44,900 cells
   * - `grade_lane_i <grade_lane_i.rst>`_
     - ``fit_lane`` at 6.66 ns, ``grade/lane.patch`` with the tracker's
       start width from registered compares, built by ``make`` with the
       timing ECO stage (no round kept)
     - GDS, views and sign-off (SIGNOFF FAIL, setup +0.001 ns)
     - -0.299 ns (global route -0.893 ns)
     - -1.149 ns
     - +0.323 ns slow, +0.087 ns fast
     - 0
     - 0 router violations; DRC and LVS clean
     - 1,545.60 x 812.70 um, 44,225 cells
   * - `grade_top_probe <grade_top_probe.rst>`_
     - ``karlo_tfm`` at 6.66 ns, release 1.1 RTL, release 1.0 lane views
     - global route
     - -0.553 ns
     - -3.649 ns
     - +0.146 ns slow, -0.015 ns fast
     - 0
     - not run
     - 3,810.24 x 1,905.12 um, 12,250 cells
   * - `grade_top_probe <grade_top_probe.rst>`_ (``grade_top_probe_b``)
     - ``karlo_tfm`` at 6.66 ns, ``grade/top.patch``, release 1.0 lane views
     - global route
     - +0.041 ns
     - 0 ns
     - +0.050 ns slow, +0.003 ns fast
     - 0
     - not run
     - 3,810.24 x 1,905.12 um, 11,846 cells
   * - `grade_top <grade_top.rst>`_
     - ``karlo_tfm`` at 6.66 ns on the lanes of ``grade_lane_g``
     - GDS, views, sign-off and own checks by hand (SIGNOFF FAIL)
     - +0.062 ns (sign-off), -0.281 ns flat
     - 0 ns (sign-off)
     - -0.035 ns fast (removal in shift)
     - 0
     - 0 router violations; DRC and LVS clean
     - 3,810.24 x 1,905.12 um, 11,725 cells

The ``karlo_tfm_place`` figures come from its fourth placement, with the
views of the routed lane, a tie cell for every tied pin and strict
constraints in the flow. The trial global routes ran outside the flow.

