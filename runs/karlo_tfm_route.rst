Run karlo_tfm_route
===================

The top level was taken from placement to GDS with the views of the signed-off
lane (run ``fit_lane_final``). It took six attempts at the clock tree and
global route, and each failure below changed a script before the next.

.. image:: karlo_tfm_route.png

The picture shows the metal layers of the final GDS with the four routed
lanes merged, made by ``make pictures``.

The routed top has 10,924 cells (7,438 without buffers), no router
violation and no unrouted net. Its full sign-off run fails, with 22 checks
passing, LVS among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock tree stage, slow corner
     - setup WNS 0.000 ns after repair, hold WNS +0.110 ns
   * - lane clock pins / lane registers / top registers, slow corner
     - 2.45 / 4.04 / 4.34 ns at the clock tree stage
   * - global route
     - overflow 0, 13 min 44 s, 2.35 m of wire, setup WNS -5.004 ns
   * - detailed route
     - 0 violations after one antenna round, 8 min 27 s
   * - flow timing after extraction, slow / fast
     - setup -1.688 / +2.438 ns, hold -0.053 / -0.095 ns
   * - sign-off setup / hold slack
     - -2.445 ns setup, -0.093 ns hold in func, -0.447 ns removal in shift
   * - sign-off power of the top with the lanes' views
     - 129.66 mW
   * - static drop, VDD
     - 1.46% against 1.0%

.. code-block:: text

   SIGNOFF FAIL karlo_tfm (not signed off): 22 passed; failed: gatesim, structure, crossings, ir, drc, slack, clocks, electrical, levels
   fail setup/func/slow_1p08V_125C: -2.4447 ns (at least 0), _09575_/Q to _09644_/D; 29 of 3744 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.09332 ns (at least 0), _09636_/Q to u_result_collector.u_previous_memory.macro/A_DIN[15]
   fail drop/VDD: 1.4634 % (at most 1), 17.6 mV at u_lane3 (3019.68, 425.25)
   fail rule/TM2.bR: 25 of 'Min. space of TopMetal2 lines if, at least one line is wider than 2.5 um ...'
   fail rule/topmetal2_pin_Offgrid: 32 of 'topmetal2_pin layer is Offgrid'

Clock tree
----------

The first tree, built by the stock settings from the clock port, buffered
the 4 mm trunks to the lanes every 100 um, which put the lane clock pins at
2.2 ns, and left each lane gate's enable driven by a ``sg13g2_nand3_1`` at
the end of a 4 mm wire. The gating check of ``lane_busy`` missed by 4.8 ns.

.. code-block:: text

   Startpoint: u_lane1 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_clock_reset.u_lane_gate1.latch_gate (rising clock gating-check end-point clocked by clk)
      1    0.410    5.519    4.555   10.773 v _08108_/Y (sg13g2_nand3_1)
                                     -5.720   slack (VIOLATED)

The gate's enable driver now moves with the gate next to the port, its
inputs are repaired as long wires, and the trunks are buffered every
300 um. The top's registers then spread from 2.25 to 4.72 ns at the slow
corner, because the tree builder balances the clock gates' input pins
against the ungated registers and each gated subtree adds its own depth.

.. code-block:: text

   registers by clock arrival, slow corner, 0.25 ns bins
   2.25: 174   2.5: 117   2.75: 211   3.0: 111   3.25: 47   3.5: 160   3.75: 32   4.0: 203   4.25: 65   4.5: 21

Three fixes were tried. The tree builder's ``-balance_levels`` left the
spread unchanged. Moving each leaf buffer up or down one cell at a time
converged slowly and took over ten minutes a round. Delaying whole subtrees
in front of their clock gate, or of the leaf buffer of ungated registers,
to the 95th percentile of all arrivals brought the spread on the placed
top to 3.19 to 3.75 ns with 551 cells. That is the step in the flow now.
Its first version also counted the lanes' clock pins as registers and
delayed the lane gates by 1.6 ns, after which the lanes are left out.

