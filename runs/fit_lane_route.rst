Lane clock tree, routing and GDS
================================

The lane goes from the placed database to GDS in four stages of its own,
each run with ``make`` and 8 threads (``FLOW_THREADS=8``).

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Reads
     - Writes
   * - ``fit_lane-cts``
     - 7_cts
     - ``6_place.odb``
     - ``7_cts.odb``
   * - ``fit_lane-grt``
     - 8_grt
     - ``7_cts.odb``
     - ``8_grt.odb``
   * - ``fit_lane-route``
     - 9_route
     - ``8_grt.odb``
     - ``9_route.odb``, ``9_route.spef``
   * - ``fit_lane-finish``
     - 10_finish
     - ``9_route.odb``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``, ``6_final.gds``

The final files keep the names that the lane's sign-off configuration
reads. Settings are in ``flow/fit_lane/backend.tcl``, so a change there
redoes only these stages and leaves ``make fit_lane-place`` alone. Each stage
writes its report to ``build/fit_lane/reports`` and its log to
``build/fit_lane/logs``.

Clock tree
----------

The tree is built from ``clk`` at the center of the south edge, with
``sg13g2_buf_16`` at the root and ``sg13g2_buf_4`` to ``sg13g2_buf_16`` in
the tree. Leaf clusters hold at most 8 sinks and the trunk is buffered every
100 um, because the Liberty fanout limit of 8 applies to clock nets too. The
clock reaches 98 registers, 82 clock gates and both SRAMs directly, and the
other 4,321 registers behind the gates.

After the tree, ``clock_tree_built`` is set and the SDC is read again, so the
port budgets count from the mean register arrival. Setup and then hold are
repaired at both corners, with a hold margin of 0.03 ns, and the cells are
legalized.

The tree builder balances each SRAM clock pin to the registers through a
chain of ``sg13g2_buf_16`` delay buffers, about 0.1 ns each, and left both
pins slightly late. The stage therefore moves each ``A_CLK`` up its chain
while it stays within 0.25 ns ahead of the register mean, and removes the
buffers left without loads. The floorplan and clocking description allows
this early SRAM clock, and it is checked in every report from 7_cts on:

.. code-block:: text

   cts: buffer.g_ram[0].ram/macro/A_CLK at -0.183 ns from the register mean
   cts: buffer.g_ram[1].ram/macro/A_CLK at -0.213 ns from the register mean
   cts: 2 SRAM delay buffers removed

.. list-table::
   :header-rows: 1

   * - SRAM clock pin (after 7_cts)
     - First run
     - Second run
     - Allowed
   * - ``g_ram[0]`` slow / fast
     - +0.010 / -0.002 ns
     - -0.179 / -0.086 ns
     - 0 to -0.4 ns
   * - ``g_ram[1]`` slow / fast
     - +0.066 / +0.023 ns
     - -0.209 / -0.098 ns
     - 0 to -0.4 ns
   * - clock slew at ``A_CLK``
     - 0.036 / 0.037 ns
     - 0.039 / 0.046 ns
     - about 0.1 ns

The slew stays well under 0.1 ns, which keeps the SRAM input hold
requirement at its low end.

Global and detailed routing
---------------------------

Global routing uses the layer adjustments 0.65 on Metal2, 0.5 on Metal3 and
0.15 on Metal4 to TopMetal1. It repairs slew and capacitance with a 10%
margin, and setup (0.05 ns margin) and hold on the routes. The lane is then
routed globally once more, because the incremental routes after each repair
skip the passes that remove overflow, and the first run ended with 9 gcells
over capacity after them. Antennas are repaired last.

Detailed routing runs from Metal2 to TopMetal1. Antennas that remain are
repaired and routed again, at most three times.

Results
-------

Timing below is the stage's own, with the platform's nominal extraction
rules after routing. Sign-off reads maximum and minimum RC.

