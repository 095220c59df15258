Release run release_1_0d
========================

This run is ``make FLOW_THREADS=8 SIGNOFF_ARGS=--record signoff`` on a
clean clone of commit ``300bc3d`` with an empty build folder and an empty
home folder. It started at 10:25 UTC and ended at 13:09 UTC, after
2 h 44 min. Nothing in the clone was changed while it ran. Every figure
of the flow, the views and the own checks rests on the PDK's standard-cell
Liberty (revision 0.1.4), and every sign-off figure on the flow platform's
copy (revision 0.1.3), which sign-off reads.

Changes since run release_1_0c
------------------------------

* The lane's setup repair leaves out the buffer move, the fit's energy
  select is also held one-hot, and the lane repairs to a transition of
  0.8 ns with a hold margin of 0.12 ns (run ``lane_repair``).
* The lane's outline is fixed at its frozen size instead of following the
  cell area.
* The cosine SRAM's Metal5 straps stand in pairs every 20 um (run
  ``spine_straps``).
* The own check ``lane-timing`` and ``make liberty-case`` are new.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - ``fit_lane``
     - ``karlo_tfm``
   * - synthesis to placement
     - 257 s
     - 414 s
   * - clock tree
     - 114 s
     - 148 s
   * - global route
     - 1,099 s
     - 94 s
   * - detailed route
     - 2,074 s
     - 1,608 s
   * - ECO
     - none
     - 1,903 s
   * - finish
     - 50 s
     - 26 s

The lane came out with no chain of four or more repair buffers, 42,080
cells and setup +0.167 ns in the flow's own timing of the routed lane
(+0.213 ns in ``func``). The top's first global routes read setup
+0.034 ns (-0.304 ns in run ``release_1_0c``), and after detailed routing
the flow read +0.260 ns (-0.331 ns), with no spine net round a lane row.

The top's ECO behaved as in run ``release_1_0c``. Its first round took
setup from +0.260 to +0.107 ns and hold from -0.058 to +0.099 ns, the
second stopped twice on DRT-0206, and the open-net check routed the lane
trunk net ``u_lane0_trunk_net10213`` again, which the first round's
router had cut (run ``eco_rounds``):

.. code-block:: text

   eco: 1 open nets in the extraction of the result (u_lane0_trunk_net10213), routing them again
   eco: no open net in the extraction of the result
   eco: WARNING left after the ECO: 3 fanout
   eco: round   setup WNS  setup TNS   hold WNS   slew    cap  fanout  added  resized  rerouted  markers   time
   eco: 1           0.260      0.000     -0.058      3      0       5    594       79      1265        0  1132s
   eco: final       0.107      0.000      0.099      0      0       3

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL fit_lane (not signed off): 28 passed; failed: electrical, rebuilt; not applicable: frozen, levels, faults, record
   SIGNOFF FAIL karlo_tfm (not signed off): 30 passed; failed: rebuilt, levels; not applicable: frozen, record

The lane's ``electrical`` check failed on one clock buffer:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_g_datapath[1].datapath/_07769_/X 16 (at most 8)

The tree builder gave the root buffer of one gated datapath tree (67
sinks) 16 loads. The lane's flow did not split wide clock nets after the
tree, as the top's does, because no lane run before had needed it. It
does since commit ``aca8b65`` (run ``lane_split``).

``rebuilt`` failed at both levels because the views committed under
``views/`` were those of run ``release_1_0c``, and this run's lane and top
differ from them. It passes only on a build of the commit whose views are
committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fit_lane``
     - ``karlo_tfm``
   * - setup, worst of every mode and corner
     - +0.382 ns
     - +0.589 ns
   * - hold, worst of every mode and corner
     - +0.127 ns
     - +0.148 ns
   * - power over the sustained workload
     - 51.97 mW
     - 217.66 mW, each lane at 51.97 mW
   * - cells a lane synthesized, cell area
     - 35,725, 682,280 um2
     - 5,962 synthesized, 12,846 placed, 212,473 um2
   * - wire length
     - 1.726 m
     - 1.724 m

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift``
     - PASS, 12 chains, 18,914 flops flat, every flop on one traced chain
   * - ``reset-x``
     - PASS
   * - ``mbist-netlist``
     - PASS, 11 of 11 SRAMs in the top with the lane netlists, 2 of 2 in
       the lane alone
   * - ``lane-timing``
     - PASS, setup +0.213 ns in ``func`` and ``mbist`` at the slow corner,
       hold +0.090 ns at the fast corner
   * - ``workload-power``
     - PASS, full 212.7 mW, partial 60.6 mW (28.5%), idle 6.9 mW (3.2%)
   * - ``sram-enables``
     - PASS, no SRAM enabled without a read or write in 11 runs on the
       final netlists
   * - ``clock-gates``
     - PASS, 99.30% of 18,914 flops flat, lane 97.85%, top alone 89.23%
   * - ``flat-timing``
     - PASS, setup +0.213 ns and hold +0.096 ns, every mode and corner
   * - ``clock-spread``
     - PASS, insertion delay 4.491 ns and skew 0.719 ns at the slow
       corner, 1.941 ns and 0.276 ns at the fast corner
   * - ``pass-through``
     - PASS, 0.294% on VDD and 0.311% on VSS against 0.585%
   * - ``ir-budget``
     - PASS, 1.088% on VDD and 1.142% on VSS at 1.25 times full load

The flat timing table:

.. code-block:: text

   mode   corner    setup        TNS     hold        TNS   in set  out set  in hold out hold uncon  no RC
   func   slow     0.213      0.000    0.346      0.000    0.257    0.622    0.797    0.721     0      0
   func   fast     2.523      0.000    0.096      0.000    3.473    3.695    0.160    0.258     0      0
   mbist  slow     0.213      0.000    0.346      0.000    0.257    0.622    0.797    0.721     0      0
   mbist  fast     2.523      0.000    0.096      0.000    3.473    3.695    0.160    0.258     0      0
   shift  slow     4.468      0.000    0.346      0.000   23.458   25.385    0.797    0.721     0      0
   shift  fast     6.226      0.000    0.096      0.000   26.588   27.366    0.160    0.258     0      0

The worst flat setup path is the lane's own worst, from the fit's one-hot
select into ``remainder``, and reads the same as the lane alone.

The views give a mean register clock arrival of 3.70, 2.34 and 1.60 ns
(``clk``) and 0.71, 0.46 and 0.32 ns (``pclk``) at the slow, typical and
fast corners for the top, and 1.97, 1.27 and 0.89 ns for the lane.
Sign-off reads 3.89, 2.46 and 1.68 ns for the top's ``clk``.

Supply taps (``make tap-currents``), in mA from west to east:

.. code-block:: text

   VDD  17.90  57.05  37.28  45.25  37.28   all 194.76
   VSS  23.00  38.92  38.13  36.69  44.66   all 181.39


Not run
-------

``signoff run --release`` was not run on this build, since the lane's
``electrical`` failure stands in it. The IR drop of the flat design was not
analysed in one piece.
