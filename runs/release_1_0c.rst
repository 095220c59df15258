Release run release_1_0c
========================

This run is ``make FLOW_THREADS=8 SIGNOFF_ARGS=--record signoff`` on a
clean clone of commit ``287845c`` with an empty build folder. It started at
04:10 UTC and ended at 07:07 UTC, after 2 h 57 min. Nothing in the clone
was changed while it ran. ``make tap-currents`` and ``make pictures``
followed in the same clone.

Two earlier starts of this run were stopped during the lane's first
stages, at ``c289b06`` and ``05dd92d``, because trials beside them showed
that the lane's ECO stage in those commits failed the lane's sign-off
(run ``lane_eco``). Neither reached the lane's global route.

Changes since run release_1_0b
------------------------------

* The ECO checks its result for open nets on an extraction of its own and
  routes an open net again (run ``release_1_0b``, section on run
  ``close_opens``).
* The ECO puts its round prefix on the leaf name of a new cell, so that a
  cell inside a module keeps its module path (run ``lane_eco``).
* A level without hardened blocks has no block diode targets.

The lane's stages had the same inputs as in run ``release_1_0b`` and gave
the same lane (41,658 cells, setup -0.110 ns in the flow's own timing of
the routed lane, the same sign-off figures).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - ``fit_lane``
     - ``karlo_tfm``
   * - synthesis to placement
     - 189 s
     - 287 s
   * - clock tree
     - 109 s
     - 150 s
   * - global route
     - 2,118 s
     - 249 s
   * - detailed route
     - 2,106 s
     - 1,213 s
   * - ECO
     - none
     - 1,683 s
   * - finish
     - 44 s
     - 19 s

The top's ECO repeated the first round of run ``release_1_0b``. Its second
round stopped twice in the detailed router (DRT-0206) on the lane clock
trunk net ``u_lane0_trunk_net10458``, so the first round's result stands.
The open-net check then found that net in two pieces and routed it again:

.. code-block:: text

   eco: 1 open nets in the extraction of the result (u_lane0_trunk_net10458), routing them again
   eco: no open net in the extraction of the result
   eco: WARNING left after the ECO: 7 slew, 7 fanout
   eco: round   setup WNS  setup TNS   hold WNS   slew    cap  fanout  added  resized  rerouted  markers   time
   eco: 1          -0.331     -0.331     -0.118     53      1       9    631       58      1316        0   941s
   eco: final       0.119      0.000      0.069      7      0       7

The 7 slew and 7 fanout misses are the ECO's own, measured against the
flow's 0.8 ns target and with the trunk drivers counted. Sign-off's
``electrical`` check passed at both levels.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fit_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS karlo_tfm: 31 passed; not applicable: frozen, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fit_lane``
     - ``karlo_tfm``
   * - setup, worst of every mode and corner
     - +0.047 ns
     - +0.202 ns
   * - hold, worst of every mode and corner
     - +0.094 ns
     - +0.094 ns
   * - power over the sustained workload
     - 52.52 mW
     - 220.01 mW, each lane at 52.52 mW
   * - static IR drop
     - 0.048%
     - 0.417%
   * - mean register clock arrival, slow corner
     - 2.23 ns
     - 4.02 ns
   * - clock slew
     - 131 ps
     - 90 ps
   * - cells, cell area
     - 41,658, 675,654 um2
     - 13,062, 215,493 um2
   * - wire length
     - 1.751 m
     - 1.752 m

