Run grade_lane_i: the grade's lane with the start width from registered compares
================================================================================

``grade_lane_i`` builds ``fit_lane_150`` (``fit_lane`` at 6.66 ns with
``grade/lane.patch``) by ``make`` with the tracker of commit ``96c6416``,
from synthesis to the hand-off views, and signs it off. It ran at 6
threads in a clone of the project outside the checkout, with a ``build/``
of its own:

.. code-block:: text

   make grade-src
   make build/fit_lane_150/6_place.odb
   make fit_lane_150-views build/fit_lane_150/6_final.gds
   signoff run signoff/fit_lane_150.toml -j 4 --out build/signoff/fit_lane_150

Synthesis and placement ran on a working tree that held the lane patch of
``96c6416`` before it was committed. The clone was then set to
``96c6416``, whose grade sources are the same byte for byte, and ``make``
kept both stages by their content stamps.

.. image:: fit_lane_150_grade_lane_i.png
   :width: 900

The start path
--------------

A pixel that resumes a line takes the smaller of the line's search width
and ``K_max`` (specification, sections Candidates and Tracker contexts).
In run ``grade_lane_h`` the tracker compared the chosen context's width
with ``cfg_step_shift_max`` after the context select, and chose between
the two shifted half steps by the result, all in the cycle of the pixel
start. The path from the ``chosen`` register through the select, the
compare, the shifter and the wide choice into ``half_step`` and
``first_spacing`` was the lane's worst at sign-off (-0.465 ns).

The grade's tracker now selects, in the cycle before, the width that the
chosen context holds after the clock edge, compares it with each of the
eight widths and registers the compares with the choice (``resume_at``
and ``resume_above``). At the start, ``K_max`` is decoded,
one AND-OR with the registered compares gives exactly one bit of the
start width, and one AND-OR of ``STEP_MIN`` gives the half step. The
release sources are unchanged.

Forms compared at placement
---------------------------

``scripts/start_step_paths.tcl`` reads a placed lane with the flow's
libraries, constraints and placement parasitics (slow corner, ideal
clocks) and gives the worst slack into the 34 start-step registers
(``half_step``, ``first_spacing`` and the fit's ``shift``) by start
family. Each form below was synthesized and placed with the same flow and
settings at 6 threads:

.. list-table::
   :header-rows: 1

   * - Tracker
     - Lane WNS / TNS
     - From ``chosen``
     - From ``cfg_step_shift_max``
     - From ``cfg_step_min``
     - From ``center`` (clamp)
   * - without the limit (release 1.1)
     - -0.036 / -0.075 ns
     - +1.119 ns
     - +1.834 ns
     - +2.842 ns
     - +1.259 ns
   * - compare after the context select (``grade_lane_h``, ``8918d38``)
     - -0.407 / -2.961 ns
     - +0.541 ns (13 endpoints below +1.0 ns)
     - +1.390 ns
     - +2.755 ns
     - +1.036 ns
   * - chosen width registered, compare at the start
     - -0.108 / -0.369 ns
     - +2.326 ns
     - +1.305 ns
     - +2.959 ns
     - not read
   * - compares after the select, registered (kept, ``96c6416``)
     - -0.036 / -0.155 ns
     - no path
     - +2.036 ns
     - +2.892 ns
     - +0.941 ns (2 endpoints below +1.0 ns)
   * - compares before the select, registered
     - -0.254 / -1.037 ns
     - no path
     - +1.196 ns
     - +3.148 ns
     - +0.940 ns

The first two rows were built again here from commit ``8918d38``, the first
with ``rtl/lane/tracker.sv`` of release 1.1; the second gives exactly the
placement figures of run ``grade_lane_h``. The third form (a register of
the chosen context's width, with the compare and the choice left at the
start) kept the compare between the port and a select of 33 loads, and
placement gave that port path 15 cells. Its lane reached global route at
-0.768 ns and -24.116 ns, all in the Goertzel datapaths, but the port
path from ``cfg_step_shift_max`` was the one that missed at sign-off in
run ``grade_lane_g`` from +1.834 ns at placement, so that form was
stopped in detailed routing. The fifth form moves the compares
ahead of the choice; it shortened the path into the compare registers
(+0.569 against +0.121 ns at placement), but its lane reached global route
at -1.007 ns and -35.315 ns against -0.893 and -41.516 ns for the kept
form, and it was stopped there. The ``center`` family is the clamp, which
loads ``first_spacing`` two cycles after the start from the center's
compares with the clamp limits; its logic is the same in every form.

In the kept form the choice path into the compare registers read -0.17 ns
after the clock tree (from ``_2333_``, the buffer's next-buffer register,
through the line match, the choice, the context select and the compare
into ``resume_at[3]``, launched 0.28 ns later than captured). After the
repairs of global route the worst path into any tracker register had
+0.108 ns, and the worst from ``cfg_step_shift_max`` +0.324 ns, with
global-route parasitics and the built tree (a probe on ``8_grt.odb``); the
fifth form read +0.038 and +0.323 ns there.

Checks of the form
------------------

- The bench passes 16 of 16 runs on the grade's RTL (``make
  grade-bench``), ``resets`` and ``registers`` pass at 7.35, 6.9 and
  6.66 ns (``make grade-periods``), and the workload's power windows are
  the same as before (``make grade-power-window``).
