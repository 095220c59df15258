Top placement with the lane views
=================================

This run places ``karlo_tfm`` with the four lanes as hard blocks, read from
the abstract and the Liberty views of ``fit_lane``. The figures below come
from a run that is still being refined. The lane views were written from an
earlier build of ``fit_lane_place`` with the same floorplan and the same
lane size.

The outline follows from the measured lane. Two lane rows and the 200 um
spine set the height, and the die is twice as wide as tall. The 500 um
column was a minimum, and it takes the width that remains. Every lane and
macro sits at its planned site.

.. code-block:: text

   stages: lane 1545.60 x 812.70 um, die 3727.20 x 1863.54 um, column 580.32 um, spine 200.34 um
   macro_place: u_lane0 at (598.08, 1031.94) to (2143.68, 1844.64) R0
   macro_place: u_lane1 at (2163.84, 1031.94) to (3709.44, 1844.64) MY
   macro_place: u_lane2 at (598.08, 18.90) to (2143.68, 831.60) MX
   macro_place: u_lane3 at (2163.84, 18.90) to (3709.44, 831.60) R180
   pdn: five VDD taps on TopMetal2 from x 82.76 to 3642.64 um at y 1824.64 um
   flow: cells 7466 (5694 without buffers), buffers 1772, flops 1225, scan flops 1225, clock gates 82, macros 7
   flow: die 3727.20 x 1863.54 um, core 3691.68 x 1825.74 um, utilization 79.1%
   flow: slow corner setup WNS 0.280 ns, TNS 0.000 ns

.. image:: karlo_tfm_place.png
   :width: 100%

The picture shows the four lanes in a 2 x 2 array east of the column, the
spine between the lane rows with the cosine SRAM at its center, the two
turned SRAMs along the west edge of the column, the top's own cells in the
column and the spine, and the supply taps on the north edge. It was taken
from a placement shortly before the one quoted above, with the same
floorplan.

After detailed placement 8 endpoints failed setup, all on the BIST data
inputs of the previous-line SRAM. One resized cell fixed them:

.. code-block:: text

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -0.057 | -18.1 | -0.4 | 8 | u_result_collector.u_previous_memory.macro/A_BIST_DIN[63]
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - ``karlo_tfm_place``
   * - lane outline
     - 1,350 x 700 um
     - 1,545.60 x 812.70 um
   * - die
     - 3,270 x 1,635 um
     - 3,727.20 x 1,863.54 um
   * - column
     - 500 um
     - 580.32 um
   * - spine
     - 200 um
     - 200.34 um
   * - channel between lane columns
     - under 30 um
     - 20.16 um
   * - setup WNS (slow)
     - 0 ns or more
     - -0.057 ns before repair, +0.280 ns after

The floorplan check passes on the placed top: die aspect 2.000 (target 2.00
within 0.05), placed utilization 79.1% (at most 85%), every lane and SRAM
at its site and in an allowed orientation, both channels 20.16 um, no cell
within 15 um of a macro, five VDD and five VSS pins on TopMetal2, and all
1,225 flops on the scan chains.

Open items
----------

* The placed top reports 345 max slew violations. The worst are the mask
  inputs (``A_BM``, ``A_BIST_BM``) of the previous-line SRAM at 10.57 ns
  against 0.38 ns, and the cosine and window SRAMs show the same pattern.
  These nets must be buffered before the clock tree is built.
* A trial global route outside the flow finished with congestion, 10,440
  overflow in all (6,974 on Metal3 and 2,197 on Metal2). The trial script
  stopped at its timing report, so no routed WNS was recorded.
* Clock tree, hold, detailed routing, DRC and IR drop of the top have not
  been run.
