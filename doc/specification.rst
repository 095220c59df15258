Karlo-TFM specification
=======================

Karlo-TFM turns focused ultrasonic waveforms into a wall-thickness map. For
every map pixel it takes one gate of 512 samples from the beamformer,
measures the spacing of the plate's resonance comb with Goertzel filters, and
converts that spacing to a thickness. The engine is built in IHP SG13G2 at
136 MHz as two hardened levels. The partition ``fit_lane`` does the spectral
work and is placed four times. The top level ``karlo_tfm`` holds the input,
window, dealer, cosine server, result collector, APB interface, memory BIST,
the clock and reset logic, three SRAMs and the four lanes.

This is revision 1.1 of the design. It adds a thin-wall count to the top
(see `Thin-wall count`_) by a functional ECO on the routed release 1.0 top,
and the lanes are those of release 1.0. The registers by which release 1.0
differs are listed in the interface description.

You will find the ports and registers in the interface description, and the
floorplan and clocking in the floorplan and clocking description. The
reference model in ``model/`` follows this specification and writes the
testbench's vectors.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Modes
   * - core
     - ``clk``
     - 7.35 ns (136 MHz)
     - ``func``, ``mbist``
   * - APB
     - ``pclk``
     - 20 ns, asynchronous to ``clk``
     - ``func``, ``mbist``
   * - shift
     - ``clk`` and ``pclk``
     - 40 ns (25 MHz)
     - ``shift``

Setup uncertainty is 3% of each period (0.221, 0.6 and 1.2 ns) and hold
uncertainty is 0.05 ns. In ``mbist`` the memory BIST runs at speed, started
from APB. In ``shift`` the scan chains shift with ``test_mode`` and
``scan_en`` high. Each clock domain has its own chains, so no chain crosses
between ``clk`` and ``pclk``. Timing is signed off at ``slow_1p08V_125C`` with
maximum RC and at ``fast_1p32V_m40C`` with minimum RC, with 5% OCV. The
SRAMs' fast Liberty is characterized at -55 C and is read for the fast corner.

Size
----

A lane is built with three Goertzel datapaths (``DATAPATHS`` = 3), so it
evaluates 24 bins. A datapath synthesizes to about 8,600 cells instead of the
3,000 of the first estimate, so a lane holds about 35,500 synthesized cells
(33,666 placed cells once the synthesis buffers are removed) against the
estimate of 18,000, and the engine about 140,000 placed cells without
buffers against 85,000. The run record of the ``DATAPATHS`` sizing gives the
figures. The size guard of sign-off allows each level twice its estimate.

Data flow
---------

Input
~~~~~

The beamformer sends a pixel as 256 beats of ``wave_data``. Each beat carries
two signed 16-bit samples, the earlier one in bits 15:0, so beat ``b``
carries samples ``2b`` and ``2b+1``. ``wave_line`` and ``wave_column`` are
held through the gate and ``wave_last`` is set on beat 255.

A gate ends at the beat with ``wave_last`` or at its 256th beat, whichever
comes first, and takes its line and column from its first beat. A gate that
ends early, or whose 256th beat has no ``wave_last``, is malformed. Its
missing samples are zero, the sticky error count is incremented once its
missing words have been written, before its result leaves, and its result
carries the gate-error flag. The next beat after a gate ends always
starts a new gate, so the stream realigns after a core reset in the middle of
a gate.

Window
~~~~~~

The window table holds 256 unsigned 16-bit coefficients ``W[n]``. Sample
``n`` of a gate (0 to 511) uses ``W[min(n, 511-n)]``. The windowed sample is

.. code-block:: text

   y[n] = (x[n] * W) >>> 16

where ``x[n]`` is signed, ``W`` is unsigned and ``>>>`` is an arithmetic
shift (rounding towards minus infinity). ``y[n]`` always fits in 16 signed
bits. The window unit has one multiplier and windows one sample a cycle, so
it accepts a beat at most every second cycle.

Dealing
~~~~~~~

