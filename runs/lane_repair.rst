Run lane_repair
===============

The lane of run ``release_1_0c`` passed sign-off with setup +0.047 ns, but
the flow's own timing of the routed lane (its extraction and the PDK's
Liberty) read -0.110 ns, and the flat check -0.105 ns on the same path. These
runs found the cause and fixed it in the lane's flow and RTL. Each ran the
lane alone at 8 threads, from the placement of run ``release_1_0c``
(``lane_repair_a``) or from synthesis (``lane_repair_b``), and the release
run ``release_1_0d`` then built both levels with every fix.

The failing path
----------------

The path starts at ``fit/_5906_``, which is bit 1 of ``select`` in
``comb_fit``, the index of the energy that the fit reads. It decodes the
index, selects one of the three datapaths' 32-bit energies, subtracts the
stored low neighbour in both directions and takes the positive difference
into ``remainder`` at the end of ``FETCH_HIGH``. The registers stand in
the southwest of the lane, the farthest ``remainder`` bit 370 um from
``select``. In run ``release_1_0c`` the path read:

.. code-block:: text

   2.493 ^ fit/_5906_/CLK (sg13g2_sdfrbpq_2)
   2.973 ^ fit/_5906_/Q (sg13g2_sdfrbpq_2)
   ...
   4.833 ^ fit/_3614_/Y (sg13g2_o21ai_1)
   5.001 ^ fit/rebuffer10903/X (sg13g2_buf_1)      29 buffers in series,
   ...                                             each driving 3 to 15 fF
   8.417 ^ fit/rebuffer10848/X (sg13g2_buf_8)
   8.942 ^ fit/_5743_/D (sg13g2_sdfrbpq_1)
  -0.110   slack (VIOLATED)

The 29 buffers were not repeaters of a long wire. All of them stand inside
35 x 35 um, as do the cells of every other chain. The routed lane held 18
chains of four or more ``rebuffer`` cells in series, 278 buffers, and none
spanned more than 50 um (green in the picture, with ``select`` in yellow and
``remainder`` in blue):

.. image:: lane_chains_release_1_0c.png

``repair_timing``'s buffer move made them. It takes the non-critical loads
of a critical net onto a new buffer, and on the next pass it did the same
again to the net that now drove that buffer, so each chain grew at its
head. The two chains of the fit unit (30 and 23 buffers) came from the
repair after the clock tree, the 16 in the datapaths from the repairs at
global route. In the tree stage, repair added 56 buffers while the worst
slack stayed where it was:

.. code-block:: text

   Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   | ...
      70* |       0 |      23 |        2 |      0 |     3 |    +0.0% |   -0.240 | ...
     129* |       0 |      27 |       56 |      0 |     5 |    +0.1% |   -0.240 | ...

Each chain delayed the side path on which it stood by 3 to 5 ns, and after
routing some of those side paths became the lane's worst. The datapath
register at -0.04 ns was one of them: ``sample[1]`` reached
``g_datapath[2].datapath/stage1_offset[1]`` through 38 buffers in series.

Two further causes showed once the chains were gone. The decoder of
``select`` takes 0.63 ns of the fit path before the multiplexer, and a
datapath register was reached by an ``sg13g2_o21ai_1`` over 92 fF with
1.39 ns of slew, which raised its setup time to 0.62 ns. That transition
was within the cells' 2.5 ns limit, so electrical repair left it, and
without the buffer move timing repair no longer buffered it.

Note that the fit path also loses about 0.45 ns to the clock. Its launch
register hangs on the ungated tree and its capture registers behind a clock
gate, the two branches part at the lane's clock port, and the 5% derates
apply to the whole of each. This was not changed.

Fixes
-----