The first run built the tree without the SRAM step, repaired setup at
global route without a margin and ended global route with incremental
routes. The second run has every fix of this record.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - cells after 7_cts (buffers)
     - 39,254 (5,387)
     - 39,232 (5,365)
   * - hold buffers at 7_cts and 8_grt
     - 320 and 108
     - 300 and 1
   * - 7_cts setup WNS slow / fast
     - +0.062 / +1.340 ns
     - +0.062 / +1.340 ns
   * - 7_cts hold WNS slow / fast
     - +0.076 / +0.017 ns
     - +0.076 / +0.017 ns
   * - global route overflow
     - 0 (9 gcells after the last incremental route)
     - 0
   * - 8_grt setup WNS slow (TNS)
     - -0.088 ns (-0.632 ns)
     - -0.108 ns (-0.445 ns)
   * - 8_grt hold WNS slow / fast
     - +0.061 / -0.016 ns
     - +0.126 / +0.002 ns
   * - 8_grt utilization
     - 62.2%
     - 62.1%
   * - router violations after 9_route
     - 0
     - 0
   * - antenna nets after 9_route
     - 6, 1, then 0 after two repair rounds
     - 3, then 0 after one repair round
   * - routed setup WNS slow / fast
     - +0.239 / +1.269 ns
     - +0.190 / +1.286 ns
   * - routed hold WNS slow / fast (TNS)
     - -0.030 / -0.050 ns (-0.068 ns)
     - +0.093 / -0.008 ns (-0.008 ns)

Stage times on 8 threads in the first run were 60 s for 7_cts, 10 min 16 s
for 8_grt, 40 min 28 s for 9_route (22 min to no violations, then two
antenna rounds and extraction) and 48 s for 10_finish. The second run took
110 s for 7_cts and 18 min 46 s for 8_grt on 4 threads, while sign-off ran
on the other 4, then 29 min 3 s for 9_route and 50 s for 10_finish on 8.
Its one remaining hold miss is a scan shift path into
``g_datapath[0].datapath/_16659_/SCD``, 8 ps short at the fast corner.

The hold misses of the first run were all at SRAM data inputs, from a
register clocked 0.14 ns before the SRAM:

.. code-block:: text

   fast corner: _2190_/Q -> buffer.g_ram[0].ram/place7379/X -> buffer.g_ram[0].ram/macro/A_DIN[28]
   clock network delay 0.822 ns at the register, 0.958 ns at A_CLK
   library hold time 0.264 ns, slack -0.050 ns

Clocking the SRAMs early removed them at global route, and the hold repair
there needed 1 buffer instead of 108.

A setup margin of 0.2 ns at the tree stage was also tried. ``repair_timing``
then strung 40 ``rebuffer`` cells of ``sg13g2_buf_1`` on a side path in
``g_datapath[1]`` and left 4 endpoints 1.0 ns short, so the margin was dropped
there and kept at global route only.

Sign-off
--------

The full sign-off run (``signoff run signoff/fit_lane.toml -j 4``) was made
on the final database and GDS of the first run and took 23 min 11 s. Its
verdict is ``SIGNOFF FAIL``.

.. list-table::
   :header-rows: 1

   * - Verdict
     - Checks
     - First failing items
   * - PASS
     - lock, design, size, placement, macros, grid, routing, antenna, drc,
       lvs, equiv, rtl, crossings, parasitics, corners, clocks, sdc,
       constrained, exceptions
     -
   * - FAIL
     - slack
     - hold at ``A_DIN[28]`` of ``g_ram[0]``, -0.054 ns at the fast corner
       and -0.006 ns at the typical one, in all three modes (3 of 9,064
       endpoints)
   * - FAIL
     - electrical
     - slew at the slow corner on ``A_WEN`` of ``g_ram[0]`` (0.656 ns) and
       ``A_DIN[4]`` (0.627 ns) against 0.595 ns, and 67.2 fF on
       ``A_DOUT[6]`` against 64 fF, in all three modes
   * - FAIL
     - structure
     - ``test_mode`` is an unread input, and ``scan_out[0]`` has drivers that
       can fight
   * - ERROR
     - bench, coverage, mutants, gatesim, power, ir
     - the testbench does not build, because the configuration has no
       ``[[macro]]`` entry for ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (and the
       other top SRAMs) that the top-level testbench instantiates
   * - ERROR
     - record
     - ``runs/signoff.csv`` has no row for ``fit_lane``
   * - N/A
     - frozen, rebuilt, levels, goals, faults
     - nothing is listed for them

