Run grade_clock
===============

The plan asks for a lane tree in which each unit's registers share their
branch down to the unit's clock gates, with the lane's mean register
arrival below release 1.0's 1.98 ns at the slow corner. These runs built
the tree stage seven ways on one placement, the placed lane of run
``grade_lane_b`` (release 1.1 RTL with the fit unit's energy register, at
6.66 ns), each at 4 threads from the same ``6_place.odb``. Every figure is
the tree stage's own, on placement estimates, at the slow corner.

The release tree
----------------

The release settings (run ``grade_lane_b``) left the registers between
1.736 and 2.187 ns before the subtree passes and 1.907 to 2.187 ns after
them, with a mean of 2.090 ns. The clock path of a fit register showed
where the time goes:

.. code-block:: text

   0.265 ^ clkbuf_0_clk/X (sg13g2_buf_16)
   0.625 ^ delaybuf_70_clk/X (sg13g2_buf_16)      four delay buffers
   0.928 ^ delaybuf_73_clk/X (sg13g2_buf_16)
   1.208 ^ delaybuf_69_clk/X (sg13g2_buf_16)
   1.373 ^ clkbuf_leaf_18_clk/X (sg13g2_buf_16)
   1.594 ^ delaybuf_62_clk/X (sg13g2_buf_16)
   2.083 ^ fit/_5753_/GCLK (sg13g2_slgcp_1)
   2.356 ^ fit/_5991_/CLK (sg13g2_sdfrbpq_2)

The tree builder repeats the trunk every 100 um
(``cts_buffer_distance``), and the branches near the clock pin get delay
buffers to match the sinks in the far corners, 1.6 mm of trunk away. A
sg13g2_buf_16 drives a few hundred micrometres of clock wire well within
the slew target, so fewer repeaters bring every register earlier.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant
     - Tree
     - Registers before / after the subtree passes
     - Mean arrival
     - Setup WNS / TNS
     - Fit divide path, reconvergence credit
   * - release (``grade_lane_b``)
     - trunk repeated every 100 um
     - 1.736 to 2.187 / 1.907 to 2.187 ns
     - 2.090 ns
     - -0.247 / -2.254 ns
     - 0.075 ns (at global route)
   * - d1
     - every 300 um
     - 1.304 to 1.919 / 1.552 to 1.919 ns
     - 1.817 ns
     - -0.166 / -1.621 ns
     - 0.10 ns
   * - d8
     - every 500 um
     - 1.430 to 1.809 / 1.495 to 1.835 ns
     - 1.753 ns
     - -0.176 / -1.250 ns
     - 0.11 ns
   * - d2
     - every 100 um, each unit's clock gates moved into one block first
     - as release
     - 2.090 ns
     - -0.247 / -2.254 ns
     - as release
   * - d3
     - every 100 um, one buffer for each unit's gates, no local trees
     - 1.700 to 4.901 / 2.523 to 4.900 ns
     - 2.822 ns
     - -2.924 / -1448.282 ns
     - not measured
   * - d5
     - every 300 um, one buffer for each unit's gates, local trees below
       the root, every unit buffer and every gate
     - 0.555 to 2.083 / 1.713 to 2.095 ns
     - 2.017 ns
     - -0.142 / -0.499 ns
     - 0.10 ns
   * - d6
     - as d5, with the unit's ungated registers on its buffer too
     - 0.390 to 2.002 / 1.709 to 2.013 ns
     - 1.978 ns
     - -0.205 / -1.305 ns
     - 0.09 ns
   * - d7
     - as d5, every 500 um
     - 0.555 to 2.189 / 1.812 to 2.268 ns
     - 2.150 ns
     - -0.143 / -0.991 ns
     - not measured

What the runs showed
--------------------

- Moving the clock gates changes nothing (d2). The tree builder places
  each clock gate at the root of its own subtree, so the gates of the fit
  unit ended 400 to 1,250 um apart in both runs, whatever their start.
- A buffer for each unit's gates (d3) leaves its net without a tree of its
  own unless the net is named to the tree builder, and its gates then
  clock some registers 4.9 ns late. Named (d5 to d7), the unit branches
  work, but the root then drives the unit buffers beside registers of the
  lane's own logic, which arrive 1.5 ns earlier, and the subtree passes
  add 370 to 430 delay cells to catch them up. The mean ends at 1.98 to
  2.15 ns.
- The unit branches did not raise the reconvergence credit of the fit
  unit's divide path (0.09 to 0.10 ns against 0.10 to 0.11 ns without
  them). Its launch and capture registers sit below different gates in
  the unit, and the gates' own subtrees, which the branches do not share,
  hold most of the latency. The credit is small because the gated
  subtrees are deep, not because the unit's gates part near the root.
- The trunk spacing alone brings the mean down by 0.27 to 0.34 ns. At
  500 um the raw tree is the tightest (0.38 ns between first and last
  register) and needs the fewest delay cells (67).

The grade takes d8, ``cts_buffer_distance`` 500 in the lane's back-end
settings of the grade (``grade/fit_lane_backend.tcl``), for a mean of
1.753 ns. The unit branches are not used, so the requirement that each
unit's registers share their branch down to the unit's clock gates is not
met by the tree as built. It is listed under Open items in the README with
these figures. The unit-branch code that the variants d3 to d7 ran in
``flow/scripts/cts.tcl`` was removed again with them.
