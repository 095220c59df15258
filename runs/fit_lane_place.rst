Lane placement
==============

``make fit_lane-place`` takes the lane from synthesis to detailed placement
in 2 min 54 s on 4 threads. The core area is the cell and SRAM area at 54%
utilization, in the planned lane's proportions, which gives a die of
1,545.60 x 812.70 um. Every one of the 4,419 flops is a scan flop, in two
chains of 2,210 and 2,209, and 97.8% of them sit behind the 82 inferred clock
gates.

.. code-block:: text

   flow: cells 37460 (33666 without buffers), buffers 3794, flops 4419, scan flops 4419, clock gates 82, macros 2
   flow: cell area 581691 um2 (552503 without buffers), macro area 98977 um2
   flow: die 1545.60 x 812.70 um, core 1525.44 x 790.02 um, utilization 56.5%
   flow: slow corner setup WNS 0.022 ns, TNS 0.000 ns

.. image:: fit_lane_place.png
   :width: 100%

The picture shows the two gate-buffer SRAMs side by side at the middle of
the north edge, the standard cells spread over the rest of the core, the
vertical TopMetal1 straps across the full height, and the ports grouped at
the center of the south edge.

Setup repair
------------

After detailed placement the slow corner failed setup by 0.431 ns. The
violating endpoints were the scan enable (``SCE``) pins of the clock gates,
which hang on a weak buffer tree from ``scan_en``. A ``repair_timing -setup``
step was added after detailed placement. In the run that introduced it,
the step inserted 3 buffers and resized 2 cells:

.. code-block:: text

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -0.431 | -2.0 | -16.0 | 106 | g_datapath\[0\].datapath/_16244_/SCE
   [INFO RSZ-0040] Inserted 3 buffers.
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT

The latest build of ``fit_lane_place`` with the same settings started the
repair at -1.159 ns, again on a clock gate's ``SCE``, and ended at +0.022 ns
after inserting 1 buffer, removing 1, resizing 4 cells and swapping the pins
of one. The worst path is now the bin-power squaring in datapath 1
(``g_datapath[1].datapath``), at +0.02 ns.

Power grid
----------

The lane's TopMetal1 straps are 12 um wide, one of each net every 90 um
(the first placement used 100 um). A static IR estimate at the slow corner,
at about 94 mW with default activity, found a VSS drop of 1.97%. The worst
point lay 82 um from the last VSS strap, at the core edge, where the pitch
left no strap. An edge strap of each net was added, VSS at the core edge and
VDD 16 um inside it.

.. code-block:: text

   pdn: TopMetal1 straps 12.0 um wide every 90.0 um, VDD from 52.80 um, VSS from 97.80 um
   pdn: VSS edge straps 0.00 um inside the core, 81.72 um from the next
   pdn: VDD edge straps 16.00 um inside the core, 36.72 um from the next

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Limit
   * - setup WNS (slow)
     - -0.431 ns
     - +0.022 ns
     - 0 ns
   * - setup TNS (slow)
     - -15.96 ns
     - 0 ns
     - 0 ns
   * - IR drop, VDD
     - 0.72%
     - 0.51%
     - 0.6%
   * - IR drop, VSS
     - 1.97%
     - 0.61%
     - 0.6%

The floorplan check passes on the placed lane: utilization without buffers
54.1% (target 54% within 2), placed utilization 56.5% (at most 75%), the
SRAMs on the north edge in R0, every pin group placed about the center of
the south edge, and 19 VDD and 18 VSS full-height straps symmetric about the
vertical center line.

Tie cells
---------

Now that the placement stage gives every tied pin its own tie cell, the lane
places 37,675 cells, or 33,881 without buffers, of which 215 are the added tie
cells. Setup at the slow corner is unchanged at WNS +0.022 ns and TNS 0 (clean
checkout of the commit that added the change, run by ``.ci/run``).

Open items
----------

* The VSS drop is 0.61%, still 0.01% over the lane's share. It is an
  estimate with default activity, not the workload's power.
* The placed lane reports one max slew violation, on ``A_WEN`` of
  ``buffer.g_ram[0].ram`` (0.60 ns against 0.60 ns).
* A trial global route outside the flow had no overflow and a WNS of
  -0.62 ns, so setup must be repaired again after routing.
* Clock tree, hold, detailed routing and DRC have not been run.