- The tracker asserts in simulation, from the first cycle after a reset,
  that the registered compares agree with the chosen context's width.
  The planted fault ``tests/faults/tracker_shift_stale_150.patch``, which
  compares the width as it was before the edge, is caught by that
  assertion in ``workload`` (``make grade-faults``, 3 of 3).
- A SAT proof in Yosys (``sat -prove``) of a module that holds both
  formulas as written here, the compare and choice of ``grade_lane_h``
  and the decode and AND-OR of the kept form, for every resumed width,
  resume bit, ``K_max`` and ``STEP_MIN``, found them equal and the start
  width one-hot. With ``>=`` changed to ``>`` in the kept form's decode
  the same proof failed. The proof reads that module, not the RTL text;
  sign-off's ``equiv`` check compares the RTL with the netlist.

Stages
------

Figures from the flow's own timing (slow corner setup, PDK Liberty, the
flow's extraction after routing).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Cells
     - Wall time
   * - placement
     - -0.036 ns
     - -0.155 ns
     - 41,531
     - 218 s
   * - clock tree
     - -0.336 ns
     - -2.956 ns
     - 44,026
     - 143 s
   * - global route
     - -0.893 ns
     - -41.516 ns
     - 44,216
     - 1,571 s
   * - detailed route (0 violations)
     - -0.299 ns
     - -1.149 ns
     - 44,225
     - 2,702 s
   * - timing ECO (no round kept)
     - -0.299 ns
     - -1.149 ns
     - 44,225
     - 1,167 s

After routing, setup misses at 8 endpoints, all in the Goertzel
datapaths, and no tracker endpoint is among the worst ten. Hold is
+0.323 ns at the slow and +0.087 ns at the fast corner. The views give a
mean register clock arrival of 1.581 ns at the slow corner. Cell area is
694,336 um2 (65.8% of the core with the SRAMs).

Timing ECO
----------

The ECO's first round repaired the slew, capacitance and fanout misses
and read -0.056 ns before it routed its changes, and -2.248 ns after:

.. code-block:: text

   eco: round 1 starts at setup WNS -0.299 ns, TNS -1.149 ns, hold WNS 0.087 ns, 6 slew, 1 capacitance and 1 fanout misses
   eco: round 2 starts at setup WNS -2.248 ns, TNS -25.190 ns, hold WNS 0.118 ns, 0 slew, 0 capacitance and 0 fanout misses
   eco: round 1 gains nothing, so its input stands

