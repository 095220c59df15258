Run eco_balance
===============

This run repeats the top's ECO stage on the routed top of run
``release_1_0`` (its ``9_route.odb``, with the lane views of that run),
with the ECO script of commit ``54611b6`` less three rules that were added
after it started: the buffer under an SRAM output over its capacitance
limit, the largest buffer on detoured nets and the check of clock nets.
It ran at 8 threads. Two trials decided its setup repair and one trial its
routing layers.

Setup repair in the incremental router
--------------------------------------

Every round of the release run stopped in setup repair:

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.667 |  ...  | _09369_/D
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Three copies of the first round ran side by side, up to the end of setup
repair. The one with the release's arguments stopped with GRT-0703 again.
With ``-skip_buffer_removal`` setup repair ran to its end, and with
pin swapping and gate cloning also left out it ended the same way:

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
       final |       0 |      26 |        2 |      0 |     1 |    +0.0% |   -0.441 |  ...  | scan_out[7]

Removing a buffer joins two routed nets, and the incremental router then
finds a pin without a segment of the joined route. The ECO's setup repair
now removes no buffers.

Clock balance on the extracted routes
-------------------------------------

Flat timing of run ``release_1_0`` had the lane clock pins 1.74 to 2.02 ns
from the port and the register means of the lanes 4.07 to 4.35 ns, with
the top's at 3.95 ns. The ECO now measures the arrivals at the slow corner
on the routes that it has just extracted, before repair, and adds
``sg13g2_buf_8`` stages in front of the early lane clock pins and after the
top's root buffer:

.. code-block:: text

   eco: 1 clock delay cells with several sinks buffered
   eco: u_lane0/clk at 1.889 ns after 2 balance buffers
   eco: u_lane1/clk at 1.825 ns after 2 balance buffers
   eco: u_lane2/clk at 1.892 ns after 1 balance buffers
   eco: u_lane3/clk at 1.861 ns after 0 balance buffers
   eco: top registers at 3.999 ns, lane registers at 4.010 ns, 3 buffers after the root, 0 before each lane
   eco: u_result_collector.u_previous_memory.macro/A_CLK at -0.260 ns from the top's registers after 1 buffers

The later rounds measured the routed result and added one stage in
front of ``u_lane1``, then one in front of ``u_lane3`` and one after the
root. The ECO's arrivals are the mean of the early and late arrival.

.. code-block:: text

   eco: round   setup WNS  setup TNS   hold WNS   slew    cap  fanout  added  resized  rerouted  markers   time
   eco: 1          -0.653     -2.999     -0.072     42      1       1    680       47      1327        0   982s
   eco: 2          -0.159     -0.400      0.125     15      1       1     18       13        64        0   526s
   eco: 3           0.036      0.000      0.145     15      1       0      7       15        39        0   290s
   eco: final      -0.028     -0.052      0.147     15      1       0

Against the release run's ECO, which ended at setup -0.647 ns, setup
repair now runs in every round. The 15 slew misses are against the flow's
0.8 ns target, not the cells' limits.

Detoured spine nets
-------------------

The slew misses that stay are on nets that global routing takes round a
lane row. The 650 um net from ``wire11461`` (1567, 850) to ``wire11460``
(2216, 850) went west along the spine to the column, south to the die's
edge, east along it on Metal3 at y = 12.6 um and north up the channel
between the lanes, and took 0.89 pF. Repair judges the net by its pins'
placement and leaves it.

The top's settings give the global router no capacity on TopMetal1 and
TopMetal2 over the lanes, so that repair puts no wire buffer where there
are no rows. Two trials tested whether that setting causes the detours:

* Global route from the same clock-tree database with TopMetal2 left open
  over the lanes gave the same congestion table as the release run,
  TopMetal2 demand 832 out of 19,759 in both.
* Global route with no region adjustment at all used 15 TopMetal2 guides
  in the whole design and none over a lane.

The router does not use TopMetal2 over the lanes either way. The third
trial routed the same database with the release's settings once as they
were and once with ``global_route -resistance_aware``, which weighs each
layer's resistance, and estimated both on their routes:

.. code-block:: text

   plain                 worst slack max -6.08   tns max -41.92   Total wirelength: 2133115 um
   -resistance_aware     worst slack max -0.22   tns max -0.90    Total wirelength: 2027030 um

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   TopMetal1          71654          3985            5.56%             0 /  0 /  0     (plain: 221)
   TopMetal2          19759          4869           24.64%             0 /  0 /  0     (plain: 832)
   Total          1816559        246997           13.60%             0 /  0 /  0

