Interface
=========

``karlo_tfm`` takes focused waveforms from the beamformer on one valid and
ready stream and returns thickness results on another. You configure it and
read its status over APB. The lane partition ``fit_lane`` is placed four
times inside it, and its ports carry gates, cosine reads, configuration and
results between the top and each lane. The function behind the ports and
registers is given in the specification. This description is of revision 1.1
of the design.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - southwest corner
     - core clock, 136 MHz
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     - south
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - south
     - APB reset, active low, asserted asynchronously
   * - ``wave_valid``
     - in
     - 1
     - west
     - beat valid
   * - ``wave_ready``
     - out
     - 1
     - west
     - beat accepted when ``wave_valid`` is also high
   * - ``wave_data``
     - in
     - 32
     - west
     - two samples, the earlier one in bits 15:0
   * - ``wave_line``
     - in
     - 16
     - west
     - scan line of the gate
   * - ``wave_column``
     - in
     - 8
     - west
     - map column of the gate
   * - ``wave_last``
     - in
     - 1
     - west
     - last beat of the gate
   * - ``thk_valid``
     - out
     - 1
     - south
     - result valid
   * - ``thk_ready``
     - in
     - 1
     - south
     - result taken when ``thk_valid`` is also high
   * - ``thk_data``
     - out
     - 64
     - south
     - result, fields in the specification
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - south
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - south
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - south
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - south
     - read data
   * - ``apb_pready``
     - out
     - 1
     - south
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - south
     - transfer failed
   * - ``test_mode``
     - in
     - 1
     - south
     - test mode: lane clock gates open, resets from ``rst_n``
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     - south
     - scan chains: 0 to 7 are the lanes' (two a lane, lane ``i`` on ``2i`` and
       ``2i+1``), 8 to 10 the top's ``clk`` chains, 11 the ``pclk`` chain

Both streams follow the usual valid and ready rules. A beat or a result is
transferred in a cycle in which valid and ready are both high. ``wave_valid``
may rise without waiting for ``wave_ready``, and once it is high the beat is
held until it is taken. ``thk_valid`` and ``thk_data`` are held the same way.

Port budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
     - Driver
     - Load
   * - ``wave_*``
     - 0 to 2.9 ns
     - 0 to 2.9 ns
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``thk_*``
     - 0 to 3.7 ns
     - 0 to 3.7 ns
     - ``sg13g2_buf_4``
     - 20 fF
   * - ``apb_*``
     - 0 to 9 ns of ``pclk``
     - 0 to 9 ns of ``pclk``
     - ``sg13g2_buf_4``
     - 10 fF
   * - every port in ``shift``
     - 0 to 10 ns
     - 0 to 10 ns
     - ``sg13g2_buf_4``
     - 10 fF

Registers
---------

APB addresses are byte addresses. Every register is 32 bits wide, and bits
not listed read as zero and are ignored on writes. An access to an address
not listed completes with ``apb_pslverr`` and reads zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - read
     - 0x4B540002
     - identification of revision 1.1, served in the ``pclk`` domain
   * - 0x004
     - ``COMMAND``
     - write
     - 0
     - 0 frame start, 1 BIST start, 2 clear ``GATE_ERRORS``, 3 clear
       ``THIN_COUNT``. A read returns zero.
   * - 0x008
     - ``STATUS``
     - read
     - 0x00000001
     - 0 engine idle, 1 BIST running, 2 BIST done, 3 BIST passed, 7:4 lane
       busy, 8 frame start pending. The engine is idle with no gate taken
       into the input, dealer or lanes, no result or frame mark waiting, and
       no BIST. A first beat that waits at the port with ``wave_ready`` low
       does not make it busy, so a BIST started then runs first.
       A lane is busy while it holds a gate in its buffers, while a pixel is
       computed, fitted or divided, while a result is held, and while its
       BIST runs. While a gate is written to a lane that holds no other gate,
       that lane reads busy only in the cycle after each of its words. Bit 1
       can still read 1 in the cycle in which bit 2 rises.
   * - 0x00C
     - ``LANE_ENABLE``
     - read and write
     - 0xF
     - 3:0 one bit a lane
   * - 0x010
     - ``HARMONIC``
     - read and write
     - 1
     - 4:0 first harmonic ``h0``
   * - 0x014
     - ``SPACING_NOMINAL``
     - read and write
     - 0
     - 15:0 start spacing of a new line
   * - 0x018
     - ``SPACING_MIN``
     - read and write
     - 0
     - 15:0 ``S_min``
   * - 0x01C
     - ``SPACING_MAX``
     - read and write
     - 0
     - 15:0 ``S_max``
   * - 0x020
     - ``STEP``
     - read and write
     - 0
     - 7:0 ``STEP_MIN``, 10:8 ``K_max``
   * - 0x024
     - ``LOCK_THRESHOLD``
     - read and write
     - 0
     - 31:0 comb energy needed for lock
   * - 0x028
     - ``POWER_SHIFT``
     - read and write
     - 0
     - 4:0 shift ``P`` before the bin power
   * - 0x02C
     - ``THICKNESS_SCALE``
     - read and write
     - 0
     - 31:0 ``K``
   * - 0x030
     - ``GATE_ERRORS``
     - read
     - 0
     - 15:0 malformed gates, saturating at 0xFFFF
   * - 0x034
     - ``BIST_FAIL``
     - read
     - 0
     - 0 window, 1 cosine, 2 previous line, ``3+2i`` and ``4+2i`` buffers 0
       and 1 of lane ``i``
   * - 0x038
     - ``THIN_LIMIT``
     - read and write
     - 0
     - 15:0 minimum wall, in the units of the thickness field
   * - 0x03C
     - ``THIN_COUNT``
     - read
     - 0
     - 15:0 thin-wall results
   * - 0x400 + 4n
     - ``WINDOW[n]``
     - read and write
     - undefined
     - 15:0 window coefficient ``n`` (0 to 255)
   * - 0x800 + 4n
     - ``COSINE[n]``
     - read and write
     - undefined
     - 15:0 ``COS[n]``, 31:16 ``SLOPE[n]`` (0 to 255)

