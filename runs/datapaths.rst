Sizing of DATAPATHS
===================

The first estimate gave a ``goertzel_datapath`` 3,000 cells, a lane about
18,000 and the engine 85,000. Unit synthesis with Yosys gives almost three
times that for the datapath. The 18 x 32 loop multiplier is built from four
18 x 8 partial products, the adders are Kogge-Stone, and the datapath holds
1,052 flops (16 state words of 32 bits, the pipeline and the coefficient
store).

.. list-table:: Unit synthesis (Yosys)
   :header-rows: 1

   * - Module
     - Cells
     - Note
   * - ``goertzel_datapath``
     - 8,615
     - 1,052 flops, 1,572 cells in ``bin_power``
   * - ``comb_fit``
     - 3,216
     -
   * - ``tracker``
     - 3,945
     -
   * - ``thickness_divider``
     - 359
     -

Each datapath adds about 8,600 cells to the lane, so no value of
``DATAPATHS`` meets the estimate. Three is the nearest, and it was chosen. A
lane then evaluates 24 bins and still meets the throughput limit of
4,206 lane cycles a pixel, as the ``bench`` run measures.

.. list-table:: Lane with four and three datapaths
   :header-rows: 1

   * - Figure
     - ``DATAPATHS`` = 4
     - ``DATAPATHS`` = 3
     - Run
   * - synthesized cells
     - 42,921
     - 35,499
     - ``fit_lane`` synthesis
   * - flops
     - 5,439
     - 4,419
     - ``fit_lane`` synthesis, ``fit_lane_place``
   * - placed cells without buffers
     - not run
     - 33,666
     - ``fit_lane_place``
   * - placed cells with buffers
     - not run
     - 37,460 (3,794 buffers)
     - ``fit_lane_place``
   * - bins a lane
     - 32
     - 24
     -
   * - lane cycles a pixel (limit 4,206)
     - 4,179
     - 4,170
     - ``bench``

With five datapaths the lane would reach about 51,500 cells. The floorplan
stage removes the 1,831 buffers that synthesis left in the netlist, so
33,668 instances remain, which are the 33,666 cells and the two SRAMs.

For the whole engine, four lanes and the top's 5,694 cells give 140,358 placed
cells without buffers, and 157,306 with the buffers of ``fit_lane_place`` and
``karlo_tfm_place`` (4 x 37,460 + 7,466). That is 1.65 times the estimated
85,000, and the lane and the die are larger than planned for the same reason
(see the floorplan and clocking description).

Not checked
-----------

The datapath was not restructured (for example with a smaller multiplier or
ripple adders) to bring the count down, and no timing was run on the unit
syntheses.
