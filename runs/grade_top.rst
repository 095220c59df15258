Run grade_top
=============

This run built the grade's top, ``karlo_tfm_150``, from synthesis to GDS
and its views, on the finished lane of run ``grade_lane_g`` and its views,
with ``grade/top.patch`` and the flow of commit ``3dd3402`` at 6 threads
(``make karlo_tfm_150-views build/karlo_tfm_150/6_final.gds``). The
stages took 257 s (placement), 119 s (tree), 120 s (global route),
1,399 s (detailed route), 1,345 s (timing ECO) and 25 s (finish).

.. image:: karlo_tfm_150_grade_lane_g.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (slow)
     - Hold WNS (slow / fast)
   * - placement
     - -0.008 / -0.050 ns
     - not timed
   * - clock tree
     - -0.746 / -2.886 ns
     - +0.091 / -0.001 ns
   * - global route, no overflow
     - -0.139 / -0.286 ns
     - +0.074 / -0.045 ns
   * - detailed route, 0 router violations
     - -0.183 / -0.353 ns
     - +0.075 / -0.028 ns
   * - timing ECO (result: the routed top)
     - -0.183 / -0.353 ns
     - -0.085 / -0.080 ns in the ECO's own count

In the routed top every ``clk`` path meets setup (+0.03 ns on three
registers), and the setup misses are the lanes' ``rst_n`` pins in the
flow's path-delay group:

.. code-block:: text

   max_delay/setup group path delay
   u_lane2/rst_n (fit_lane)                4.99    5.17   -0.18 (VIOLATED)
   u_lane0/rst_n (fit_lane)                4.99    5.16   -0.17 (VIOLATED)

The flow's constraints leave ``test_mode`` free, so they time ``rst_n``
through the reset bypass straight to the lane pins, a path that sign-off
does not see outside shift. The ECO's first round repaired toward these
endpoints and left setup at -0.577 ns on its own routes, so the stage kept
its input, the routed top, as the release ECO does when a round gains
nothing:

.. code-block:: text

   eco: round   setup WNS  setup TNS   hold WNS   slew    cap  fanout  added  resized  rerouted  markers   time
   eco: 1          -0.183     -0.353     -0.085     11      2       8    601       90      1293        0  1302s
   eco: final      -0.183     -0.353     -0.085     11      2       8

The ECO's count of 11 slew, 2 capacitance and 8 fanout misses and of hold
at -0.085 ns is on its own extraction of the routed top and was left as
it was.

The floorplan check of the placed top against release 1.0 passes: the
outline, all 236 signal pins with their layers, shapes and order along the
south and west edges, and the seven macro places (``make
karlo_tfm_150-check``). The abstract's pins, supply pins included, equal
release 1.0's (``make grade-lef-compare``), and the pin file is the same
byte for byte.

Sign-off and own checks
-----------------------

``signoff run signoff/karlo_tfm_150.toml`` on this top gave SIGNOFF FAIL
with 28 checks passing, among them equivalence to the RTL and to its
synthesis, crossings, DRC, LVS, antenna, the bench and the gate-level runs
(22 of 22 on the final netlists, ``partial``, ``idle``, ``enables`` and
``workload`` among them), coverage and the mutants (26 of 30 and 15 of
20). Setup is +0.062 ns at the slow corner, power 243.39 mW over the
sustained workload at 6.66 ns (218.38 mW in release 1.1), and the IR drop
0.461%. Five checks failed:

- ``slack``: removal in ``shift``, ``rst_n`` to ``_10007_/RESET_B``, by
  -0.013 ns slow, -0.025 ns typical and -0.035 ns fast, two endpoints.
- ``electrical``: the cosine SRAM's ``A_DOUT[13]`` and ``A_DOUT[14]``
  drive 72.6 and 71.9 fF against their 64 fF limit. The release ECO
  buffers such outputs at the pin, but its round was not kept here.
- ``levels``: the lane's sign-off failed.
- ``rebuilt`` and ``record``: no committed views or recorded figures of
  the grade yet.

The grade's own checks on the final databases of ``grade_lane_g`` and
this top:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``grade-scan-shift``
     - passes, every one of the 12 chains of the flat design shifts
   * - ``grade-reset-x``
     - passes
   * - ``grade-mbist-netlist``
     - passes, 11 of 11 SRAMs in the top, 2 of 2 in the lane alone
   * - ``grade-clock-gates``
     - passes, 99.31% of 19,025 flops behind clock gates
   * - ``grade-workload-power``
     - passes: 238.3 mW full, 67.0 mW partial (28.2%), 6.6 mW idle
       (2.8%), each bench run at ``clk 6.660 ns``
   * - ``grade-sram-enables``
     - passes, no SRAM enabled without a read or write in 11 runs
   * - ``grade-clock-spread``
     - passes, insertion 3.901 ns, skew 0.786 ns at the slow corner
   * - ``grade-pass-through``
     - passes
   * - ``grade-ir-budget``
     - passes, 1.204% on VDD and 1.273% on VSS at 1.25 times full load
   * - ``grade-flat-timing``
     - fails: setup -0.281 ns at the slow corner in ``func`` and
       ``mbist``, 17 endpoints, all inside the lanes; hold +0.001 ns fast
   * - ``grade-lane-timing``
     - fails: setup -0.287 ns at ``tracker/_7038_/D`` in ``func`` and
       ``mbist``, against 0.05 ns
   * - ``grade-periods``
     - passes, 6 of 6 runs

What was not run
----------------

The top was built once. Its timing ECO has not yet been tuned for the
grade, and the lanes in it are those of ``grade_lane_g`` without the lane
ECO trial.