The ``rebuilt`` check had no committed views to compare in this run. After
it, the views of this run were committed under ``views/`` and
``signoff run --release`` ran at both levels on this run's build (see
below).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift``
     - PASS, 12 chains, 18,902 flops flat, every flop on one traced chain
   * - ``reset-x``
     - PASS
   * - ``mbist-netlist``
     - PASS, 11 of 11 SRAMs in the top with the lane netlists, 2 of 2 in
       the lane alone
   * - ``workload-power``
     - PASS, full 215.1 mW, partial 61.3 mW (28.5%), idle 7.0 mW (3.2%)
   * - ``sram-enables``
     - PASS, no SRAM enabled without a read or write in 11 runs on the
       final netlists
   * - ``clock-gates``
     - PASS, 99.30% of 18,902 flops flat, lane 97.78%, top alone 89.23%
   * - ``flat-timing``
     - FAIL, setup -0.105 ns at the slow corner in ``func`` and ``mbist``
       on 8 endpoints, two in each lane. Hold +0.065 ns. Every path
       between the levels passes, and every driver with loads has
       parasitics.
   * - ``clock-spread``
     - PASS, insertion delay 4.595 ns and skew 0.693 ns at the slow
       corner, 2.072 ns and 0.329 ns at the fast corner
   * - ``pass-through``
     - PASS, 0.298% on VDD and 0.314% on VSS against 0.583%
   * - ``ir-budget``
     - PASS, 1.081% on VDD and 1.154% on VSS at 1.25 times full load

The flat timing table:

.. code-block:: text

   mode   corner    setup        TNS     hold        TNS   in set  out set  in hold out hold uncon  no RC
   func   slow    -0.105     -0.559    0.220      0.000    0.392    0.226    0.832    0.792     0      0
   func   fast     2.486      0.000    0.065      0.000    3.419    3.440    0.214    0.278     0      0
   mbist  slow    -0.105     -0.559    0.220      0.000    0.392    0.226    0.832    0.792     0      0
   mbist  fast     2.486      0.000    0.065      0.000    3.419    3.440    0.214    0.278     0      0
   shift  slow     4.421      0.000    0.220      0.000   22.936   24.582    0.832    0.792     0      0
   shift  fast     6.206      0.000    0.065      0.000   26.411   27.111    0.214    0.277     0      0

The failing paths lie inside each lane (``fit/_5906_`` and ``fit/_5905_``
to ``fit/_5743_``, and one datapath register). An OpenSTA session on the
lane alone with the lane's own constraints and sign-off parasitics reads
them just as the flat check does, -0.107 ns, where the lane's sign-off
reads +0.047 ns (run ``lane_eco``).

The clock spread at the slow corner, with the register means of each
level:

.. code-block:: text

   corner  sinks     max     min    mean    skew   early  no RC  register means
   slow   18826   4.595   3.903   4.278   0.693   0.624      0  top 4.263, u_lane0 4.292, u_lane1 4.207, u_lane2 4.297, u_lane3 4.317
   fast   18826   2.072   1.743   1.931   0.329   0.288      0  top 1.850, u_lane0 1.918, u_lane1 1.903, u_lane2 1.926, u_lane3 1.998

The views give a mean register clock arrival of 3.83, 2.43 and 1.66 ns
(``clk``) and 0.71, 0.46 and 0.32 ns (``pclk``) at the slow, typical and
fast corners for the top, and 2.14, 1.38 and 0.96 ns for the lane.

Supply taps (``make tap-currents``), in mA from west to east:

.. code-block:: text

   VDD  18.09  57.66  37.69  45.75  37.68   all 196.87
   VSS  23.24  39.34  38.55  37.09  45.12   all 183.34

``make signoff`` ran ``workload-power`` twice, once on its own and once
as the prerequisite of ``sram-enables``, which cost about 10 minutes. Both
runs gave the same figures. ``sram-enables`` now depends on the final
databases and shares the power run's gate-level harness; run on this
run's build afterwards, it passed again with no SRAM enabled without a
read or write in 11 runs.

Release bars
------------

After the run, its views and manifest were committed under ``views/``
(commit ``d9d50d1``), with ``[[rebuilt]]`` entries at both levels, and
``signoff run --release`` ran at both levels from a clone of that commit
on this run's build:

.. code-block:: text

   SIGNOFF PASS fit_lane: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS karlo_tfm: 33 passed; not applicable: frozen

The ``rebuilt`` check found the committed views equal to the built ones
at both levels, and ``record`` the figures within 2% of
``runs/signoff.csv``.

Not run
-------

The IR drop of the flat design was not analysed in one piece. Its budget
is the sum of the two levels' drops and the pass-through estimate.
