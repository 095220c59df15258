Verification
============

The testbench ``tb/karlo_tfm_tb.sv`` drives the top level through its ports
and compares every result with vectors that the reference model writes. The
lanes are tested where they stand, inside the top. You select a run with
``+test=NAME``, and it reads ``tests/cases/NAME.script.hex`` and
``tests/cases/NAME.expect.hex``. A run ends with ``BENCH PASS`` or
``BENCH FAIL`` and has a watchdog of its own.

The files in ``tests/cases/`` are generated and are committed with their
generator. You regenerate them with ``make vectors``, which runs
``model/make_cases.py``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - four interleaved lines of eight pixels, no back-pressure, all lanes,
       with ``FIGURE lane_cycles_per_pixel`` printed at the end
   * - ``partial``
     - one line on one lane, as in a single-line encoder scan
   * - ``idle``
     - configuration and tables loaded, no frame, clocks running
   * - ``mbist``
     - memory BIST from APB, every SRAM passes, one line a SRAM, a BIST start
       swept over the arrival of a gate's first beat
   * - ``registers``
     - every register and both tables read back, unmapped addresses, reset
       values
   * - ``backpressure``
     - ``thk_ready`` held low, then every lane back within 4,206 cycles a
       pixel after one pixel
   * - ``malformed``
     - early ``wave_last``, missing ``wave_last``, the gate-error flag on
       exactly the affected results, the error count
   * - ``tracking``
     - loss of lock on noise-only gates, a step change of thickness, walls at
       ``S_min`` and ``S_max``, seven new lines on one lane and the last four
       of them back, each resuming from the context that the lane kept
   * - ``enables``
     - lane enables changed in traffic, with one and with three lanes on four
       interleaved lines, a line returning to a lane that still holds it,
       first beats held while their lane has no credit or no lane is enabled,
       enables written while a first beat waits
   * - ``resets``
     - each reset alone in mid-traffic at its minimum length, both together
       from a random point, an access in the first cycle after each reset,
       tables overwritten before each core reset and reloaded after it, a
       core reset swept over the handshake of reads and writes
   * - ``frames``
     - frame start with pixels still in the lanes, a one-line scan that
       repeats its line number, change saturation at both limits, results of
       one column back to back
   * - ``search``
     - ``K_max`` lowered between two pixels of a line whose context holds a
       wider search width, at ``h0`` 0 and 3, every candidate between
       ``S_min`` and ``S_max``

Script format
-------------

Both files hold one hexadecimal word a line, for ``$readmemh``. A script
word holds an opcode in bits 31:24 and an argument ``A`` in bits 23:0, and
some opcodes are followed by more words. The bench runs the script on the
input side while a checker takes results on the output side. Each result is
compared with the next word of the expect file, which holds 64-bit words.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Words after it
     - Action
   * - 0x00
     - ``END``
     - none
     - wait until every expected result has arrived, check that no other
       result follows for 10,000 cycles, print the figures, pass
   * - 0x01
     - ``APB_WRITE``
     - address, data
     - write, then check ``apb_pslverr`` against ``A[0]``
   * - 0x02
     - ``APB_READ``
     - address, data, mask
     - read and compare the masked data. ``A[0]`` is the expected
       ``apb_pslverr``. With ``A[1]`` set either response is accepted, and the
       data is checked only without an error.
   * - 0x03
     - ``APB_POLL``
     - address, data, mask, limit
     - read until the masked data matches, failing after ``limit`` reads
   * - 0x04
     - ``GATE``
     - tags, then ``A[8:0]`` data words
     - send ``A[8:0]`` beats (1 to 256). ``A[9]`` sets ``wave_last`` on the
       final beat. The tag word holds the line in bits 31:16 and the column
       in bits 15:8.
   * - 0x05
     - ``IDLE``
     - none
     - keep the input idle for ``A`` cycles
   * - 0x06
     - ``WAIT_RESULTS``
     - none
     - wait until ``A`` results have arrived since the start
   * - 0x07
     - ``CORE_RESET``
     - none
     - hold ``rst_n`` low for ``A`` ns from a random point in a ``clk``
       cycle, in the middle of whatever is in progress
   * - 0x08
     - ``EXPECT_FROM``
     - none
     - compare the next result with expect word ``A``, dropping the results
       of the interrupted segment that never came
   * - 0x09
     - ``APB_RESET``
     - none
     - hold ``presetn`` low for ``A`` ns
   * - 0x0A
     - ``BOTH_RESET``
     - none
     - hold both resets low for ``A`` ns, starting at random points up to
       ``A/2`` ns apart
   * - 0x0B
     - ``READY_MODE``
     - none
     - ``thk_ready``: 0 always high, 1 held low, 2 high half the time at
       random
   * - 0x0C
     - ``PACING``
     - none
     - up to ``A`` idle cycles between beats, at random
   * - 0x0D
     - ``FIGURE_BEGIN``
     - none
     - results from here on count for ``lane_cycles_per_pixel``
   * - 0x0E
     - ``INTERVAL_LIMIT``
     - none
     - from the third result of each line after this word, each interval
       between results of that line must be at most ``A`` cycles
   * - 0x0F
     - ``REPORT_BIST``
     - none
     - read ``STATUS`` and ``BIST_FAIL``, print one line for each SRAM, and
       fail unless the BIST is done and every SRAM passed
   * - 0x10
     - ``APB_PARALLEL``
     - address, data
     - start an APB write and go on with the next word without waiting for it
   * - 0x11
     - ``ACCESS_RESET``
     - address, data, offset
     - start an APB access, a write of data with ``A[0]`` and a read
       otherwise, and hold ``rst_n`` low for ``A[23:8]`` ns from ``offset``
       ps after its setup edge. It must not be abandoned. Without
       ``apb_pslverr`` a read must return data. With ``A[1]`` (``ID``) it
       must end without ``apb_pslverr``.
   * - 0x12
     - ``OFFER``
     - tags, data
     - offer a first beat for ``A`` cycles and fail if it is taken. It stays
       offered for the next ``GATE``, which must start with the same beat.
   * - 0x13
     - ``BIST_RACE``
     - tags, 256 data
     - write ``COMMAND`` = 0x2 and offer a 256-beat gate ``A`` ``clk`` edges
       after the write's setup edge, reading ``STATUS`` until the BIST is
       seen to end. If the BIST started, the first beat must be taken after
       the last read that saw it running, and the gate's result is not
       compared. At ``END`` the run fails unless both outcomes were seen.

