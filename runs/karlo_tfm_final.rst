Run karlo_tfm_final
===================

The top level was rebuilt from synthesis to GDS with the views of the
signed-off lane (run ``fit_lane_final``), a new power grid, a new clock
tree, timing repair on the global routes and the ECO stage. It follows run
``karlo_tfm_route``, whose misses set the changes below.

.. image:: karlo_tfm_final.png

The picture shows the metal layers of the final GDS with the four routed
lanes merged, made by ``make pictures``.

The final top has 12,487 cells (7,407 without buffers and diodes) and no
router violation. Its full sign-off run passes 29 checks, among them DRC,
LVS, IR drop, hold, clocks and every gate-level run, and fails on three
setup endpoints and on slew and capacitance at a few pins of the long nets
to the east lanes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``karlo_tfm_route``
     - ``karlo_tfm_final``
   * - lane clock pins, slow corner, clock-tree stage
     - 2.45 ns
     - 2.86 ns, 7 buffers in front of the lane gates
   * - top / lane registers, slow corner, clock-tree stage
     - 4.34 / 4.04 ns
     - 4.44 / 4.46 ns
   * - global route
     - overflow 0, no timing repair
     - overflow 0, setup +0.186 ns and hold +0.028 ns after repair, 393 s
   * - ECO stage
     - not run
     - 15 late registers pulled in, 537 new cells, full reroute with three
       antenna rounds, 0 router violations, 2,074 s
   * - sign-off setup / hold, slow / fast corner
     - -2.445 / -0.093 ns
     - -0.463 ns (3 endpoints) / +0.126 ns
   * - removal in shift
     - -0.447 ns
     - passes
   * - electrical
     - slew 8.89 ns, 1,773 fF, fanout 32
     - slew 4.02 ns on 13 pins, 992 fF on 2 pins
   * - clock slew, typical corner
     - 193.6 ps
     - 92.7 ps
   * - skew of the top's registers / clock latency, slow corner
     - not recorded
     - 0.746 ns / 4.51 ns (``clocks`` passes)
   * - static drop, VDD / VSS
     - 1.46% / 0.70%
     - 0.39% / 0.34%
   * - DRC
     - 25 TM2.bR, 32 tap pins off grid
     - clean

.. code-block:: text

   SIGNOFF FAIL karlo_tfm (not signed off): 29 passed; failed: slack, electrical
   fail setup/func/slow_1p08V_125C: -0.46259 ns (at least 0), _10225_/Q to u_lane1/cfg_spacing_max[11]; 3 of 3747 endpoints miss
   fail slew/func/slow_1p08V_125C: 13 pins over; worst place6959/A 4.022 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place6960/X 992.3 fF (at most 600)

Power grid
----------

The spine's TopMetal1 straps stood on their own 100 um pitch, met no lane
strap and stopped 3 to 15 um short of the lanes, so the south row was fed
only through the column and the channel. Every second lane strap of each
net now continues through the spine at the lane's own position and width
and overlaps the lanes' edge pins. On the old placement the VDD drop fell
from 1.46% to 0.29%. The TopMetal2 spacing errors were between the straps
and signal wires at 3.2 to 4.8 um, which the router allowed, and every
strap now carries a 3 um routing halo. The tap pins are rounded to the
5 nm grid.

Clock tree
----------

The lane trunks and the tree above the leaf nets route on Metal4 to
TopMetal2 with a buffer every millimetre, which put the lane clock pins
1 ns earlier. Restricted to TopMetal1 and TopMetal2, the tree's 900 short
nets overflowed them. The top's registers then lay about 0.8 ns after the
lanes', so the balance step now delays the four lane gates instead, which
also gives the gates' enables from the top's registers that time. Clock
nets that the tree builder left with up to 32 sinks are split into groups
of eight.

A random start state in the gate-level runs showed that a lane whose gate
stays closed through reset keeps its random state. Each lane gate is now
held open while its lane reset is held, by a flop of its own, and the gates
are held at the clock port through global placement so that this flop and
the enable logic are placed beside them.

Global route and ECO
--------------------

With the old derating, 15 rounds left 1,474 overflows around the cosine
SRAM in the spine, and with Metal2 at 0.5, Metal3 at 0.25 and Metal5 at 0.1
they left 17 and the full route none. Timing repair on the global routes
then passed. The flow also extracted with the platform's rules and 2 ohm
vias, which read the routed top 0.4 ns faster than sign-off. It now uses
the kit's rules and the LEF's 20 ohm vias.

The ECO stage extracts the routed database, pulls late registers up their
clock chain, repairs with margins, keeps a diode beside every lane pin and
routes again. Its first version routed the changed nets incrementally,
which left 540 new nets without wires and without a router marker, and
sign-off's ``routing``, ``lvs`` and ``parasitics`` failed on them. The
stage now routes the whole design afresh and counts nets without wires as
violations. On that route the configuration nets to the east lanes came out
longer than the ones the repair saw, and three endpoints miss setup by up
to 0.46 ns. A second ECO round was not run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan_shift``
     - passes, 12 chains of the flat design
   * - ``reset_x``
     - passes on both RTL levels and the lane's final netlist
   * - ``sram_enables``
     - passes on the RTL and on the final netlists, 11 runs, 11 SRAMs
   * - ``clock_gate_share``
     - passes, 99.30% flat (top alone 89.23%)
   * - ``workload_power``
     - passes, full 210.4 mW, partial 60.9 mW (29.0%), idle 8.23 mW (3.9%)
   * - ``pass_through``
     - passes, 0.182% on VDD and 0.192% on VSS against the 0.608% that the
       top's 0.39% leaves
   * - ``flat_timing``
     - fails, setup -0.651 ns at the slow corner (19 endpoints on the
       top's open configuration nets), hold -0.018 ns at the fast corner at
       four endpoints inside each lane
   * - ``clock_spread``
     - fails, insertion delay 5.492 ns against 5.1 ns and skew 1.210 ns
       against 0.8 ns at the slow corner, 0.543 ns at the fast corner

The lanes' registers arrive at 4.94 to 5.22 ns in the flat design and the
top's at 4.78 ns. The clock-tree stage had put both at 4.45 ns on its
estimates, after seven buffers in front of each lane gate, so the routed
lane trunks came out slower than estimated. The flat checks report 1,032
drivers of the top without parasitics, which were not examined.

Not checked
-----------

The lane database comes from ``fit_lane_final``, built with the scripts of
that run. The top's clock-tree, global-route and detailed-route stages were
kept with ``make -o`` while shared procedures moved into the back-end
script and the ECO settings were added, which changed no step of those
stages.