The dealer assigns each new line to a lane and sends every later pixel of
that line to the same lane. It keeps a line map of four entries, each holding
a line number and a lane, with the same replacement rule as the lane's
tracker contexts (see `Tracker contexts`_). At the first beat of a gate with
line ``L``:

1. If ``L`` is in the map and its lane is enabled, the gate goes to that lane
   as a continuing line.
2. Otherwise the gate goes to the next enabled lane after the last lane that
   received a new line, in the order 0, 1, 2, 3, 0. The gate is marked as a
   new line (``gate_new_line``), and the map entry of ``L`` (or the entry
   chosen by the replacement rule) is set to ``L`` and that lane.

After reset and after each frame start the map is empty and the last lane
is taken as lane 3, so the first new line goes to lane 0.

The dealer writes the windowed gate into the lane's free buffer, two samples
a word with the earlier one in bits 15:0, over a write bus shared by all
lanes with one write strobe each. Words that a malformed gate lacks are
written as zero. A commit strobe then passes the line, column and new-line
bit. The dealer holds two buffer credits for each lane. It takes one when it
accepts the first beat of a gate for that lane and gets it back from the
lane's one-cycle ``gate_release`` pulse when the lane has finished reading a
buffer. A gate waits, with ``wave_ready`` low, while its lane has no credit,
while no lane is enabled, or while the order FIFO is full. Its first beat is
taken only in the cycle in which the gate is dealt, so the lane enables, the
line map and the credits of that cycle decide its lane. ``wave_ready`` rises
for a first beat three cycles after it is offered at the earliest.

Lane enables only choose the lane of a new line. A lane that is disabled in
the middle of a line finishes every gate already dealt to it, and the next
gate of that line goes to another lane as a new line.

Frame start
~~~~~~~~~~~

Frame start is an APB command. It is applied at the next gate boundary of the
input, which lies after the gate being received, if any, and before the next
first beat is accepted. When it is applied the dealer's line map is emptied,
the round-robin order restarts at lane 0, and a frame mark is pushed into the
order FIFO. When the mark reaches the head of the FIFO, the result collector
invalidates all 256 entries of the previous-line memory before it handles the
next result. Results of the earlier frame are therefore compared with the
earlier frame only, whatever the timing of the command. At an idle input it
is applied within a few cycles, once the order FIFO has room for its mark.

Spectral measurement
--------------------

Spacing and frequency
~~~~~~~~~~~~~~~~~~~~~

Spacings are unsigned 16-bit numbers in units of ``fs / 2**18``, where
``fs`` is the sampling rate. The comb is evaluated on eight consecutive
harmonics ``h = h0 + i`` (``i`` = 0 to 7) of each candidate spacing. The
phase step of harmonic ``h`` of spacing ``S`` is the 16-bit number

.. code-block:: text

   F = ((h * S) >> 2) mod 2**16

in units of ``2**-16`` of a cycle per sample. You must set the limits so
that ``(h0 + 7) * S_max`` stays below ``2**17``, which is half the sampling
rate.

Cosine
~~~~~~

The cosine table holds 256 words. Bits 15:0 of word ``a`` hold ``COS[a]``
and bits 31:16 hold the signed slope ``SLOPE[a]``. The coefficient of phase
step ``F`` is found as follows.

.. code-block:: text

   q = F[15:14]
   u = F[13:0]          when q is 0 or 2
   u = ~F[13:0]         when q is 1 or 3   (14-bit complement)
   a = u[13:6]
   f = u[5:0]
   v = COS[a] + ((SLOPE[a] * f) >>> 6)
   c = 2 * v            when q is 0 or 3
   c = -2 * v           when q is 1 or 2

``COS[a]`` is read as a signed 16-bit number, and ``c`` is an 18-bit signed
number with 15 fraction bits. The table that the reference model writes is
``COS[a] = round(32767 * cos(pi * a / 512))`` with ``SLOPE[a] = COS[a+1] -
COS[a]`` and ``COS[256] = 0``. The hardware uses whatever you have written.