A command that follows a reset starts in the first ``clk`` cycle after that
reset is released. While ``rst_n`` is low the bench checks that
``wave_ready`` and ``thk_valid`` are low, and it accepts no result until the
next ``EXPECT_FROM``.

Thin-wall count checks
----------------------

Each run also reads ``tests/cases/NAME.thin.hex``, which the model writes,
and fails when the file is missing or short.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - ``THIN_LIMIT`` written before the script, or 0 for no write
   * - 1
     - results below the limit over the run, as the model counts them
   * - 2
     - options: bit 0 runs ``NAME.thin.script.hex`` in place of
       ``NAME.script.hex``, bit 1 searches for the clear cycle when the held
       output is released

The model picks each limit from the run's own results. One locked result lies
exactly at the limit, some locked results lie below and above it, and at
least one result without lock lies below it. In ``frames`` the limit is
40,000, above 0x7FFF, so a signed comparison fails there. ``idle`` has no
results and ``registers`` sets its limit from its script, so both write none.

.. list-table::
   :header-rows: 1

   * - Run
     - ``THIN_LIMIT``
     - Results below it
   * - ``workload``
     - 10,345
     - 14
   * - ``partial``
     - 10,326
     - 5
   * - ``mbist``
     - 10,354
     - 7
   * - ``backpressure``
     - 10,136
     - 15
   * - ``malformed``
     - 9,784
     - 2
   * - ``tracking``
     - 15,655
     - 17
   * - ``enables``
     - 9,750
     - 5
   * - ``resets``
     - 9,990
     - 2, all before the first core reset
   * - ``frames``
     - 40,000
     - 9
   * - ``search``
     - 49,091
     - 1

The bench keeps its own count. It counts every result that it takes with the
lock bit set and a thickness below the limit that stood when the result was
loaded on the output. A core reset clears its limit and count, and a
``COMMAND`` write with bit 3 clears its count. After the last result of every
run the bench:

#. compares its number of results below the limit with the model's figure
#. reads ``THIN_LIMIT`` and ``THIN_COUNT`` and compares them with its own
   limit and count
#. if the count is not zero, writes its inverse to ``THIN_COUNT`` and then
   clears ``GATE_ERRORS``, and reads the count unchanged after each
#. clears the count with ``COMMAND`` bit 3 and reads zero

Every access must complete without ``apb_pslverr``. In ``resets`` the first
core reset clears the limit, so the end reads a limit and a count of zero.