Configuration, status and the thin-wall count live in the ``clk`` domain.
Every access except to ``ID`` crosses to it through a request and acknowledge
handshake, so an access takes a few cycles of both clocks with
``apb_pready`` low. A write to a read-only register completes without
``apb_pslverr`` and changes nothing. The count rule is given in the
specification (section Thin-wall count).

Release 1.0 reads ``ID`` as 0x4B540001 and has no thin-wall count. There,
0x038 and 0x03C are not mapped, so an access to either completes with
``apb_pslverr`` and reads zero, and ``COMMAND`` bit 3 is ignored.

Lane ports
----------

All lane ports are synchronous to ``clk`` and sit on one edge, placed
symmetrically about its middle, with ``clk`` at the center.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - gated core clock from the top's lane clock gate
   * - ``rst_n``
     - in
     - 1
     - registered core reset, active low
   * - ``gate_wen``
     - in
     - 1
     - write a word into the buffer being filled
   * - ``gate_waddr``
     - in
     - 8
     - word address
   * - ``gate_wdata``
     - in
     - 32
     - two windowed samples
   * - ``gate_commit``
     - in
     - 1
     - the filled buffer holds a whole gate
   * - ``gate_line``, ``gate_column``
     - in
     - 16, 8
     - tags of the committed gate, valid with ``gate_commit``
   * - ``gate_new_line``
     - in
     - 1
     - the committed gate starts a line assignment, valid with ``gate_commit``
   * - ``gate_release``
     - out
     - 1
     - one-cycle pulse, a buffer is free
   * - ``cos_req_valid``, ``cos_req_ready``
     - out, in
     - 1 each
     - cosine read request handshake
   * - ``cos_req_addr``
     - out
     - 8
     - cosine table address
   * - ``cos_rsp_valid``
     - in
     - 1
     - cosine read data valid
   * - ``cos_rsp_data``
     - in
     - 32
     - cosine table word
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1 each
     - result handshake
   * - ``res_data``
     - out
     - 46
     - 45:30 line, 29:22 column, 21:6 thickness, 5 saturated, 4 spacing at a
       limit, 3:1 search width, 0 lock
   * - ``cfg_harmonic``
     - in
     - 5
     - ``h0``
   * - ``cfg_spacing_nominal``, ``cfg_spacing_min``, ``cfg_spacing_max``
     - in
     - 16 each
     - spacings
   * - ``cfg_step_min``, ``cfg_step_shift_max``
     - in
     - 8, 3
     - ``STEP_MIN`` and ``K_max``
   * - ``cfg_lock_threshold``
     - in
     - 32
     - lock threshold
   * - ``cfg_power_shift``
     - in
     - 5
     - ``P``
   * - ``cfg_thickness_scale``
     - in
     - 32
     - ``K``
   * - ``lane_busy``
     - out
     - 1
     - a buffer is full, or a pixel is computed, fitted or divided, or a
       result is held
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse, starts March C- on both buffers
   * - ``bist_done``
     - out
     - 1
     - high from the end of the test until the next ``bist_start`` or reset
   * - ``bist_fail``
     - out
     - 2
     - one bit a buffer, valid while ``bist_done`` is high
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - the lane's two scan chains

