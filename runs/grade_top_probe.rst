Run grade_top_probe
===================

This run placed the release 1.1 top at 6.66 ns to find the top's paths
that fail by their logic depth, before the grade's lane existed. It ran
the top's stages from synthesis to global route at 4 threads on the
release 1.0 lane views and GDS (the lane views of run ``release_1_1c``),
whose outline and pins the grade keeps. The lane's timing arcs are those
of release 1.0, so the paths into and out of the lanes are only
indicative. The top's RTL was release 1.1's, without ``grade/top.patch``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (slow)
     - Hold WNS (slow / fast)
   * - placement
     - -0.005 / -0.005 ns
     - not timed
   * - clock tree
     - -0.364 / -90.012 ns
     - +0.113 / +0.028 ns
   * - global route, no overflow
     - -0.553 / -3.649 ns
     - +0.146 / -0.015 ns

At the tree stage the misses are the flow's own: the lanes' ``rst_n``
inputs under their one-period bound, and ``scan_en`` into scan flops,
which the flow constraints time in the functional clock because they
leave ``scan_en`` free (sign-off holds it at 0 outside shift). At global
route one family fails by its logic:

.. code-block:: text

   -0.553  u_window_unit.coefficient_x -> u_window_unit.product_high   8 endpoints
   -0.239  u_core_registers.window_rdata -> u_window_unit.product_low  3 endpoints
   -0.206  u_window_unit.coefficient_x -> u_window_unit.product_low    2 endpoints

The worst path holds 6.4 ns of XOR and carry logic between two registers,
launched at 3.67 ns and captured at 3.15 ns of clock latency:

.. code-block:: text

    3.674 ^ _10211_/CLK (sg13g2_sdfrbpq_1)      coefficient_x
    4.217 ^ _10211_/Q
    6.067 ^ _05425_/X (sg13g2_xor2_1)
    8.018 ^ _05755_/X (sg13g2_xor2_1)
   10.108 v _10262_/D (sg13g2_sdfrbpq_1)        product_high
   -0.553   slack (VIOLATED)

``grade/top.patch`` answers these lines. The window unit recodes the
sample into radix-4 Booth digits in the stage before the multiply, the
multiply stage selects and reduces nine partial-product rows in
carry-save form, and the next stage adds the sum and carry, so the
windowed sample leaves in the same cycle as before and the dealer, the
lane bus and the lane gate enables see no change (design review G2). On
unplaced netlists the multiply stage falls from 4.18 to 2.73 ns. The
patched top went through the same stages in a second run
(``grade_top_probe_b``), again on the release 1.0 lane views:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1 top
     - With ``grade/top.patch``
   * - placement
     - -0.005 / -0.005 ns
     - -0.006 / -0.038 ns
   * - clock tree
     - -0.364 / -90.012 ns
     - -0.251 / -0.822 ns
   * - global route
     - -0.553 / -3.649 ns
     - +0.041 / 0 ns, hold +0.050 ns slow, +0.003 ns fast

No window unit path is left within 0.1 ns of failing at global route. The
closest are the flow's ``rst_n`` paths into the multiply's new sum and
carry registers (+0.050 ns), which sign-off does not time, since it holds
``test_mode`` at 0 and the reset reaches them through the synchronizer.
The patched top on the grade's own lane is the grade's build proper.