Goertzel recurrence
~~~~~~~~~~~~~~~~~~~

Each bin starts from ``s[-1] = s[-2] = 0`` and runs over the 512 windowed
samples:

.. code-block:: text

   s[n] = (y[n] + ((c * s[n-1]) >>> 15) - s[n-2]) mod 2**32

``s`` is a signed 32-bit number, and the product ``c * s[n-1]`` is exact
before the shift. After the last sample ``s1 = s[511]`` and ``s2 = s[510]``.

A datapath holds eight bins that take turns in an eight-register
multiply-add loop, so each sample is held for eight cycles. The loop holds
exactly eight register stages. The multiplier is pipelined inside it, and no
retiming may add or remove a stage. The loop never stalls inside a gate,
because a lane starts a pixel only when the whole gate is in a buffer.

Bin power
~~~~~~~~~

With ``P`` the configured power shift (0 to 31):

.. code-block:: text

   sh(v)  = saturate to [-32768, 32767] of (v >>> P)
   a      = sh(s1)
   b      = sh(s2)
   m      = (c * a) >>> 15
   power  = clamp(a*a + b*b - m*b, 0, 2**32 - 1)

All products are exact. The comb energy of datapath ``j`` is the 32-bit sum

.. code-block:: text

   E[j] = sum over i of (power[j][i] >> 3)

Candidates
~~~~~~~~~~

A lane with ``D`` datapaths (the parameter ``DATAPATHS``, 3 to 5, set to 3)
evaluates ``D`` candidate spacings around a center ``C`` with a half step
``h = STEP_MIN << k``, where ``k`` (0 to 7) is the search width. The center is
first clamped so that every candidate lies between ``S_min`` and ``S_max``:

