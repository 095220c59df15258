Design review
=============

The implementation plan was checked against the requirements before design
work began. Each row below is a fault that was shown with a concrete case.
Rows R1 to R13 are the findings of the design review of the implementation
plan, and rows C1 to C6 come from a second reading of the plan. Row C7 comes
from a gate-level simulation from a random start state, and row C8 from the
flat timing of a release run. Rows E1 to E5 are the findings of the review
of the release 1.1 plan, which adds the thin-wall count by a functional ECO
on the routed release 1.0 top. Rows G1 to G5 are the findings of the
review of the release 2.0 plan, the 150 MHz grade of the release 1.1
engine. Every fix is part of
the specification, the interface description or the floorplan and clocking
description.

The last column says whether the covering run has landed, and names the
run record that shows it. A run named in code type in the fourth column is a
testbench run from the section "Runs" of the verification description. The
other entries are checks of the flow and of sign-off. Rows still marked
planned wait for runs that have not been made.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 14 5

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - One line on one lane with no input gaps. The next gate's first beat is
       accepted before the commit and a low ready from the lane have come back
       across the window pipeline and the 1 mm dealer bus, so it overwrites a
       full buffer.
     - high
     - The dealer holds two buffer credits a lane. A credit is taken at a
       gate's first beat and returned by the lane's one-cycle
       ``gate_release``.
     - ``partial``, ``workload``, ``enables``
     - passes in ``bench``
   * - R2
     - After the last pixel of a line or frame the lane holds no gate, so its
       root clock gate closes during the turnaround. The fit and the result
       freeze and the in-order collector waits forever. Clearing a lane
       enable in the middle of a line does the same.
     - high
     - The lane clock gate stays open while ``lane_busy`` is high, the
       dealer has a write or commit pending, or the lane is held in reset.
       Enables only choose the lane of a new line, and a disabled lane
       finishes what it holds.
     - ``partial`` and ``frames`` (every result drained at the end),
       ``enables``
     - passes in ``bench``
   * - R3
     - Four interleaved lines with lane 3 idle. Lines 0 and 3 alternate in
       lane 0, whose single tracker restarts on every pixel and never locks.
     - high
     - A lane keeps tracker contexts for its four most recent lines, tagged
       by line number.
     - ``enables`` (one and three lanes on four lines)
     - passes in ``bench``
   * - R4
     - After an output stall the lanes resume together and share the
       single-port cosine SRAM read by read. They stay in step at about
       4,284 cycles a pixel.
     - medium
     - The cosine server grants a lane all reads of its turnaround as one
       burst, so the contention is paid once. The workload figure is taken
       without back-pressure.
     - ``backpressure``
     - passes in ``bench``
   * - R5
     - A gate with ``wave_last`` on beat 200 is counted, but its result
       leaves without a flag.
     - medium
     - The order FIFO carries the gate-error bit with the lane number.
     - ``malformed``
     - passes in ``bench``
   * - R6
     - BIST may start only while idle, when every lane clock gate is closed,
       so the lanes never see ``bist_start`` and eight SRAMs stay untested.
       In shift, scanned enables and the registered lane reset close gates
       and pulse resets.
     - high
     - BIST and ``test_mode`` open every lane gate. The gates' test enable is
       ``test_mode``, and in test mode the lane reset and the reset
       synchronizers are bypassed by ``rst_n``.
     - ``mbist`` on RTL and on every netlist, scan shift simulation through
       every chain
     - ``mbist`` passes on the RTL and on the lane's final netlist
       (``fit_lane_final``). The scan shift passes through all 12 chains of
       the flat design with both final netlists (``release_1_0c``,
       ``release_1_0e``), and
       ``mbist`` passes on the top's final netlist (``karlo_tfm_route``,
       ``karlo_tfm_final``).
   * - R7
     - A core reset at beat 100 of a gate. The held beat 100 is then taken
       as beat 0, and from there on every gate spans two pixels. A gate
       without ``wave_last`` overruns its buffer.
     - high
     - A gate ends at ``wave_last`` or at its 256th beat, takes its tags from
       its first beat, and is zero-filled and flagged when malformed.
     - ``resets``, ``malformed``
     - passes in ``bench``
   * - R8
     - On loss of lock the step doubles to its maximum and the lowest
       candidate reaches zero. The bins sit at DC and the divider gets K/0.
     - medium
     - The center is clamped so that every candidate lies between
       ``S_min`` > 0 and ``S_max``, with ``(h0 + 7) * S_max`` below half the
       sampling rate, and the divider saturates.
     - ``tracking``
     - passes in ``bench``
   * - R9
     - Two 700 um lane rows, a 180 um spine and two 17.5 um margins make
       1,615 um, more than the 1,575 um outline.
     - high
     - The outline is 3,270 x 1,635 um, with a 500 um column and a 200 um
       spine.
     - floorplan check in CI on the placed lane and top
     - passes at placement in ``fit_lane_place`` and ``karlo_tfm_place``
   * - R10
     - The 118.78 um tall previous-line SRAM with the platform's 40 um halo
       needs 199 um, more than the spine, and its 346 pins on one edge
       cannot escape.
     - medium
     - The previous-line SRAM is turned by 90 degrees in the west column
       with its pins toward the logic. Spine macros get a 15 um halo. The
       fallback is a 240 um spine that holds it.
     - floorplan check in CI, global route of the top without overflow
     - passes at placement in ``karlo_tfm_place``. The top's global route
       ends without overflow (``karlo_tfm_route``, ``karlo_tfm_final``,
       ``release_1_0``, ``release_1_0e``).
   * - R11
     - The top has only horizontal TopMetal2 over the lanes, so the spine and
       the south row are fed 880 um from the north edge. The column alone
       uses about 0.7% of the top's 1.0%, and stock lane straps (2.2 um at
       75.6 um) exceed the lane's 0.6%.
     - high
     - The lanes' TopMetal1 straps carry the current south. They are sized
       for the pass-through current and are symmetric about the lane's
       vertical center line. Their pass-through drop counts in the top's
       share.
     - IR drop at both levels with the five north taps as the only sources,
       pass-through estimate recorded with the top's figure
     - the lane's drop passes its 0.6% (``fit_lane_final``). With the
       spine straps continuing the lanes' straps, the top, fed only at its
       five taps, drops 0.39% on VDD and 0.34% on VSS, and the pass-through
       adds 0.18% and 0.19% (``karlo_tfm_final``).
   * - R12
     - The 2.9 ns budget, if counted from the clock port, would cap the
       insertion delay near 2.95 ns.
     - rejected
     - None needed. Budgets count from the mean clock arrival at the port
       registers. The lane clock pin moves to the center of its port edge,
       which shortens the longest trunk.
     - sign-off timing of the top (sdc and clocks)
     - ``sdc`` and ``clocks`` pass at both levels (``release_1_0c``,
       ``release_1_0e``).
   * - R13
     - The plan quoted 5.3 ns SRAM access and 0.9 ns hold. The Liberty gives
       up to 5.46 ns (256x64) and 1.38 ns at the slow corner, and the fast
       SRAM view is at -55 C.
     - medium
     - The plan uses the Liberty figures, keeps SRAM clock slew near 0.1 ns,
       budgets hold buffers and reads the -55 C view for the fast corner.
     - sign-off timing at both corners in every mode, SRAM read paths in the
       run record
     - ``slack`` passes at both levels in every mode at every corner
       (``release_1_0e``): setup +0.512 ns and +0.553 ns, hold +0.129 ns
       and +0.152 ns. Flat timing passes at +0.329 ns setup and +0.098 ns
       hold (``release_1_0e``). In ``release_1_0c`` flat setup had missed
       by 0.105 ns inside each lane, closed under C8.
   * - C1
     - A wall whose spacing lies within half a maximum step of ``S_min`` or
       ``S_max`` never locks. The clamp holds the widest comb in place and
       the peak stays on the edge candidate.
     - medium
     - A strong peak at a clamped limit narrows the search, and at the
       minimum step it is accepted as locked.
     - ``tracking``
     - passes in ``bench``
   * - C2
     - The port budgets had no stated clock reference, so a neighbour could
       not tell how early its own registers must be clocked.
     - medium
     - Budgets count from the mean clock arrival at the port registers, as
       in R12. The neighbours clock their registers with the latency that the
       hand-off states for each corner, which the integration notes require.
     - sign-off timing (sdc and clocks), latency per corner recorded at
       clock tree synthesis
     - the top's views state the mean clock arrival at its registers for
       each corner, 3.58, 2.27 and 1.55 ns for ``clk`` at the slow,
       typical and fast corners, and the integration notes give them
       (``release_1_0e``)
   * - C3
     - The change between two 16-bit thicknesses needs 17 bits. With 40,000
       followed by 2,000 it wrapped and read as a gain.
     - high
     - The difference is formed on 17 bits and saturated to 16.
     - ``frames``
     - passes in ``bench``
   * - C4
     - An asynchronous core reset during an SRAM access can corrupt its
       contents, and software was not told to reload.
     - medium
     - SRAM contents are undefined after a core reset. Software reloads both
       tables and issues a frame start.
     - ``resets`` (tables overwritten before each core reset and reloaded
       after)
     - passes in ``bench``
   * - C5
     - A line that comes back to a lane that still holds its tracker context
       resumes from stale state.
     - high
     - ``gate_new_line`` restarts tracking, and frame start empties the
       dealer's line map.
     - ``enables``, ``frames``
     - passes in ``bench``
   * - C6
     - Frame start was not ordered against pixels still in the lanes, so
       late results of one frame were compared with the next.
     - medium
     - Frame start applies at a gate boundary and passes through the order
       FIFO as a mark.
     - ``frames``
     - passes in ``bench``
   * - C7
     - From a random start state the lane reset can be low from power-up.
       A lane whose gate stays closed through reset is never clocked in
       reset, keeps the request that its random state holds, and takes the
       cosine SRAM from the APB port, whose write then times out.
     - medium
     - Each lane gate stays open while its lane reset is held, so the lanes
       are clocked in reset as the top is. The datapath's simulation checks
       start only after a reset has been seen.
     - ``gatesim`` from random start states on the synthesized and final
       netlists
     - passes, all 22 gate-level items from four start states at each
       level (``karlo_tfm_final``, ``release_1_0``, ``release_1_0b``,
       ``release_1_0c``, ``release_1_0e``)

   * - C8
     - The lane passed sign-off at +0.047 ns, but the flat check and the
       flow's own timing read -0.110 ns on ``fit/_5906_`` (``select``) to
       ``fit/_5743_`` (``remainder``), through 29 repair buffers in series
       within 35 um. Sign-off reads the flow platform's standard-cell
       Liberty (revision 0.1.3), the flow and the own checks the PDK's
       (revision 0.1.4), whose input capacitance ranges make every stage 2
       to 5% slower.
     - high
     - Setup repair runs without its buffer move, which had strung 278
       buffers in 18 local chains. The fit's energy select is also held
       one-hot. The lane repairs to 0.8 ns of transition with a 0.12 ns
       hold margin, and is closed against the PDK's revision. The own
       check ``lane-timing`` holds it to 0.05 ns of setup and hold.
     - ``lane-timing`` and ``flat-timing``
     - passes: lane timing +0.213 ns setup and +0.090 ns hold, flat
       +0.213 ns and +0.096 ns (``release_1_0d``); lane timing and flat
       +0.329 ns setup and +0.098 ns hold with the lane's clock split
       (``lane_split``, ``release_1_0e``)

   * - E1
     - Software writes ``THIN_LIMIT`` at 0x038 and reads ``THIN_COUNT`` at
       0x03C. The APB decode answers only words 0 to 13 through the
       handshake, so both accesses end locally with ``apb_pslverr``, the
       write is lost, and the limit stays 0, which counts nothing.
     - high
     - The patch widens the register decode in ``apb_interface`` to words
       14 and 15, and the ECO replaces every cone that the wider decode
       changes.
     - ``registers`` on the ECO top's RTL and final netlist
     - passes in ``eco-bench`` on the patched RTL (15 of 15 items), and
       ``gatesim`` passes on the final netlist of the ECO top in run
       ``release_1_1c`` (22 of 22 items)

   * - E2
     - The limit is needed in ``result_collector`` and the counted event in
       ``core_registers``, and neither has a port for them, so the patch
       cannot be written in those two modules alone.
     - high
     - ``karlo_tfm`` gains the nets ``thin_limit`` and ``thin_counted`` and
       is part of the patch. The top is synthesized flat, so they are only
       nets in the netlist.
     - sign-off ``equiv`` of the ECO top against the synthesis of the
       patched RTL
     - passes on the final ECO top of run ``release_1_1c``. Before that,
       the 11 ``apb_prdata`` registers that the third development build's
       route differed in (run ``eco_patch``) were read data bits that the
       cone finder took as unchanged, because it read the prover's
       unproven points with a suffix and matched none of them

   * - E3
     - In shift, a chain that the copied flops join stops shifting.
       Synthesis gives plain flops and clock gates with the test enable
       tied low, the stitcher takes only scan masters, and ``scan_replace``
       cannot run once the grid exists.
     - high
     - The ECO swaps the copied flops to the release's scan master, ties
       each copied gate's test enable to ``scan_en``, and stitches the
       flops between two neighbours of one ``clk`` chain.
     - ``eco-scan-shift`` through every chain of the ECO top
     - passes: run ``release_1_1c`` stitched the 33 registers between
       ``_09493_`` and ``_09453_``, and ``eco-scan-shift`` shifts all 12
       chains, chain 9 in 413 clocks (+33)

   * - E4
     - A new gate hung on a full clock leaf breaks the fanout limit of 8,
       and the release 1.0 ECO's clock split then moves release 1.0 sinks
       to new buffers, which fails the ``[frozen]`` clock tree.
     - high
     - New gates hang only on leaves with fanout to spare (antenna diodes
       counted), the buffers under them are new cells, the new gates,
       buffers and sinks are listed under ``except``, and the ECO has no
       clock splitting or clean-up step.
     - sign-off ``frozen`` and ``electrical`` of the ECO top
     - ``frozen`` passes on the ECO top of run ``release_1_1c`` with the
       39 clock tree changes all new cells, and ``electrical`` finds no
       net over 8 loads (diodes aside) and no port without a buffer. Each
       new gate hangs on a release gate's own leaf, chosen by its
       registers' arrival, and the flat clock spread passes (4.273 ns of
       insertion delay, 0.538 ns of skew)

   * - E5
     - ECO timing repair resizes a release 1.0 driver that gained loads
       (the ``thk_ready`` input buffer, the APB write data drivers), and
       legalization moves the larger cell, which fails the ``[frozen]``
       placement. The release 1.0 ECO locks only cells whose master is
       unchanged.
     - high
     - Every release 1.0 cell is locked in every legalization of every
       ECO round, so it never moves. Holding the cells by
       ``set_dont_touch`` also barred the buffers that repair puts before
       their inputs (RSZ-3006), so repair runs with them free: the patch
       stage gives every resized release cell its master back, and a
       timing round keeps a new size only where the cell's new outline
       overlaps no other release cell or block. Each round stops if a
       release cell moved or went.
     - sign-off ``frozen`` with ``cells_moved`` = 0
     - ``frozen`` passes on the ECO top of run ``release_1_1c`` with
       cells_moved 0 and cells_resized 19, the release cells that the
       timing rounds resized in place
   * - G1
     - The plan booked about 0.45 ns from a rebuilt lane clock tree. With
       5% derates, launch and capture branches that part at the lane's
       clock port lose at most 0.05 x (1.98 + 1.98) = 0.2 ns, so the fit
       path would still miss by about 0.2 ns after that step.
     - high
     - Register stages come first: the fit unit's select, energy
       multiplexer and subtraction get one, and so does any path that a
       first placement at 6.66 ns shows failing by its logic depth. The
       clock step is booked at 0.15 ns at most, after reading the path
       report's reconvergence pessimism line.
     - the grade's placed timing at 6.66 ns before and after the RTL
       stages and the lane tree change
     - the runs have landed (``grade_lane``, ``grade_clock``): the fit
       unit's register stage took the lane at placement from -0.519 to
       -0.065 ns, the trunk spacing brought the mean arrival from 2.09
       to 1.75 ns and left the fit path's reconvergence credit at 0.10
       to 0.11 ns; the routed lane still misses by 0.287 ns
   * - G2
     - A stage on the dealer-to-lane bus delays ``gate_commit`` by one
       cycle, but the lane gate's enable at the top falls the cycle after
       the dealer sends it. An idle lane misses the commit, never releases
       its buffer, and the next pixel dealt to it holds ``wave_ready`` low
       for good.
     - high
     - Every stage between the top and a lane pin is matched in that
       lane's gate enable, a stage on ``res_valid`` and ``res_ready`` is a
       two-entry skid buffer, and the gate enable path is checked first.
     - ``partial``, ``idle``, ``enables`` and ``workload`` on the grade's
       RTL and final netlists
     - no stage is added between the top and a lane pin; the four runs
       pass on the grade's RTL (``grade-bench``) and on the final
       netlists of both levels (``gatesim``, 22 of 22 items each, runs
       ``grade_lane_g`` and ``grade_top``)
   * - G3
     - Power at 1.25 times full load comes from testbench activity. An own
       script that runs the testbench without the grade's period records
       136 MHz activity, about 9% low, and the IR budget with it.
     - medium
     - The testbench takes its period as a plusarg. Every own script that
       runs it for the grade passes 6.66 ns, and the power windows are
       measured again.
     - the grade's workload power record, whose testbench line shows
       ``clk 6.660 ns``
     - the windows are measured again at 6.66 ns (``make
       grade-power-window``), and ``grade-workload-power`` fails unless
       the bench prints the grade's period; on the final netlists of run
       ``grade_top`` it measured 238.3 mW full load with every bench run
       at ``clk 6.660 ns``
   * - G4
     - The plan committed the grade's GDS, netlist and SPEF, which the
       requirements keep out of the repository.
     - medium
     - LEF, Liberty, SDC and pin order are committed with a manifest of
       the checksums of the GDS, netlist and SPEF, as for release 1.x.
     - ``rebuilt`` in the grade's sign-off configurations, and the
       manifest compared in the release run
     - planned: the configurations compare the committed views, which a
       release run of the grade has not yet written
   * - G5
     - ``pclk`` at 20 ns is within 0.02 ns of three 6.66 ns core periods,
       so a run at the grade's period sees nearly one phase of the APB
       crossing.
     - low
     - The ``resets`` and ``registers`` runs on the grade's RTL also run
       at 7.35 ns and at 6.9 ns, off the 3:1 ratio.
     - ``make grade-periods``
     - passes on the grade's RTL, 6 of 6 runs at 7.35, 6.9 and
       6.66 ns

Note that the ``resets`` run covers C4 only through the reload rule. The
testbench drives the top through its ports and cannot corrupt the SRAM model
itself, so it overwrites the tables before each core reset and checks that
results are correct only after the reload.
