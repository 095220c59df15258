Release run release_1_0
=======================

This run is ``make FLOW_THREADS=8 SIGNOFF_ARGS=--record signoff`` on a clean
clone with an empty build folder. It started at commit ``90c9b84`` at 17:37
UTC. Before the top's stages the clone was moved to ``d69eaaa``, whose ECO
stage runs a round again without setup repair if the round stops. After the
top's global route stopped, the clone was moved to ``263e2d3`` and ``make``
was run again in it, from the top's clock-tree stage on. Between those commits
only ``flow/scripts/eco.tcl``, the top's settings
(``flow/karlo_tfm/backend.tcl``), the floorplan description and a new figure
script changed, so every lane stage and the top's stages up to placement were
built once, from inputs equal in content at all three commits.

Changes since run karlo_tfm_closure
-----------------------------------

Parasitics. Sign-off reads the slow corner's SPEF with a capacitance unit
of 1.12 pF and the fast corner's with 0.88 pF, and extracts with the
technology LEF's 20 ohm a cut on Via1 to Via4. The flow had estimated and
extracted every corner at 1 pF with the platform's 2 ohm cuts. The lane's
slow view of the closure database gave its registers a mean clock arrival of
1.74 ns, and sign-off's SPEF of the same database 2.03 ns. Every stage, the
views and the ECO now use sign-off's values, and the view then gives
2.03 ns.

.. code-block:: text

   *C_UNIT 1.12 PF          (sign-off, slow_1p08V_125C.spef)
   views: mean register clock arrival of clk 1.739 ns   (before)
   views: mean register clock arrival of clk 2.028 ns   (after)

Lane clock gates. Flat timing of the closure run failed by 0.606 ns on
``lane_busy`` of ``u_lane3`` to its clock gate, which stood at the clock
port, was clocked 3.9 ns before the lane register that launches
``lane_busy``, and lay 3.7 mm from it. The gates now stand beside the lane
clock pins, at the end of their trunks.

Global route. The fresh global route after timing repair detoured nets that
repair had not seen. On a trial of the top, a reset net to the east lanes
ran 5 mm round the north lanes and reached 6.7 ns of slew. Repair now runs
once more on the fresh routes, with incremental routing of the nets it
changes (top WNS at global route -3.55 to -2.50 ns on that trial).

Top abstract. The top's TopMetal2 obstruction covered its ten supply taps.
The view writer now cuts each tap out of it, 1.64 um wider than the tap and
open to the north edge.

The top's global route then stopped. Setup repair on the fresh routes
failed to legalize wire buffers over the east lanes three times:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 5 instances:
   [ERROR DPL-0036] Detailed placement failed.
   Error: global_route.tcl, 79 DPL-0036

The top now leaves timing repair to the ECO on the routed database
(``grt_repair_timing`` is 0 at the top). The lane keeps repair on its
global routes.

Lane
----

The lane's flow read setup -0.110 ns after routing, on two endpoints, one
of them behind a chain of 20 ``rebuffer`` cells that setup repair left at
the clock-tree stage. Sign-off read the same database at +0.047 ns. A
trial of the top's ECO stage on this routed lane, made outside the run,
ended at +0.125 ns after one round. The lane has no ECO stage in this run.

.. code-block:: text

   flow: slow corner setup WNS -0.110 ns, TNS -0.145 ns, hold WNS 0.252 ns, TNS 0.000 ns
   figures: ... power_mw=52.524 period_ns=7.35 setup_slack_ns=0.047368 hold_slack_ns=0.094196 ...

Top
---

The clock-tree stage placed the lane pins at 1.70 to 1.79 ns and, with
one balance stage before the gates, at 1.84 ns on average. With the lane's
view giving 2.143 ns to its register mean, the lanes' registers were
estimated at 3.98 ns and the top's, after eight balance stages behind the
root buffer, at 3.92 ns.

.. code-block:: text

   cts: lane clock pins at 1.839 ns, lane insertion 2.143 ns, lane registers at 3.982 ns
   cts: 8 balance buffers after the root, 1 before the lane gates, top registers at 3.923 ns

Global routing ended without overflow at setup -2.917 ns, and detailed
routing at -0.653 ns. Every round of the ECO stopped in setup repair
inside the incremental router, ran again without setup repair, and
repaired slew, capacitance and hold only:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   eco: WARNING round 1 stopped with setup repair on
   eco: setup repair left out in this round
   eco: round   setup WNS  setup TNS   hold WNS   slew    cap  fanout  added  resized  rerouted  markers   time
   eco: 1          -0.653     -2.999     -0.072     42      1       1    642       25      1221        0  1097s
   eco: 2          -0.698     -3.119      0.139     20      1       1     19        5        46        0   184s
   eco: 3          -0.646     -2.885      0.145     16      1       0      1        0         2        0   197s
   eco: final      -0.647     -2.892      0.145     16      1       0