Neither route overflowed, and in this trial four spine nets that had gone
round the south lane row (``net7908``, ``net7928``, ``net7844``,
``net7952``) stayed in the spine. In the flow's global-route stage, which
also puts 1,218 diodes beside the lane pins and runs pin access first, the
resistance-aware route read setup -0.304 ns on its routes, against
-7.181 ns for the plain route of run ``release_1_0``, but the same four
nets still went round the lane row, their lowest guides at y = 0 to 7 um.
Left without the diodes, two of the four still did, and left without the
pin-access step, two as well. Weighing resistance in the antenna repair's
reroutes as well changed nothing. The band between the south lane row's
port edge and the cosine SRAM is full, and which nets leave it is decided
by the router's rip-up passes. The detours stay open, as a matter of the
spine's floorplan.

The top's main global route and the batches that end its incremental
routes are now resistance-aware. The lane keeps the plain global route,
with which it passes sign-off.

A first run of the top's global-route stage with the cost left on through
repair stood in ``repair_design`` for over 20 minutes. A stack sample
showed each repeater rerouting its nets:

.. code-block:: text

   #1  grt::FastRouteCore::getWireResistance(int, int, grt::FrNet*)
   #4  grt::FastRouteCore::run()
   #6  grt::GlobalRouter::updateDirtyRoutes(bool)
   #7  est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*)
   #9  rsz::RepairDesign::makeRepeater(...)

With the cost switched off after the main route, the same repair was still
rerouting (``grt::FastRouteCore::mazeRouteMSMD`` under
``updateDirtyRoutes``) after 17 minutes, where the plain routes of run
``release_1_0`` took the whole stage in 8. The top therefore leaves slew
and capacitance repair to the ECO as well, which repairs on placement
estimates of the nets that it changes.

Sign-off of this run's result
-----------------------------

Sign-off of the top on this run's database (``make karlo_tfm-finish``,
then ``signoff run``) passed ``slack`` and ``clocks``, which the release
run had failed. In the release run both had failed only because their
rows still stood in the pending list. That sign-off run was stopped during DRC, so its
``electrical``, ``drc``, ``lvs`` and the checks after them gave no
verdict. Its timing reports, read by hand, give:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``release_1_0``
     - This run
   * - setup, slow corner, worst mode
     - -0.535 ns, -0.584 ns on ``scan_out[7]``
     - +0.240 ns
   * - hold, fast corner, worst mode
     - +0.158 ns
     - +0.158 ns
   * - slew over the cells' limit
     - 4 pins, up to 2.66 ns
     - 1 pin, ``place7371/A`` 2.618 ns against 2.507 ns
   * - capacitance over the limit
     - ``A_DOUT[12]`` of the cosine SRAM, 67.58 fF
     - the same pin, 66.37 fF against 64 fF

The buffer under an SRAM output over its capacitance limit and the largest
buffer on detoured nets were added for these two misses.

Second trial: the resistance-aware top
--------------------------------------

The top's stages from the global route on were run again, outside
``make`` and at 4 threads, with the scripts of commit ``fcd9c34``: the
resistance-aware global route, no slew repair on the global routes, and
the ECO with every rule above. Its global-route stage took 4 minutes and
read setup +0.026 ns at its end. Detailed routing read -0.331 ns after
extraction. The ECO:

.. code-block:: text

   round   setup WNS  setup TNS   hold WNS   slew    cap  fanout  added  resized  rerouted  markers   time
   1          -0.331     -0.331     -0.118     53      1       9    631       58      1316        0  1877s
   final       0.120      0.000      0.069      7      0       7

The second round stopped in detailed routing, with setup repair and again
without it, on a lane clock trunk net that the round had not changed:

.. code-block:: text

   Error: u_lane0_trunk_net10458 2 pin not visited #guides = 14
   Error: checkConnectivity break, net u_lane0_trunk_net10458
   [ERROR DRT-0206] checkConnectivity error.

The first round's result therefore stands as the ECO's result, which is
routed without violations. A trial that removed that net's wires and
routed it again finished the second round, with 55 routing violations
left, so that handling was not kept. The seven slew misses are against the
flow's 0.8 ns target. Seven outputs drive 9 or 10 pins against the limit
of 8.
