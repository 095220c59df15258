Top placement with the lane views
=================================

This run places ``karlo_tfm`` with the four lanes as hard blocks, read from
the abstract and the Liberty views that ``make lane-views`` wrote from the
routed lane. It is the third placement of the top. The first used an
estimated lane of 1,350 x 700 um, and the second the placed lane's views on a
200 um spine.

The outline follows from the measured lane. Two lane rows and the spine set
the height, and the die is twice as wide as tall. The 500 um column was a
minimum, and it takes the width that remains. Every lane and macro sits at
its planned site.

.. code-block:: text

   stages: lane 1545.60 x 812.70 um, die 3810.24 x 1905.12 um, column 663.36 um, spine 241.92 um
   macro_place: u_lane0 at (681.12, 1073.52) to (2226.72, 1886.22) R0
   macro_place: u_lane1 at (2246.88, 1073.52) to (3792.48, 1886.22) MY
   macro_place: u_lane2 at (681.12, 18.90) to (2226.72, 831.60) MX
   macro_place: u_lane3 at (2246.88, 18.90) to (3792.48, 831.60) R180
   macro_place: u_cosine_server.u_cosine_memory.macro at (2028.48, 892.08) to (2445.12, 1010.86) R0
   macro_place: u_result_collector.u_previous_memory.macro at (17.76, 1099.98) to (136.54, 1884.46) R90
   macro_place: u_window_unit.u_window_memory.macro at (17.76, 740.88) to (136.54, 977.68) R90
   pdn: five VDD taps on TopMetal2 from x 82.76 to 3766.40 um at y 1866.22 um
   pdn: five VSS taps on TopMetal2 from x 32.76 to 3782.40 um at y 1846.22 um
   flow: cells 8005 (6070 without buffers), buffers 1935, flops 1225, scan flops 1225, clock gates 82, macros 7
   flow: die 3810.24 x 1905.12 um, core 3774.72 x 1867.32 um, utilization 75.7%
   flow: slow corner setup WNS 0.038 ns, TNS 0.000 ns

The spine was first 200 um tall. A trial global route of that placement
overflowed around the cosine SRAM and at the mouth of the lane channel (978
in all, WNS -5.36 ns at global route). The floorplan's fallback spine of
240 um cleared it. The trial global route of this placement has no overflow,
WNS -0.23 ns and TNS -1.86 ns, and the wirelength fell from 2.29 m to 1.82 m.

.. list-table::
   :header-rows: 1

   * - Placement
     - Lane
     - Spine
     - Die
     - WNS placed
     - Trial global route
   * - 1
     - estimate, 1,350 x 700 um
     - 200 um
     - 3,281.28 x 1,640.52 um
     - +0.444 ns
     - not run
   * - 2
     - placed lane views
     - 200 um
     - 3,727.20 x 1,863.54 um
     - +0.280 ns
     - overflow 978, WNS -5.36 ns
   * - 3
     - routed lane views
     - 240 um
     - 3,810.24 x 1,905.12 um
     - +0.011 ns
     - overflow 0, WNS -0.23 ns

The worst setup path is the memory BIST write data into the previous-line
SRAM (``A_BIST_DIN[63:56]``), which runs about 1.5 mm through nine buffers
from the BIST engine in the spine. Registering that data next to the SRAM
would remove it.

.. image:: karlo_tfm_place.png
   :width: 100%

The picture shows the four lanes in a 2 x 2 array east of the column, the
spine between the lane rows with the cosine SRAM at its center, the two
turned SRAMs along the west edge of the column, the top's own cells in the
column and the spine, and the supply taps on the north edge. It is taken
from this placement.

The floorplan check passes on the placed top: die aspect 2.000 (target 2.00
within 0.05), placed utilization 75.7% (at most 85%), every lane and SRAM
at its site and in an allowed orientation, both channels 20.16 um, no cell
within 15 um of a macro, five VDD and five VSS pins on TopMetal2, and all
1,225 flops on the scan chains.

Tie cells and constraints
-------------------------

The third placement reported 345 max slew violations. One tie cell drove
every mask input (``A_BM``, ``A_BIST_BM``) of an SRAM, and the worst pin of
the previous-line SRAM saw 17.55 ns against a 0.38 ns limit. The placement
stage now gives every tied pin its own tie cell (``repair_tie_fanout``), which
adds 376 tie cells and leaves no slew, capacitance or fanout violation.

The flow's constraints left ``test_mode`` and ``scan_en`` without an input
delay, so the top's flow only warned about two unconstrained inputs. Both
now have a delay, and the top stops on any gap as the lane does. A first try
gave ``test_mode`` the 2 ns scan budget, which made a test-only path into
``u_lane1`` the worst at -0.254 ns. ``test_mode`` is static in every mode, so
it is now timed only to the clock edge, and the placement closes at
+0.038 ns.

.. list-table::
   :header-rows: 1

   * - Placement
     - Slew violations
     - Setup WNS (slow)
   * - 3, one tie cell a net
     - 345
     - +0.011 ns
   * - 4, a tie cell a pin, test_mode at 2 ns
     - 0
     - -0.254 ns
   * - 4, a tie cell a pin, test_mode at the edge
     - 0
     - +0.038 ns

Open items
----------

* The global-route figures come from a trial run outside the flow.
* Clock tree, hold, detailed routing, DRC and IR drop of the top have not
  been run.