The flow's worst setup endpoints after the ECO are two spine registers
(``_09369_``, ``_09367_``, -0.65 ns), ``scan_out[7]`` (-0.61 ns), and
five more down to -0.05 ns.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fit_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL karlo_tfm (not signed off): 28 passed; failed: clocks; open: slack, electrical; not applicable: frozen, rebuilt, record
   fail setup/func/slow_1p08V_125C: -0.53479 ns (at least 0), u_lane2/res_valid to _09369_/D; 5 of 3746 endpoints miss, by 1.585 ns in all
   fail output_setup/func/slow_1p08V_125C: -0.58385 ns (at least 0), u_lane3/scan_out[1] to scan_out[7]; 1 of 112 endpoints miss
   fail slew/func/slow_1p08V_125C: 4 pins over; worst wire11460/A 2.66 ns (at most 2.507), wire11514/A 2.62 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_cosine_server.u_cosine_memory.macro/A_DOUT[12] 67.58 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 227.17 ps (at most 150), _10467_/CLK; 5 of 1226 pins over

The record column is empty because the run wrote ``runs/signoff.csv``
with ``--record``. The lane's first sign-off on this database, made
outside the run with ``--out build/signoff-preview/fit_lane``, had failed
only ``record``, on a cell area 2.1% above the earlier record.

The pending list of the run still held the rows of ``karlo_tfm_closure``,
so sign-off marked ``slack`` and ``electrical`` open under those rows, and
``clocks`` had none. The list now states this run's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``karlo_tfm_closure``
     - this run
   * - lane setup / hold, sign-off
     - +0.087 / +0.034 ns
     - +0.047 / +0.094 ns
   * - lane power, sign-off
     - 51.6 mW
     - 52.5 mW
   * - top setup / hold, sign-off
     - -0.064 ns (1 endpoint) / +0.150 ns
     - -0.535 ns (5 endpoints), -0.584 ns at ``scan_out[7]`` / +0.158 ns
   * - top slew and capacitance misses
     - 65.1 fF on one SRAM output
     - 4 slew pins, 67.6 fF on one SRAM output
   * - top clock slew at register pins
     - passes
     - 227 ps on 5 pins at the typical corner
   * - top power / IR drop, sign-off
     - 216.1 mW / 0.45%
     - 219.9 mW / 0.415%
   * - top cells / cell area
     - 12,455 / 209,712 um2
     - 13,154 / 220,281 um2
   * - top clock arrival at its registers, slow
     - 3.50 ns (flat)
     - 3.72 ns (sign-off)

Hand-off
--------

``make handoff`` wrote both levels' views under ``build/LEVEL/handoff/``
and the manifest of 28 files with their checksums. The abstract summary of
the top states five taps a rail on TopMetal2 at the north edge, all open:

.. code-block:: text

   pin     use     layer        straps  width um   taps  edge     open
   VDD     power   TopMetal2         0         -      5  north       5
   VSS     ground  TopMetal2         0         -      5  north       5

Own checks
----------

The own checks run after the top's sign-off. These had ended when this
record was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, flat final netlists
     - passes, 12 chains, 18,902 flops (chains of 2,210, 2,209, 380, 380,
       379 and 87 flops)
   * - four-state reset, RTL and final netlists
     - passes
   * - memory BIST, final netlists
     - passes, 11 of 11 SRAMs in the top with the lane netlists
   * - pass-through drop in the lane straps
     - passes
   * - flat timing
     - fails, setup -0.599 ns at the slow corner on 19 endpoints. Hold
       passes in every mode at +0.065 ns.
   * - clock spread
     - fails, skew 0.989 ns at the slow corner against 0.8 ns. Insertion
       delay passes at 4.560 ns. Skew at the fast corner is 0.505 ns.

.. code-block:: text

   top        1139 registers, mean 3.946, spread 0.464
   u_lane0    4419 registers, mean 4.149, spread 0.412
   u_lane1    4419 registers, mean 4.067, spread 0.412
   u_lane2    4419 registers, mean 4.200, spread 0.412
   u_lane3    4419 registers, mean 4.354, spread 0.412

The lanes' registers came out 0.29 ns apart once routed, and the
previous-line SRAM 0.61 ns before the register mean. Workload power, SRAM
enables, clock gates and the IR budget had not ended.

Not checked
-----------

``make pictures`` runs after the own checks, so the layout picture of this
run is not committed. The hand-off views were not committed for sign-off's
``rebuilt`` check, and ``signoff run --release`` was not run.
