Integration notes
=================

You place ``karlo_tfm`` as one hard block beside the TFM beamformer. The
four ``fit_lane`` partitions are inside it, and its layout and timing views
include them. The outline is about twice as wide as tall and is derived in
the floorplan and clocking description. The waveform input is on the west
edge, facing the beamformer. Results, APB, resets and test ports are on the
south edge, the core clock enters at the southwest corner, and the supply
taps are on the north edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Frequency
     - Notes
   * - ``clk``
     - clock generator by the acquisition front end
     - 136 MHz
     - enters at the southwest corner, root of the block's tree
   * - ``pclk``
     - the system's APB clock
     - 50 MHz
     - asynchronous to ``clk``
   * - ``clk`` and ``pclk`` in shift
     - tester
     - 25 MHz
     - both clocks pulse together during scan shift

Drive ``clk`` into the southwest corner pin with a sharp edge. The
block's insertion delay is measured from that pin. The two functional clocks
have no phase relation, and every crossing between them inside the block is
synchronized, so you may use any source for ``pclk``.

Resets
------

``rst_n`` and ``presetn`` may be asserted and released at any time. Each is
released through a synchronizer in its own domain. Hold each one low for at
least the minimum length given in the section "Resets" of the interface
description, with both clocks running, because that length covers the
synchronizers and the return of the APB handshake to idle. A reset of one
domain alone leaves the other working.

A typical power-up sequence is:

1. Hold ``rst_n`` and ``presetn`` low while the clocks start.
2. Release both, in any order, after the minimum length.
3. Wait for ``STATUS`` bit 0 (engine idle) before you load the engine.

While the core is in reset, ``wave_ready`` and ``thk_valid`` stay low and
APB accesses to core registers complete with ``apb_pslverr``.

Port timing
-----------

The port budgets are listed in the section "Top-level ports" of the
interface description. They count from the mean clock arrival at the
block's port registers, not from the ``clk`` pin. The registers on your
side of ``wave_*`` and ``thk_*`` must therefore be clocked with the block's
insertion delay at its port registers, which the hand-off states for each
corner. The beamformer's output registers and the fabric's input registers
need this latency. APB budgets count the same way from ``pclk``.

Power
-----

The block has two rails, VDD and VSS, at 1.2 V. Each rail enters only at
five TopMetal2 taps along the north edge, where the chip's straps must
arrive. There is no other supply connection. The block's static IR drop
budget is 2% at 1.25 times full-load power, measured from the taps, so the
chip's drop up to the taps comes on top of it.

Software sequence
-----------------

Configure and start the engine as follows.

1. Write the configuration registers (``HARMONIC``, the three spacings,
   ``STEP``, ``LOCK_THRESHOLD``, ``POWER_SHIFT``, ``THICKNESS_SCALE``) and
   ``LANE_ENABLE``.
2. Load the 256 ``WINDOW`` and the 256 ``COSINE`` entries.
3. Write ``COMMAND`` bit 0 (frame start).
4. Stream the gates. Issue a frame start at the beginning of each frame.

Write the tables only while the input is idle. A configuration write applies
from the next pixel that each lane starts, and lane enables only choose the
lane of a new line.

After a core reset you must repeat steps 1 to 3, because the configuration is
reset and the SRAM contents are undefined. After memory BIST you must repeat
steps 2 and 3, because the test destroys every SRAM's contents. The
configuration registers keep their values through BIST. An APB reset alone
changes nothing in the engine.

Test
----

Memory BIST is started from APB with ``COMMAND`` bit 1 while ``STATUS``
bit 0 is high. Poll ``STATUS`` bit 2 (done), then read bit 3 (passed) and
``BIST_FAIL`` for the failing SRAMs. BIST needs only the functional clocks.

Scan uses ``test_mode`` and ``scan_en``. With ``test_mode`` high the lane
clock gates are open and every flop is reset directly by ``rst_n`` or
``presetn``, so hold both resets high during shift. The block has twelve
chains on ``scan_in`` and ``scan_out``: chains 0 to 7 belong to the lanes,
8 to 10 to the top's ``clk`` domain, and 11 to the ``pclk`` domain. No chain
crosses between domains, so the block needs no lockup latch. If you
concatenate its chains with chains in other clock domains, you must add
your own. Shift uses both clocks at the frequency listed under `Clocks`_.

Hand-off views
--------------

``make handoff`` builds the views from the signed-off run of the block.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - layout of the whole block, lanes included
   * - LEF
     - abstract with pins, obstructions and the north supply taps
   * - Liberty
     - timing model at ``slow_1p08V_125C`` and ``fast_1p32V_m40C``
   * - netlist
     - final Verilog netlists of ``karlo_tfm`` and ``fit_lane``
   * - SPEF
     - parasitics for maximum RC and minimum RC
   * - SDC
     - constraints of the modes ``func``, ``mbist`` and ``shift``
   * - pin order
     - order and position of the pins on each edge
   * - clock latency
     - insertion delay at the port registers for each corner

Figures not yet available
-------------------------

The following figures are not yet measured. The outline and the power
figures are estimates until the block has been routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Status
   * - outline and pin positions
     - estimate, 3,270 x 1,635 um
   * - insertion delay at the port registers, each corner
     - not yet measured
   * - skew over the flat design
     - not yet measured
   * - power at full load, partial load and idle
     - not yet measured, 100 mW full load assumed for the grid
   * - static IR drop per rail
     - not yet measured
   * - scan chain lengths
     - not yet measured