The worst path of that round runs through 38 ``eco1_rebuffer`` cells
(``sg13g2_buf_1``) in series, 5.6 ns in all, from
``g_datapath[0].datapath/_17168_`` to ``_17045_``: the ECO's setup
repair used ``repair_timing``'s buffer move, which the lane's own repairs
leave out since run ``release_1_0b`` for this reason, and the chain made
the side path the worst. The stage kept its input, so the routed lane
stands.

Sign-off
--------

``signoff run signoff/fit_lane_150.toml`` on this build gave SIGNOFF FAIL
with 25 checks passing, among them equivalence, LVS, DRC, antenna, gate
simulation, the bench, power (58.715 mW), IR drop and clocks (port skew
0.192 ns at the slow corner, mean arrival 1.67 ns). ``lock`` was not
applicable in the clone, which has no locked limits beside it:

.. code-block:: text

   OPEN  electrical   19 of 28 items passed, 605 s
   FAIL  slack        63 of 64 items passed, 607 s
           fail pending/*: nothing fails under the pending row fit_lane_150:slack: remove the row
   OPEN  mutants      1 of 2 items passed
   figures: ... power_mw=58.715 period_ns=6.66 setup_slack_ns=0.000923 hold_slack_ns=0.11701 timed_endpoints=40740
   SIGNOFF FAIL fit_lane_150 (not signed off): 25 passed; failed: slack; open: mutants, electrical, rebuilt, record; not applicable: lock, frozen, levels, faults

``slack`` failed only because the pending list still held a row for it;
every timing item passes. Before and after, at the slow corner in
``func`` and ``mbist``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``grade_lane_h`` (``6892726``)
     - ``grade_lane_i`` (``96c6416``)
   * - setup
     - -0.465 ns, ``tracker/_7320_/Q`` to ``tracker/_7059_/D``,
       23 of 9,100 endpoints
     - +0.001 ns, ``g_datapath[0].datapath/_17168_/Q`` to
       ``g_datapath[0].datapath/_17067_/D``
   * - recovery
     - -0.166 ns, ``rst_n`` to ``g_datapath[2].datapath/_16795_/RESET_B``
     - +1.081 ns, ``rst_n`` to ``tracker/_7373_/RESET_B``
   * - output setup
     - +0.176 ns, ``lane_busy``
     - +0.222 ns, ``lane_busy``
   * - hold (fast corner)
     - +0.103 ns
     - +0.117 ns

The ``fit_lane_150:slack`` row is removed from the pending list.

- ``electrical``: ``buffer.g_ram[0].ram/macro/A_DOUT[3]`` drives 88.1 fF
  against 64 fF at the slow corner (79.12 fF typical, 70.17 fF fast) in
  ``func``, ``mbist`` and ``shift``. The ECO round that repaired it was
  dropped (above), and the ECO's step that buffers SRAM outputs passes
  over the lane's escaped pin names (run ``grade_lane_h``). The
  ``fit_lane_150:electrical`` row now gives this figure.
- ``mutants``: 25 of 30 caught in the full draw (83%, at least 85%), two
  more proved equivalent, and 17 of 20 in the control draw (85%, at least
  70%). The five survivors of the full draw are those of run
  ``grade_lane_h``: a bit of the square tree's ``level4``, ``state ==
  SCAN`` stuck at 0 in the fit's select and ``loop_step`` stuck at 1, on
  logic of ``grade/lane.patch``, and ``tracker.center`` bit 15 and
  ``tracker.half_step`` without reset, on release lines. None lies on the
  new compares. The ``fit_lane_150:mutants:all`` row now names this run.
- ``rebuilt`` and ``record``: no committed views or recorded figures of
  the grade.

With the pending list of this commit, ``signoff run
signoff/fit_lane_150.toml --only lock,slack,electrical`` in the project
checkout, on a copy of this build, gives:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  electrical   19 of 28 items passed, 93 s
   PASS  slack        63 of 63 items passed, 93 s

Not run
-------

The grade's top was not built on this lane, so neither its sign-off nor
the grade's own checks nor ``make grade-handoff`` ran. Sign-off with
``--release`` was not run.