The figures of that run were setup slack +0.157 ns and hold slack
-0.054 ns over all modes and corners, 1.699 m of wire and a die of
1.2561 mm2.

The second run carries the fixes for the first three. The SRAM clock is
early, which is what the hold misses needed. Slew and capacitance are
repaired with a 10% margin at global route, because the SRAM view allows
0.6 ns and sign-off holds it to 0.595 ns. The driver conflict on
``scan_out[0]`` is a tie cell that scan stitching left on a net that still
has the port's name. The finish stage removes every tie cell without a load
(seven in the first run, the others left by the rewired clock-gate
enables).

A partial run on the second run's database
(``--only slack,electrical,structure``, 90 s on 8 jobs) gives:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Items
   * - slack
     - PASS
     - setup slack +0.079 ns and hold slack +0.014 ns over all modes and
       corners
   * - structure
     - FAIL
     - ``test_mode`` is an unread input. The ``scan_out[0]`` conflict is
       gone.
   * - electrical
     - FAIL
     - slew at the slow corner on ``A_WEN`` of ``g_ram[0]`` (0.691 ns) and
       ``A_DIN[29]`` (0.641 ns) against 0.595 ns, in all three modes. The
       capacitance miss is gone.

The 10% slew margin at global route did not reach these two pins, so the
margin alone is not the fix.

Open items
----------

* The second run has been through slack, electrical and structure only.
  Its drc, lvs, routing and the other layout checks were not run.
* Slew on ``A_WEN`` and ``A_DIN[29]`` of ``g_ram[0]`` still fails. Its
  driver and route have not been examined.
* ``test_mode`` is read nowhere in the lane, so structure stays failed until
  the configuration allows it with a reason or the RTL reads it.
* The sign-off configuration needs ``[[macro]]`` entries for the top's
  SRAMs before the testbench builds, and ``runs/signoff.csv`` needs its
  ``fit_lane`` row.
* After extraction, 241 drivers have no parasitics. They are the clock
  tree's dummy loads and tie cells, whose outputs drive no wire.
* The lane abstract that the top reads has no antenna values for the lane's
  pins, so antennas on nets that cross the lane edge are not seen by the
  top's check.

Full sign-off on the final database
-----------------------------------

``signoff run signoff/fit_lane.toml -j 12 --record`` on the second run's
``6_final.odb`` and ``6_final.gds`` (about 25 minutes, most of it in DRC)
passed 26 checks, among them bench, gatesim, coverage, mutants, equiv, rtl,
structure, crossings, slack, clocks, routing, antenna, power, ir, drc and
lvs. It left ``electrical`` open on its pending row and failed ``design`` and
``record``.

.. code-block:: text

   OPEN  electrical   25 of 28 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst buffer.g_ram[0].ram/macro/A_WEN 0.691 ns (at most 0.5952)
   FAIL  design       13 of 14 items passed
           fail macros: 2 macros of the RTL are missing from "macros": RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row fit_lane:record: remove the row
   figures: synth_cells=35497 power_mw=29.918 setup_slack_ns=0.079239 hold_slack_ns=0.013572

The design file now lists the top's two other SRAMs, which the top-level
testbench simulates around the lane, and the record row is gone, since the
run wrote ``runs/signoff.csv``. Both were then checked with
``--only lock,design``. The lane's power in the workload is 29.9 mW, and the
static drop passes its 0.6% limit with the lane's TopMetal1 pins as the
sources. The database was made before the placement stage added a tie cell
for every tied pin, so a rebuild from the current scripts differs from it by
215 tie cells. The slew on the two SRAM inputs is still open.