The script of ``registers`` (``registers.thin.script.hex``) reads ``ID`` as 0x4B540002 and both
new registers at their reset value of zero. It writes ``THIN_LIMIT`` with the
four patterns and reads them back masked to 16 bits, reads it at a byte
offset, writes ``THIN_COUNT`` and reads it unchanged, and writes ``COMMAND``
bit 3, all without ``apb_pslverr``. 0x040 takes the place of 0x038 among the
unmapped addresses.

In ``backpressure``, while the queued results are released, the last held
result is judged against a changed limit. The bench writes ``THIN_LIMIT`` 0
while that result waits, takes it, and writes the limit back. The result was
loaded with the old limit, so it must still count.

Clear in the cycle of a counted result
--------------------------------------

The interface gives no fixed number of cycles from an APB write to its effect
in the ``clk`` domain, so the bench cannot place a counted result in the
clear's cycle beforehand. It finds that cycle in ``backpressure``, where
results queue behind a low ``thk_ready``, before it releases them. Each trial
starts a ``COMMAND`` write with bit 3 at the same phase of ``clk``, takes one
held result below the limit at a chosen ``clk`` edge after the edge that
samples the request, and then reads ``THIN_COUNT``. Every trial starts with a
count of at least one, because the bench takes one more result without a
clear when a trial has left zero.

.. list-table::
   :header-rows: 1

   * - Result taken
     - ``THIN_COUNT`` read
   * - before the clear's cycle
     - 0
   * - in the clear's cycle
     - 0, or the old count plus one if the count wins
   * - after the clear's cycle
     - 1

A trial that reads 1 at edge n + 1 and one that reads 0 at edge n together
show that the result taken at edge n met the clear, and that the clear won.
Any read above 1 fails the run. The bench checks at each trial that the
request and the ready pulse fall on the planned edges. The search starts at
edge 5 and goes at most to edge 40. It fails when the held results run out.
On the release 1.1 RTL two trials were enough. Edge 5 read 1, edge 4 read 0,
so the clear reaches the count at the fourth ``clk`` edge after the request is
sampled.

Coverage and mutants
--------------------

``THIN_COUNT`` saturates at 0xFFFF, which takes 65,535 counted results. The
longest run has 57 results, so no run of the bench reaches the saturation.
The model's own test checks the rule on a synthetic list. Coverage does not
report the gap, because the saturation is a term of the count's sum, which
line and branch coverage do not split, and no coverage exclusion was needed.
No mutant of the bench's draw and no run of the bench sees the count at
0xFFFF either; in the design the saturation rests on the model's test and
on sign-off's ``rtl`` and ``equiv`` checks, which compare the layout with the
RTL and with its synthesis.

.. list-table::
   :header-rows: 1

   * - Check of the top (run ``release_1_2c``)
     - Result
     - Bar
   * - bench (``make bench``)
     - 16 of 16 items, every run passes
     -
   * - coverage, lines / branches
     - 99.5% / 99.1%
     - 90% / 90%
   * - mutants, all modules / control
     - 26 of 30 / 16 of 20
     - 26 of 30 / 14 of 20