A trial global route then gave the last segment of a lane trunk, about a
millimetre from a wire buffer to the lane clock pin, 4.9 ns of slew, and the
lanes' inputs missed hold by 2 ns at the fast corner. Every clock wire is
now split at 300 um.

Global route
------------

Repair on the global routes legalizes the buffers it adds within 500 sites
and 100 rows. Wire buffers on routes that cross a lane have no row nearby,
and legalization failed on 54, then 10 and then 2 of them. The top now
legalizes within 1,600 by 900 um when repair stops there. Timing repair on
the global routes then stopped on congestion in its own incremental routes
(``GRT-0232``) with the lanes' reset 2.4 ns short, so the top goes to
detailed routing without it.

Sign-off misses and their causes
--------------------------------

* ``structure`` and ``crossings``: the configuration did not allow the
  unread ``apb_paddr[1:0]`` and listed no crossing between ``pclk`` and
  ``clk``. Both were added after the run, and a partial run on the same
  database passes them.
* ``levels``: the lane's RTL changed after the run (below). The lane's own
  sign-off then passed again on the new RTL, and the partial run passes
  ``levels``.
* ``gatesim``: all 11 runs pass on the final netlist, memory BIST
  included. On the synthesized netlist the runs from random starts 1 and 2
  stop at the first clock edge (4 ns) on an immediate assertion of
  ``goertzel_datapath``, which the top simulates as RTL, before the
  registered lane reset has reached the lane. The checks were made to start
  after the first gate, which changed no netlist and did not help.
* ``slack`` and ``electrical``: the top went to detailed routing without
  timing repair on the global routes. The worst setup paths run from the
  column to the east lanes' configuration and cosine inputs, and the worst
  hold misses are at the previous-line SRAM's data inputs. Long nets to the
  lanes, repaired on global-route estimates only, carry up to 1.8 pF, and
  the antenna diodes at their ends see up to 8.9 ns of slew. An ECO stage on
  the routed database has not been written.
* ``clocks``: 32 register clock pins see 194 ps of slew at the typical
  corner against 150 ps, behind the subtree delay cells.
* ``ir``: with only the five north taps as sources, VDD drops 1.46% at the
  south-east lane. The pass-through estimate adds 0.18% on VDD and 0.19% on
  VSS in the north lanes' straps.
* ``drc``: 25 spacing errors between wide TopMetal2 lines in the spine and
  32 tap pins off the 5 nm grid. Both come from the top's grid and tap
  scripts.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan_shift``
     - passes, 12 chains of the flat design, 18,901 scan flops
   * - ``reset_x``
     - passes on both RTL levels and the lane's final netlist
   * - ``sram_enables``
     - passes on the RTL and on the final netlists, 11 runs, 11 SRAMs
   * - ``clock_gate_share``
     - passes, 99.31% flat (top alone 89.31%)
   * - ``workload_power``
     - passes, full 209.9 mW, partial 60.4 mW (28.8%), idle 7.66 mW (3.6%)
   * - ``clock_spread``
     - fails, skew 1.348 ns slow and 0.592 ns fast, insertion delay 4.993 ns
   * - ``flat_timing``
     - fails, setup -3.315 ns slow, hold -0.137 ns fast (func and mbist)
   * - ``pass_through``
     - fails, 0.18% on VDD with the top's own drop already over its 1.0%

The flat checks report 1,007 drivers of the top without parasitics, which
were not examined. The power figures are from the flat netlists at the
typical corner with the flow's nominal extraction, each over the window of
its workload.

Stage records
-------------

The top's clock tree was built before the last global-route setting
changed and was kept with ``make -o``, because that setting does not enter
the clock-tree stage. The lane database comes from ``fit_lane_final``.

The routing-resource table of the global router showed the same TopMetal1
and TopMetal2 capacity with and without the region adjustments over the
lanes, so whether they take effect has not been shown. Legalization passed
once repair was allowed the wider distance.
