Closure run karlo_tfm_closure
=============================

This run rebuilt both levels with a new clock distribution, new lane margins
and an ECO stage that converges on the routed top. The lane passes sign-off.
The top fails it on one setup endpoint and one SRAM output load, with 29
checks passing.

Lane
----

The lane's clock tree left its gated and ungated subtrees 0.5 ns apart, so
the subtree step of the top now runs in the lane too. Its registers came out
at 1.92 to 2.18 ns at the clock-tree stage. The first routed lane of this
run failed sign-off on one setup endpoint and one SRAM output load:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.051115 ns (at least 0), _2417_/Q to g_datapath[0].datapath/_16416_/D
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst buffer.g_ram[0].ram/macro/A_DOUT[6] 67.2 fF (at most 64)

The flow had read +0.221 ns on the same database. Sign-off's extraction
read the path 0.27 ns slower than the global-route estimate, so the
lane's setup margin at global route went from 0.05 to 0.2 ns and its
capacitance margin from 10% to 20%. The hold margin went from 0.03 to
0.08 ns to cover the flat context. Sign-off also refused an
``sg13g2_buf_16`` as the clock port's driver, so the lane is signed off with
an ``sg13g2_buf_8``, the strongest mid-size cell. The database itself was
built with the ``sg13g2_buf_16`` driver.

Top clock
---------

The tree builder had balanced the lanes' macro insertion delay against the
top's registers with chains of ``delaybuf`` cells, 1.1 ns of them before the
root buffer. The five trunks are now built by script, and the tree builder
builds only below the hub and the top's clock gates (floorplan and clocking
description, section Clock).

.. list-table::
   :header-rows: 1

   * - Figure at the clock-tree stage, slow corner
     - ``karlo_tfm_final``
     - this run
   * - lane clock pins
     - 2.78 to 2.95 ns
     - 1.43 to 1.49 ns
   * - top register mean
     - 4.44 ns
     - 3.25 ns
   * - lane registers (pins plus lane insertion)
     - 4.46 ns
     - 3.32 ns
   * - balance buffers
     - 7 before each lane gate
     - 5 after the root, 1 before the lane gates

Global route and ECO
--------------------

Global routing ended without overflow but read setup -0.835 ns. The worst
paths are long spine nets routed round the south lane row. One
780 um net from a placement buffer to an ``sg13g2_a22oi_1`` took
0.73 pF and 4.2 ns. A repeater limit of 600 um at placement added 1,261
repeaters and global routing then overflowed by 44 beside the cosine SRAM,
so the limit is 1,500 um. Opening TopMetal2 over the lanes changed nothing,
because the lanes' abstract never blocked it.

The ECO stage now works in rounds on the routed database. Each round
extracts with the kit's rules, repairs, and reroutes only the nets it
changed.

.. code-block:: text

   eco: round   setup WNS  setup TNS   hold WNS   slew    cap  fanout  added  resized  rerouted  markers   time
   eco: 1          -0.003     -0.003     -0.029     64      1       1    579       50      1155        0   663s
   eco: 2          -0.068     -1.706      0.130     10      0       0     15        6        41        0   383s
   eco: 3           0.112      0.000      0.133     10      0       0      1        0         3        0   211s
   eco: final       0.113      0.000      0.131     10      0       0

The final database has 12,455 cells (7,483 without buffers) and
209,712 um2 of cell area. Ten slew misses on long spine nets remain.

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF PASS fit_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN karlo_tfm (not signed off): 29 passed; open: slack, electrical; not applicable: frozen, rebuilt, record
   fail setup/func/slow_1p08V_125C: -0.064299 ns (at least 0), u_lane3/lane_busy to u_clock_reset.u_lane_gate3.latch_gate/GATE; 1 of 3747 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_cosine_server.u_cosine_memory.macro/A_DOUT[8] 65.1 fF (at most 64)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``karlo_tfm_final``
     - this run
   * - top setup / hold, sign-off
     - -0.463 ns (3 endpoints) / +0.126 ns
     - -0.064 ns (1 endpoint) / +0.150 ns
   * - top slew misses, sign-off
     - 13 pins, up to 4.02 ns
     - none
   * - lane setup / hold, sign-off
     - +0.116 / +0.008 ns
     - +0.087 / +0.034 ns
   * - flat setup / hold
     - -0.651 / -0.018 ns
     - -0.606 / +0.008 ns
   * - flat insertion delay / skew, slow
     - 5.492 / 1.210 ns
     - 4.149 / 1.105 ns
   * - power, sign-off, top / lane
     - 130.2 / 29.9 mW (whole run)
     - 216.1 / 51.6 mW (sustained workload)
   * - IR at 1.25 times full load, VDD / VSS
     - not measured
     - 1.149% / 1.127%

The flat clock shows the top's registers at 3.50 ns and the lanes' at 3.84
to 3.94 ns, and the previous-line SRAM clock at 3.04 ns, so the routed lane
trunks and trees came out about 0.4 ns slower than the clock-tree stage's
estimate. The flat setup miss is the same ``lane_busy`` path as the top's,
read with the lane's own routed clock tree instead of its view.

Four-state reset on the top netlist with the lane netlists passes (38 s),
memory BIST passes on all eleven SRAMs (31 s) and 99.30% of the flat
design's flops sit behind clock gates.

Not run
-------

Scan shift, workload power, SRAM enables and pass-through were not run on
these databases. The lane's database was built with the ``sg13g2_buf_16``
clock driver named above.