The draw holds no mutant of the thin-wall logic. Its eight survivors are
four registers without a reset that the bench cannot start from another
value (``fail_q`` of a lane's BIST engine, the first stages of two APB
synchronizers and the order FIFO's entries), ``lane_reset_hold[2]`` stuck
at 0 in ``clock_reset``, which shows only when the lane reset flop powers
up low, the Goertzel loop's ``loop_step`` and a tracker context's ``take``
stuck at 1, and ``first_in`` stuck at 1 in the window unit's ``waiting``
term, which only reloads the held line in the middle of a gate. Scratch
edits of the release 1.1 RTL (not committed) stood in for mutants of the
thin-wall logic, with the eleven runs of that bench. Each one failed it in
the runs shown, and they were not repeated on release 1.2.

.. list-table::
   :header-rows: 1

   * - Edit
     - Runs that fail
   * - count without the lock bit
     - 8 of 11, every run with a limit except ``resets``
   * - compare at ``thk_ready`` with the present limit
     - ``backpressure``
   * - count wins over a clear in the same cycle
     - ``backpressure`` (``THIN_COUNT`` 2 in the clear search)
   * - signed comparison
     - ``frames``
   * - ``<=`` in place of ``<``
     - 8 of 11, every run with a limit except ``resets``
   * - ``THIN_LIMIT`` without reset
     - ``resets``
   * - count cleared by a frame start
     - ``frames``
   * - register decode of release 1.0, without words 14 and 15
     - 11 of 11

Planted faults
--------------

Sign-off's ``faults`` check plants each patch that a configuration names
under ``[[fault]]`` in a copy of the project and needs the bench to fail
with it. ``make faults`` and ``make grade-faults`` run the check in ``make
test``. The grade's patches (``*_150.patch``) plant the same faults in
``build/grade/src``.

.. list-table::
   :header-rows: 1

   * - Patch in ``tests/faults/``
     - Fault
     - Run named as failing
   * - ``stuck_sram_bit.patch``
     - data bit 9 stuck at 0 in the model of every 256 x 32 SRAM
     - ``workload``
   * - ``tracker_age_down.patch``
     - the tracker ages a lane's younger contexts down instead of up
       (``rtl/lane/tracker.sv``), so a new line on a full lane no longer
       replaces the least recently used context
     - ``tracking``
   * - ``tracker_shift_stale_150.patch``
     - the grade's tracker compares the chosen context's search width as it
       was before the edge, so in the cycle after a fit ends the registered
       compares can differ from the width that the context now holds
     - ``workload``, by the tracker's assertion that the registered
       compares agree with the chosen context's width

With the ``tracking`` vectors that ended after lines 0x9C40 to 0x9C43, every
run passed with the tracker fault, and the ``faults`` check failed on it.

Own checks
----------

Sign-off runs the testbench on the RTL and on both netlists, and it checks
coverage, mutants, equivalence and timing of each level. The scripts below
cover what it does not measure. Each prints its progress and ends with a
``PASS`` or ``FAIL`` line, and a missing input is a failure. ``make
signoff`` runs those that read final databases after both sign-off runs,
and ``make test`` runs those with a ``-rtl`` or ``-placed`` target.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - What it checks
   * - ``reset-x-rtl``, ``reset-x``
     - ``scripts/reset_x.py``
     - Icarus from an all-X start, resets held for their minimum length.
       Every control output of both levels is 0 or 1 from the end of reset,
       on the RTL, on the lane's final netlist and on the top's final
       netlist with the lane netlist in all four lanes, where the lanes'
       control outputs are also checked at their boundaries. ``scan_out``
       is shift data and is not checked, because a chain may end on a data
       register without reset.
   * - ``apb-reset-rtl``
     - ``scripts/apb_reset.py``
     - Icarus on the APB interface and the core registers with their reset
       synchronizers, each path from the APB side into the core delayed on
       its own by up to one core period. ``presetn`` falls at 64 points over
       four core periods after a ``LANE_ENABLE`` write raises its request,
       with 16 draws of the delays at each. Every copy that the core takes
       must be the access that was sent, and the settings must show the
       whole write or none of it. The sweep must see both.
   * - ``mbist-netlist``
     - ``scripts/mbist_netlist.py``
     - memory BIST started from APB on the top's final netlist with the
       lane netlist in all four lanes, and from the lane's ports on the lane
       alone, with one line a SRAM and its fail bit, and every address
       written and read by March C-
   * - ``sram-enables-rtl``, ``sram-enables``
     - ``scripts/sram_enables.py``
     - no SRAM is enabled in a cycle without a read or write, over every
       testbench run, on the RTL and on the final netlists
   * - ``scan-shift-placed``, ``scan-shift``
     - ``scripts/scan_shift.py``
     - every chain traced from ``scan_in`` to ``scan_out``, every scan flop
       on exactly one chain, and a pattern shifted through each chain of the
       flat design in shift mode
   * - ``lane-timing``
     - ``scripts/lane_timing.tcl``
     - setup and hold of the routed lane on the flow's own extraction, one
       corner a session, in every mode. Setup must keep 0.05 ns at the slow
       corner and hold 0.05 ns at the fast corner in ``func`` and
       ``mbist``, and both must be positive in ``shift``.
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - setup and hold of the top with the four lane netlists, each level's
       sign-off parasitics, every mode at both corners. A driver with loads
       and without full parasitics fails the run.
   * - ``clock-spread``
     - ``scripts/clock_spread.tcl``
     - insertion delay from ``clk`` (at most 5.1 ns) and skew (at most
       0.8 ns) over every register and SRAM clock pin of the flat design
   * - ``clock-gates``
     - ``scripts/clock_gate_share.tcl``
     - at least 90% of the flops of the flat design behind clock gates
   * - ``workload-power``
     - ``scripts/workload_power.py``
     - standard-cell power of the final netlists at the typical corner in
       ``workload``, ``partial`` and ``idle``, each with its own activity
       from a gate-level run, idle at most 15% and partial at most 40% of
       full load
   * - ``pass-through``
     - ``scripts/pass_through.tcl``
     - the drop along the north lanes' TopMetal1 straps for the current of
       the spine and the south lanes, which counts in the top's share
   * - ``ir-budget``
     - ``scripts/ir_budget.py``
     - static IR drop per rail at 1.25 times full load against 2%, from the
       lane's and the top's sign-off drops and the drops along the lane
       straps, each scaled from its sign-off power

Each script was seen to fail on a bad input: a cut chain link and a clock
gate held closed (scan), a register without its reset (four-state), an
SRAM held enabled (enables), a held APB access cleared by ``presetn`` (APB
reset), a stuck SRAM data bit (BIST), every flop moved
ahead of its gate (clock gates), a net taken out of a SPEF (flat timing and
clock), the lane of run ``release_1_0c`` with setup at -0.110 ns (lane
timing), tighter limits (power, skew, pass-through, IR) and a missing
database (all).

Checks of the 150 MHz grade
---------------------------

The grade (release 2.0) is tested with the release testbench unchanged.
``make grade-src`` copies the release sources to
``build/grade/src`` and applies ``grade/lane.patch`` and
``grade/top.patch``. The grade's design descriptions
(``designs/fit_lane_150.json``, ``designs/karlo_tfm_150.json``) give
``clk`` a period of 6.66 ns, so sign-off runs every testbench run at that
period, and ``make grade-bench``, ``make grade-coverage`` and ``make
grade-mutants`` run sign-off's checks on the grade's RTL.

The own checks of the grade are the release targets with ``grade-`` in
front (``make grade-own-checks`` runs them all). They read the grade's
final databases, sign-off reports and configurations, take the core
period from the grade's design description, and pass it to every timing
session in ``KARLO_CLK_PERIOD_NS`` and to every testbench run as
``+period_ns``. ``grade-workload-power`` fails unless the testbench's own
line shows that period. Two checks are the grade's own:

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - What it checks
   * - ``grade-periods``
     - ``scripts/bench_periods.py``
     - the testbench runs ``resets`` (seed 3) and ``registers`` on the
       grade's RTL at 7.35, 6.9 and 6.66 ns, since at 6.66 ns ``pclk`` is
       within 0.02 ns of three core periods and the APB crossing sees
       nearly one phase only
   * - ``fit_lane_150-check``, ``karlo_tfm_150-check``
     - ``scripts/check_floorplan.tcl``
     - the floorplan and scan targets of the placed level, and its outline,
       the layer and shape of every signal pin, the pin order along each
       edge and the macro places against release 1.0 (the committed LEF
       and ``grade/*_macros.csv``)

``make grade-lef-compare`` (``scripts/lef_compare.py``) compares the
outline and every pin of the grade's abstracts, supply pins included,
with the release 1.0 LEF. ``make grade-power-window`` measures the
sustained windows of the grade's ``[power]`` tables from a ``workload``
run at 6.66 ns and says whether the configurations hold them.

``grade-periods`` was seen to fail on a copy of the sources with another
``ID`` and on a run cut short, the floorplan comparison on a LEF with one
pin moved by 0.48 um and a macro list with one SRAM moved, and the LEF
comparison on the same LEF.

Liberty revisions
-----------------

The flow, the hand-off views and every own check read the standard-cell
Liberty of the PDK (revision 0.1.4). Sign-off reads the copy in the flow
platform (revision 0.1.3). Both have the same delay tables, but revision
0.1.4 gives each input pin a capacitance range of about 10% either side of
its nominal value where 0.1.3 gives one value, and OpenSTA takes the upper
bound for late arrivals and the lower bound for early ones. The PDK's
revision is therefore the stricter one for setup and for hold, and the
design is closed against it. ``make liberty-case`` shows the difference on
one buffer that drives both inputs of a NAND:

.. list-table::
   :header-rows: 1

   * - Liberty
     - Load of the buffer
     - Arrival, late / early
   * - PDK, revision 0.1.4
     - 4.80 to 6.24 fF
     - 0.2368 / 0.1929 ns
   * - flow platform, revision 0.1.3
     - 5.36 to 5.66 fF
     - 0.2326 / 0.1963 ns

On the routed lane the same ranges put 39.0 fF on a net that sign-off
reads at 37.0 fF, and stage delays 2 to 5% longer (run ``lane_eco``). Own
timing figures, such as ``lane-timing`` and ``flat-timing``, therefore sit
a little below sign-off's for the same path.