* Setup repair after the tree and at global route leaves out the buffer
  move (``setup_repair_moves`` in the lane's back-end settings). Repeaters
  on long wires still come from the electrical repair.
* ``select`` is also held one-hot in ``comb_fit``, so that the multiplexer
  needs no decoder. The fit takes the same cycles as before (4,170 lane
  cycles a pixel in the ``workload`` run), and the testbench, coverage and
  mutants pass on the new RTL.
* The lane's flow constraints repair to a transition of 0.8 ns, as the
  top's do, and hold repair keeps 0.12 ns, against 0.08 ns before, because
  SRAM data inputs lost 0.04 ns of hold between global and detailed route.
* The lane's outline is set to its frozen size (1,545.60 x 812.70 um). It
  had been derived from the cell area, which the new flops moved by a site.

Results
-------

Setup is at the slow corner and hold at the fast corner. The global-route
and detailed-route columns are the flow's reports, which time the flow
constraints with ``scan_en`` free. The own-timing column is ``make
lane-timing`` in ``func`` and ``mbist``, which read alike.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Detailed route
     - Own timing, setup / hold
     - Sign-off, setup / hold
     - Flat, setup / hold
   * - ``release_1_0c``
     - -0.598 ns
     - -0.110 ns
     - -0.110 / +0.065 ns
     - +0.047 / +0.094 ns
     - -0.105 / +0.065 ns
   * - ``lane_repair_a``: no buffer move
     - -0.498 ns
     - -0.074 ns
     - -0.074 / +0.056 ns
     - not run
     - not run
   * - ``lane_repair_b``: and ``select`` one-hot
     - -0.346 ns
     - -0.186 ns (``scan_en`` to clock gates)
     - -0.038 / +0.039 ns
     - not run
     - not run
   * - ``release_1_0d``: and transition and hold margin
     - -0.180 ns
     - +0.167 ns
     - +0.213 / +0.090 ns
     - +0.382 / +0.127 ns
     - +0.213 / +0.096 ns

In ``lane_repair_a`` no chain of four or more buffers was left, and the
lane had 6,464 buffers against 7,550. Its worst path was the fit path
itself, now without buffers, at -0.074 ns. In ``lane_repair_b`` the fit
path had +0.05 ns or more, and the worst functional path was the datapath
register behind the weak gate (-0.038 ns). Its flow report's worst path,
from ``scan_en`` to the clock gates, is timed only with ``scan_en`` free and
belongs to no sign-off mode.

In run ``release_1_0d`` the lane held no chain of four or more buffers
(7,691 buffers, 42,080 cells). Its worst functional path is still the fit
path, now from the one-hot select into ``remainder``, with 0.213 ns to
spare on the flow's extraction:

.. code-block:: text

   2.200 ^ fit/_5991_/CLK (sg13g2_sdfrbpq_1)         select_hot[1]
   2.575 v fit/_5991_/Q (sg13g2_sdfrbpq_1)
   2.777 v fit/place8907/X (sg13g2_buf_8)
   3.001 v fit/place8904/X (sg13g2_buf_16)
   3.058 ^ fit/_2952_/Y (sg13g2_nand2_1)            energy multiplexer
   ...
   8.673 v fit/_5797_/D (sg13g2_sdfrbpq_1)           remainder[8]
   0.213   slack (MET)

The same registers, with ``select`` and ``select_hot`` in yellow and
``remainder`` in blue, and no chain left to mark:

.. image:: lane_chains_release_1_0d.png

Clock split
-----------

The lane of run ``release_1_0d`` failed one sign-off check. The tree
builder gave the root buffer of the gated tree ``g_datapath[1].datapath/_07769_``
(67 sinks) 16 loads, against the fanout limit of 8:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_g_datapath[1].datapath/_07769_/X 16 (at most 8)

The lane's tree stage now splits every clock net over the limit after the
tree, as the top's does. Run ``lane_split`` took the lane of run
``release_1_0d`` from its placement through the tree stage with that
change (``cts: 2 buffers split wide clock nets``) to the finish stage and a
whole sign-off run. The flat check of that lane, with the top of run
``release_1_0d`` and each level's sign-off parasitics, passed with setup
+0.329 ns and hold +0.098 ns, both the lane's own worst paths.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Detailed route
     - Own timing, setup / hold
     - Sign-off, setup / hold
     - Flat, setup / hold
   * - ``lane_split``
     - -0.168 ns
     - +0.329 ns
     - +0.329 / +0.098 ns
     - +0.512 / +0.129 ns
     - +0.329 / +0.098 ns

Its sign-off failed only ``rebuilt`` and ``record``, which compared it
with the views and figures of run ``release_1_0c``. With its own views
under ``views/fit_lane/`` and its figures in ``runs/signoff.csv``, the
release bars on the same build passed:

.. code-block:: text

   SIGNOFF PASS fit_lane: 31 passed; not applicable: frozen, levels, faults

Liberty revisions
-----------------

The gap of about 0.15 ns between sign-off and the own timing of the same
lane comes from the Liberty. The flow, the views and the own checks read
the PDK's standard-cell Liberty (revision 0.1.4), and sign-off reads the
flow platform's copy (revision 0.1.3). The delay tables are the same, but
revision 0.1.4 gives each input pin a capacitance range, whose upper bound
OpenSTA takes for late arrivals and lower bound for early ones. ``make
liberty-case`` shows it on a buffer that drives both inputs of a NAND:

.. code-block:: text

   liberty_case: pdk      revision 0.1.4, load of u_buf 4.80 to 6.24 fF, arrival at y 0.2368 ns max, 0.1929 ns min
   liberty_case: platform revision 0.1.3, load of u_buf 5.36 to 5.66 fF, arrival at y 0.2326 ns max, 0.1963 ns min

On the routed lane it put 39.0 fF on ``fit/_2924_/Y`` where sign-off read
37.0 fF (run ``lane_eco``). The design is closed against the PDK's revision,
which is the stricter one for setup and for hold.

Not checked
-----------

The runs ``lane_repair_a`` and ``lane_repair_b`` were not taken to
sign-off or flat timing. The lane of run ``lane_split`` has not been
through a release run with the top built on its views. The picture
marks cells only, not their wires.