The dealer writes the 256 words of a gate, at most one every second cycle,
and then pulses ``gate_commit``. The lane fills its two buffers in turn. It
pulses ``gate_release`` once it has read the last word of a buffer. The
dealer never writes to a lane with no free buffer, because of its credits.

A lane asks for its ``8 x D`` cosine words as one burst. It raises
``cos_req_valid`` with the first address and keeps it high, with a new
address in each cycle in which a request is taken, until it has issued its
last request. The server, once it has taken a lane's first request, keeps
``cos_req_ready`` high for that lane until the lane drops
``cos_req_valid``. Responses return in request order, one a cycle, each
marked by ``cos_rsp_valid``. The lane counts them and does not rely on their
latency.

``res_valid`` stays high with ``res_data`` held until ``res_ready`` is seen.
The collector raises ``res_ready`` only for the lane at the head of its order
FIFO.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB access to ``WINDOW`` while a gate is windowed
     - The APB access takes the table in the next cycle. The window unit waits
       one cycle, with ``wave_ready`` low. A write during a gate reaches the
       results from an unspecified sample, so write the table only while the
       input is idle.
   * - APB access to ``COSINE`` during a lane's burst
     - The APB access waits until the burst ends, at most ``8 x D`` cycles.
       A write during traffic reaches the next burst that reads that word.
   * - functional access to the previous-line memory
     - Only the result collector uses it. It has no APB access.
   * - configuration write during a pixel
     - Each lane captures the configuration when it starts a pixel, so the
       write applies from the next pixel that each lane starts.
   * - frame start during traffic
     - Applied at the next gate boundary of the input. Results of gates
       accepted before it are compared with the previous frame, later ones with
       the new frame only.
   * - frame start during BIST
     - Held and applied after the BIST ends.
   * - BIST start while the engine is busy
     - Ignored. ``STATUS`` bit 1 stays low. Start the BIST only while bit 0 is
       high.
   * - APB access to a table during BIST
     - Completes with ``apb_pslverr``. A read returns zero and a write is lost.
   * - lane enables written during traffic
     - Each enable is sampled at the first beat of every gate. Gates already
       dealt to a lane are finished there.
   * - results of one column back to back
     - Handled in order. Each result reads the entry that the result before
       it wrote.
   * - two commands in one ``COMMAND`` write
     - Frame start, then both clears, then BIST start. A frame start written
       with a BIST start is held until the BIST ends.
   * - ``THIN_COUNT`` clear in the cycle of a counted result
     - As the count rule in the specification gives.
   * - ``THIN_LIMIT`` written during traffic
     - Applies from the next result loaded into the output register. A result
       already waiting on the output is judged against the limit it was loaded
       with.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
two-stage synchronizer in their own domain. Lanes get a registered copy of the
core reset. In test mode the synchronizers and the lane reset register are
bypassed, and every flop is reset directly by ``rst_n`` or ``presetn``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_n`` alone
     - 100 ns
     - Resets the core domain and the lanes: configuration, tables' access
       logic, dealer, lanes, collector and BIST. ``wave_ready`` and
       ``thk_valid`` are low from the assertion until 4 ``clk`` cycles after
       the release. Pixels in flight are lost. An APB access to any register
       but ``ID`` completes with ``apb_pslverr`` while the core is in reset,
       and for up to 100 ns after ``rst_n`` rises, until the release has
       crossed to the ``pclk`` domain. Only an access that the core answered
       before the assertion can complete without ``apb_pslverr`` once the
       reset is asserted, within 3 ``pclk`` cycles of the assertion. A read
       then returns the value that the register held before the reset, and a
       write took effect before the reset cleared it. SRAM contents are
       undefined afterwards.
   * - ``presetn`` alone
     - 100 ns
     - Resets the APB interface. An access in progress is abandoned and the
       core side finishes or drops it. The core keeps running with its
       configuration.
   * - both
     - 100 ns each
     - Both of the above, in any order or overlap.

Both clocks must run while a reset is held, because the minimum length is
counted in their cycles. After a core reset you must write the configuration,
reload both tables and issue a frame start before the next frame. The minimum
length covers the two-stage synchronizers of both domains and the return of
the APB handshake to idle.
