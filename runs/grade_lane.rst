Run grade_lane
==============

The lane of the 150 MHz grade is the release 1.1 lane built again at a
6.66 ns core clock. These runs built it from synthesis to global route,
and two of them to detailed route, at each step of the plan's closure:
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
     - -0.036 / -0.075 ns
     - -0.088 / -1.567 ns
     - -0.725 / -32.667 ns
     - -0.287 / -0.809 ns
     - 1.850 ns (1.690 ns routed)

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

The routed lane of ``grade_lane_g``
-----------------------------------

With every stage of ``grade/lane.patch`` and the grade's clock settings
the routed lane misses at six endpoints, by 0.809 ns in all:

.. list-table::
   :header-rows: 1

   * - Family
     - Endpoints
     - Routed
   * - ``tracker/chosen`` to ``tracker/first_spacing``
     - 3
     - -0.287 ns
   * - ``power.level2_first`` to ``energies``
     - 4
     - -0.151 ns
   * - ``lane_busy`` output, 5.5 ns budget
     - 1
     - -0.108 ns
   * - ``cfg_step_shift_max`` to ``tracker/first_spacing``
     - 2
     - -0.059 ns
   * - ``stage1_factor`` to ``stage2_partial`` (Goertzel multiply)
     - 3
     - +0.052 ns

The fit unit and the bin power square are no longer within 0.1 ns of
failing. The tracker path is weak drive, not depth: 21 cells, among them
sg13g2_buf_1 repeaters at 0.43 to 0.60 ns of slew on 48 to 69 fF, launched
at 1.907 ns and captured at 1.599 ns on branches that part at the clock
port (no reconvergence credit). Hold is +0.329 ns slow and +0.090 ns fast,
and the router left no violation. These are the misses that the plan
leaves to a timing ECO on the routed lane.

Timing ECO on the routed lane
-----------------------------

A trial ran the release's timing ECO stage (``flow/scripts/eco.tcl``) on
the routed lane of ``grade_lane_g``, in a folder of its own at 6 threads,
with the top's ECO settings for the lane (0.1 ns setup and 0.12 ns hold
margin, ``rst_n`` as the reset port, two rounds):

.. code-block:: text

   eco: round   setup WNS  setup TNS   hold WNS   slew    cap  fanout  added  resized  rerouted  markers   time
   eco: 1          -0.287     -0.809      0.090      8      0       0     61       32       213        0  1106s
   eco: 2          -0.067     -0.067      0.121      0      0       0      0        2        10        0   507s
   eco: final      -0.067     -0.067      0.121      0      0       0

The first round took five of the six misses away by sizing and buffering
and left one endpoint at -0.067 ns, which the second round could not
move. The stage and these settings joined the lane's flow in commit
``2eca903``, after this build, so the result is not part of it, and the
lane views of run ``grade_top`` come from the routed lane without it.

Sign-off of the routed lane
---------------------------

``signoff run signoff/fit_lane_150.toml`` on the finished lane of
``grade_lane_g`` (without the ECO trial) gave SIGNOFF FAIL with 27 checks
passing: equivalence, LVS, DRC, antenna, power (58.23 mW over the
sustained workload at 6.66 ns), IR drop (0.058%), clocks (mean arrival
1.692 ns, skew 0.362 ns, slew 135 ps), electrical and the bench. Four
failed:

- ``slack``: setup -0.183 ns at the slow corner in ``func`` and
  ``mbist``, ``cfg_step_shift_max[0]`` to ``tracker/_7038_/D`` (2 of
  9,100 endpoints), and ``lane_busy`` at -0.071 ns against its 5.5 ns
  output budget. Hold is +0.113 ns.
- ``mutants``: 24 of 30 caught against 26 (80% against 85%), and 85% of
  the control draw. Four of the six survivors of the full draw are on
  logic that ``grade/lane.patch`` adds or feeds (``denominator_borrow[0]``
  stuck at 0, ``state == SCAN`` stuck at 0 in the select, a bit of the
  square tree's ``level4``, ``loop_step`` stuck at 1 where it now enables
  the moved subtraction), and two are on release lines
  (``tracker.center`` bit 15, ``tracker.half_step`` without reset). The
  testbench is locked, so no run can be added for them.
- ``rebuilt`` and ``record``: no committed views and no recorded figures
  of the grade yet.

What was not run
----------------

A further stage set for the Goertzel multiply (its multiply-add spread over
loop stages 2 to 5, 543 more flip-flops and one flush cycle, 4,172 cycles a
pixel) passed the locked testbench but was not built, since the routed
lane of ``grade_lane_g`` shows the multiply at +0.052 ns. Only
``grade_lane_b`` and ``grade_lane_g`` were routed. The square of bin
power and the sample subtraction (``grade_lane_f``) were judged at global
route only, where they moved the worst family from the square to the
Goertzel multiply (-0.847 ns), which the routed ``grade_lane_b`` shows
0.7 ns better than its estimate.
