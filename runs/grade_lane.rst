Run grade_lane
==============

The lane of the 150 MHz grade is the release 1.1 lane built again at a
6.66 ns core clock. These runs built it from synthesis to global route,
and one of them to detailed route, at each step of the plan's closure:
the release 1.1 RTL as it is, then each RTL stage of ``grade/lane.patch``
and the clock tree change of run ``grade_clock``. Every figure is setup at
the slow corner, with ideal clocks at placement and propagated clocks
after the tree, on the stage's own parasitics (placement estimates,
global routes, or the routed lane's extraction). Run ``grade_lane_a``
took 8 threads, the others 6.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Clock tree
     - Placement
     - Tree
     - Global route
     - Detailed route
     - Mean register arrival (global route)
   * - ``grade_lane_a``
     - release 1.1
     - release
     - -0.519 / -4.641 ns
     - -0.424 / -4.486 ns
     - -0.831 / -66.787 ns
     - not run
     - 2.303 ns
   * - ``grade_lane_b``
     - fit energy register
     - release
     - -0.065 / -0.367 ns
     - -0.247 / -2.254 ns
     - -0.805 / -60.461 ns
     - -0.520 / -9.436 ns
     - 2.178 ns (2.040 ns routed)
   * - ``grade_lane_f``
     - and the square of bin power in the loop, the sample subtraction in
       stage 2
     - trunk every 500 um
     - -1.533 / -2.774 ns
     - -0.135 / -0.594 ns
     - -0.847 / -53.263 ns
     - not run
     - 1.802 ns
   * - ``grade_lane_g``
     - and the fit's subtractions in halves
     - trunk every 500 um, placement repair without the buffer move
     - RUN_G_PLACE
     - RUN_G_CTS
     - RUN_G_GRT
     - RUN_G_ROUTE
     - RUN_G_MEAN

The first placement
-------------------

With the release 1.1 RTL (``grade_lane_a``) the fit unit held 40 of the
lane's endpoints within 0.15 ns of failing at placement, the worst at
-0.519 ns. Its path runs from the energy select through the 32-bit energy
multiplexer into the peak compare and the subtractions, as design review
G1 expected. The energy register of ``grade/lane.patch`` holds the
multiplexer's output, and the select runs one candidate ahead, so the fit
keeps its cycles (4,170 a pixel, 15 cycles from ``energy_valid`` to
``done``). At placement the lane then stood at -0.065 ns, as release 1.0
did at 7.35 ns (-0.067 ns), and the fit unit's worst endpoint moved to the
divide step.

Global route against the routed lane
------------------------------------

Global route read every run 0.8 ns short. The routed lane of
``grade_lane_b`` showed which of those paths are real. Worst slack of each
family, from a start register's output to an end register's output:

.. list-table::
   :header-rows: 1

   * - Family
     - Global route
     - Routed
   * - ``fit/denominator`` to ``fit/remainder`` (divide step)
     - -0.784 ns
     - -0.520 ns
   * - ``fit/denominator`` to ``fit/quotient_bit``
     - -0.550 ns
     - -0.251 ns
   * - ``power.magnitude`` to ``power.level1_square`` (bin power square)
     - -0.805 ns
     - -0.236 ns
   * - ``power.level2_power`` to ``energies`` and the accumulator
     - -0.687 ns
     - -0.123 ns
   * - ``sample`` to ``stage1_offset``
     - -0.673 ns
     - +0.030 ns
   * - ``stage1_factor`` to ``stage2_partial`` (Goertzel multiply)
     - -0.682 ns
     - +0.031 ns

The global route's estimate is 0.3 to 0.7 ns pessimistic, and most for
the Goertzel multiply, whose short local wires it reads on the layers of
its long ones. The divide step is the path that the routed lane
confirms. The report lines that called for each hunk of
``grade/lane.patch`` are:

.. code-block:: text

   -0.519  fit/select_hot[1] -> fit/remainder[20]      placement, grade_lane_a
   -0.065  power.magnitude -> power.level1_square      placement, grade_lane_b
   -0.041  sample[1] -> stage1_offset[30]              placement, grade_lane_b
   -0.784  fit/denominator[1] -> fit/remainder[7]      global route, grade_lane_b
   -0.550  fit/denominator -> fit/quotient_bit         global route, grade_lane_b
   -0.422  fit/energy -> fit/denominator               global route, grade_lane_b

The divide now forms each subtraction in two halves of up to 17 bits, one
a cycle, which costs the fit one cycle (16 from ``energy_valid`` to
``done``) and the lane one cycle a pixel (4,171 of at most 4,206, a
turnaround of 75 of at most 110 cycles). The Goertzel loop keeps its eight
registers.

The placement of ``grade_lane_f``
---------------------------------

``grade_lane_f`` read -1.533 ns at placement on a bin power path through
47 sg13g2_buf_1 in series. Placement's setup repair had strung them with
``repair_timing``'s buffer move, which the lane's repairs after the tree
leave out for the same reason (run ``lane_repair``). The tree stage's
repair took the chain apart again (-0.135 ns). The grade's lane settings
now leave the buffer move out at placement too
(``grade/fit_lane_stages.tcl``), from run ``grade_lane_g`` on.

What was not run
----------------

Only ``grade_lane_b`` and ``grade_lane_g`` were routed. The square of bin
power and the sample subtraction (``grade_lane_f``) were judged at global
route only, where they moved the worst family from the square to the
Goertzel multiply (-0.847 ns), which the routed ``grade_lane_b`` shows
0.7 ns better than its estimate.
