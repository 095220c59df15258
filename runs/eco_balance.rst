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

Neither route overflowed. The long spine nets climb to TopMetal1 and
TopMetal2 in the spine and the column instead of going round a lane row.
Every global route of the top, the ECO's incremental ones included, is now
resistance-aware; the lane keeps the plain global route, with which it
passes sign-off.

Sign-off of this run's result
-----------------------------

Sign-off of the top on this run's database (``make karlo_tfm-finish``,
then ``signoff run``) passed ``slack`` and ``clocks``, which the release
run had failed; both failed only because their rows still stood in the
pending list.