.. code-block:: text

   lo   = S_min + (D - 1) * h
   hi   = S_max - (D - 1) * h
   C'   = min(max(C, lo), hi)
   S[j] = (C' + (2j - D + 1) * h) mod 2**16      for j = 0 .. D-1

``lo``, ``hi`` and ``C'`` are computed as signed integers. Datapath ``j``
evaluates candidate ``S[j]`` on its eight harmonics.

You must keep ``S_min`` above zero and ``S_max - S_min`` at or above
``2 * (D - 1) * (STEP_MIN << K_max)``. With the two equal, the widest
comb reaches both limits. Within these rules ``lo`` never exceeds ``hi``, so
every candidate lies between ``S_min`` and ``S_max`` and none wraps. We
recommend keeping ``S_max / S_min`` below ``(h0 + 6) / (h0 + 5)`` as well
(8/7 for ``h0 = 2``). A comb at a simple ratio of a wall's spacing,
such as 6/5 or 7/6, lines up one harmonic with the wall and can collect more
than the lock threshold, so a wider range lets a wall far from every first
candidate lock on that sidelobe. For a quick first lock, keep the widest
candidate pitch ``2 * (STEP_MIN << K_max)`` near 300 or below, about the width
of the comb's main lobe. A weak peak at ``K_max`` keeps the same center and
width, so the same candidates repeat, and a wall whose energy at the nearest
candidate of the widest comb stays below the lock threshold is never found
while it stays there. With ``h0 = 2`` and a pitch of about 300, a wall midway
between two candidates gives them about a fifth of its own comb energy, so
set the threshold with that in mind.

Comb fit and lock
~~~~~~~~~~~~~~~~~

The peak ``p`` is the lowest ``j`` whose energy equals the largest ``E[j]``.
The peak is strong when ``E[p]`` is at or above the lock threshold. It is
interior when ``0 < p < D-1``. It is at a limit when ``p = 0`` and ``S[0] =
S_min``, or when ``p = D-1`` and ``S[D-1] = S_max``.

For an interior peak, with ``a = E[p-1]``, ``b = E[p]`` and ``c = E[p+1]``,
the parabolic vertex gives the fitted spacing:

.. code-block:: text

   den    = 2b - a - c                       (always above zero)
   frac   = floor(|c - a| * 128 / den)       (0 to 128)
   offset = (frac * h) >> 7
   S_fit  = S[p] + offset    when c > a
   S_fit  = S[p] - offset    when c < a
   S_fit  = S[p]             when c = a

The outcome of the pixel, with ``K_max`` the configured maximum search width:

.. list-table::
   :header-rows: 1

   * - Case
     - Lock
     - Reported spacing ``R``
     - Next center
     - Next search width
   * - interior and strong
     - 1
     - ``S_fit``
     - ``S_fit``
     - 0
   * - at a limit, strong, ``k = 0``
     - 1
     - ``S[p]``
     - ``S[p]``
     - 0
   * - at a limit, strong, ``k > 0``
     - 0
     - ``S[p]``
     - ``S[p]``
     - ``k - 1``
   * - any other strong peak
     - 0
     - ``S[p]``
     - ``S[p]``
     - ``min(k + 1, K_max)``
   * - weak peak
     - 0
     - ``S[p]``
     - ``C'``
     - ``min(k + 1, K_max)``

A strong peak at a clamped limit narrows the search instead of widening it.
Without that rule a wall whose spacing lies within half a maximum step of
``S_min`` or ``S_max`` never locks, because the clamp holds the widest comb
in place and the peak stays on its edge candidate.

The spacing-limit flag of the result is set when ``R`` equals ``S_min`` or
``S_max``. The search-width field reports the ``k`` used for the pixel.

Thickness
~~~~~~~~~

.. code-block:: text

   T = 65535                     when R = 0
   T = min(floor(K / R), 65535)  otherwise

``K`` is the 32-bit thickness scale. The saturation flag is set when ``R`` is
zero or the quotient exceeds 65535. The divider works during the next pixel.

Tracker contexts
~~~~~~~~~~~~~~~~

A lane keeps tracker state for its four most recent lines. Each context holds
a valid bit, a line number, a center, a search width and a two-bit age. After
reset every context is invalid and context ``i`` has age ``i``. At the start
of a pixel of line ``L``:

* If a valid context holds ``L`` and the gate is not marked as a new line,
  the pixel uses that context's center, and its search width limited to
  ``K_max``.
* Otherwise the pixel starts from the configured nominal spacing at the
  widest search width (``K_max``). It takes the context that holds ``L``, else
  the lowest-numbered invalid context, else the context of age 3, and sets
  its line to ``L``.

The context used becomes the most recent. Every context younger than it ages
by one, and its own age becomes zero. At the end of the fit the context takes
the next center and next search width. The dealer's line map uses the same
ages and the same choice of entry.

The new-line mark restarts tracking even when the lane still holds the line,
as happens when a line returns to a lane after a change of lane enables, or
when a one-line scan repeats its line number after a frame start.

Configuration
~~~~~~~~~~~~~

A lane captures the configuration registers when it starts a pixel, so a
write applies from the next pixel that each lane starts.

Results
-------

The result collector emits results in the order in which their first beats
were accepted, from an order FIFO that holds each pixel's lane and gate-error
bit, and the frame marks. For each result it reads the previous-line memory
at the pixel's column. Entry bits 15:0 hold a thickness, bits 31:16 a line
and bit 32 a valid bit. When the entry is valid and its line plus one (modulo
``2**16``) equals the result's line, the change is

.. code-block:: text

   change = saturate to [-32768, 32767] of (T - T_previous)

computed on 17 bits, and the previous-valid flag is set. Otherwise the change
is zero. The entry is then written with the new line and thickness, before the
next result is handled.

``thk_data`` carries:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - line
   * - 47:40
     - column
   * - 39:24
     - thickness ``T``
   * - 23:8
     - change from the previous line, signed
   * - 7
     - thickness saturated
   * - 6
     - spacing at a limit
   * - 5
     - gate error
   * - 4:2
     - search width ``k``
   * - 1
     - previous valid
   * - 0
     - lock

Thin-wall count
~~~~~~~~~~~~~~~

The top counts the results whose wall is thinner than a limit, so you can
tell how many pixels of a scan fell below the minimum allowed wall without
reading the map. You set the limit in ``THIN_LIMIT``, in the units of the
thickness field ``T``, and read the count in ``THIN_COUNT``.

A result is counted once, in the cycle in which it is accepted on the
thickness output (``thk_valid`` and ``thk_ready`` high), when both of the
following hold:

* its lock bit (``thk_data`` bit 0) is set
* its thickness ``T`` (``thk_data`` bits 39:24) is below ``THIN_LIMIT``,
  compared as unsigned numbers

A limit of zero therefore counts nothing. The count saturates at 0xFFFF.
Writing ``COMMAND`` bit 3 clears it, and a clear in the same cycle as a
counted result leaves the count at zero. A frame start does not clear it.

The comparison is made when the result is loaded into the output register,
and its outcome is held as a flag beside ``thk_data``. Only an AND of
``thk_valid``, ``thk_ready`` and the flag lies between ``thk_ready`` and the
counter, so the budget of the thickness output port is unchanged.

Throughput
----------

A lane computes for 4,096 cycles a pixel (512 samples, each held for eight
cycles), then fits, converts and re-centers within 110 cycles, so it takes at
most 4,206 cycles a pixel when it meets no other lane at the cosine server.
The turnaround is budgeted as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - drain the loop
     - 8
   * - bin powers and comb energies
     - 14
   * - peak
     - 6
   * - interpolation divide
     - 12
   * - next center and candidates
     - 4
   * - 8 x D cosine reads, with the round trip
     - 36
   * - load coefficients
     - 4
   * - total with D = 3
     - 84

The 150 MHz grade (release 2.0) has the same function and budget. Its fit
forms each subtraction in two halves, one a cycle, so the interpolation
divide takes one cycle more, and the ``workload`` run at 6.66 ns measures
4,171 cycles a pixel against 4,170 for release 1.x. Its other register
stages move logic between existing registers and add no cycle, and the
Goertzel loop keeps its eight registers. Its tracker compares the chosen
context's search width with each width when it registers the choice, so
that a pixel start waits neither for the context select nor for the
compare with ``K_max``.

The cosine server grants a lane all ``8 x D`` reads of its turnaround as one
burst. Lanes that finish together are delayed once, by up to ``8 x D`` cycles
for each lane ahead, and are at least that far apart afterwards.

The testbench's ``workload`` run interleaves four lines of at least eight
pixels each without output back-pressure and prints
``FIGURE lane_cycles_per_pixel N``. ``N`` is, over the lines, the largest
mean interval in ``clk`` cycles between consecutive results of one line,
counted from the second result of that line, that is
``(t_last - t_first) / (results - 1)``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Use
   * - window table
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 1
     - window coefficients, written over APB
   * - cosine table
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - quarter-wave cosine and slope, written over APB
   * - previous line
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1
     - last thickness and line of each column
   * - gate buffers
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 2 a lane
     - double-buffered gates

Every SRAM sits behind a wrapper that ties ``A_DLY`` high, sets all mask
bits, and raises ``A_MEN`` only in a cycle with a read or a write. Its output
is captured by a register next to the macro with no logic in between, so
read data is available two cycles after the read. The read takes up to
5.46 ns from ``A_CLK`` at the slow corner (256x64), and address, data and mask
inputs need up to 1.38 ns of hold there.

Memory BIST runs March C- on every SRAM through its BIST port:
``up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)``, in one pass,
``w0`` writing all-zero and ``w1`` all-one words. It may start only while the
engine is idle. It blocks input and APB table access while it runs, opens every lane's clock
gate, and leaves every SRAM's contents destroyed, so you must reload both
tables and issue a frame start afterwards. The BIST enable of a macro
changes only with ``A_MEN`` and ``A_BIST_MEN`` low in the cycle before and
after.
