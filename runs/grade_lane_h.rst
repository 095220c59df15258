Run grade_lane_h: the grade's lane through make, with its timing ECO
====================================================================

``grade_lane_h`` is the first build of ``fit_lane_150`` (``fit_lane`` at
6.66 ns with ``grade/lane.patch``) by ``make``, from synthesis to the
hand-off views, with the lane's timing ECO stage in the flow. It ran on the
project machine at 6 threads from an empty ``build/``:

.. code-block:: text

   make grade-src
   make fit_lane_150-views build/fit_lane_150/6_final.gds
   signoff run signoff/fit_lane_150.toml -j 4 --out build/signoff/fit_lane_150

The lane was built from the sources of commit ``76f42f6``, and sign-off ran
at commit ``6892726``. The RTL, the grade's patches and settings and the
flow are the same at both commits, which differ in the testbench vectors,
the sign-off faults, the make rules of the checks and the documents.

.. image:: fit_lane_150_grade_lane_h.png
   :width: 900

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
     - -0.407 ns
     - -2.961 ns
     - 41,819
     - 227 s
   * - clock tree
     - -0.445 ns
     - -9.293 ns
     - 44,635
     - 155 s
   * - global route
     - -1.239 ns
     - -74.970 ns
     - 44,890
     - 2,472 s
   * - detailed route (0 violations)
     - -0.634 ns
     - -12.149 ns
     - 44,900
     - 4,246 s
   * - timing ECO (no round kept)
     - -0.634 ns
     - -12.149 ns
     - 44,900
     - 2,028 s

Hold after routing is +0.230 ns at the slow and +0.068 ns at the fast
corner. The mean register clock arrival is 1.900 ns at the slow corner.
Cell area is 703,044 um2 (66.6% of the core).

Timing ECO
----------

The ECO's first round added 716 cells and resized 95, and cleared the slew,
capacitance and fanout misses, but took setup from -0.634 to -1.858 ns, so
the stage kept its input and the routed lane stands:

.. code-block:: text

   eco: round 2 starts at setup WNS -1.858 ns, TNS -22.939 ns, hold WNS 0.108 ns, 0 slew, 0 capacitance and 0 fanout misses
   eco: round 1 gains nothing, so its input stands
   eco: WARNING left after the ECO: slow setup -0.634 ns, 20 slew, 1 capacitance, 1 fanout

Why the round lost 1.2 ns was not looked into.

The ECO's step that buffers SRAM outputs over their capacitance limit read
the one miss and buffered nothing:

.. code-block:: text

   Pin                                    Limit     Cap   Slack
   ------------------------------------------------------------
   buffer.g_ram[0].ram/macro/A_DOUT[10]    0.06    0.07   -0.01 (VIOLATED)

   eco: 0 SRAM outputs over their capacitance limit buffered at the pin

The step looks the pin up by the name that the timing report prints. In
the lane's database the instance is ``buffer.g_ram\[0\].ram/macro``, with
escaped brackets, and a lookup by the printed name returns nothing
(``findITerm`` on ``9_route.odb``, tried by hand), so the step passes over
every SRAM pin of the lane without a word. The top's SRAM names have no
brackets. The step was not changed.

Sign-off
--------

``signoff run signoff/fit_lane_150.toml`` on this build gave SIGNOFF FAIL,
with 26 checks passing, among them equivalence, LVS, DRC, antenna, gate
simulation, the bench, power (60.609 mW), IR drop and clocks (mean
arrival 1.902 ns and port skew 0.225 ns at the slow corner, slew 131 ps):

.. code-block:: text

   OPEN  rebuilt      0 of 1 items passed, 0 s
   FAIL  electrical   25 of 28 items passed, 250 s
   OPEN  slack        59 of 63 items passed, 259 s
   OPEN  mutants      1 of 2 items passed, 1958 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL fit_lane_150 (not signed off): 26 passed; failed: electrical; open: mutants, slack, rebuilt, record; not applicable: frozen, levels, faults

- ``electrical``: ``buffer.g_ram[0].ram/macro/A_DOUT[10]`` drives
  70.41 fF against 64 fF at the slow corner in ``func``, ``mbist`` and
  ``shift``. This miss had no row in the pending list, which now has
  ``fit_lane_150:electrical``.
- ``slack``: setup -0.465 ns at the slow corner in ``func`` and ``mbist``,
  ``tracker/_7320_/Q`` to ``tracker/_7059_/D``, 23 of 9,100 endpoints and
  4.259 ns in all, and recovery -0.166 ns from ``rst_n`` to
  ``g_datapath[2].datapath/_16795_/RESET_B``, 8 of 4,369 endpoints. Hold
  is +0.103 ns.
- ``mutants``: 25 of 30 caught in the full draw (83%, at least 85%) and 17
  of 20 in the control draw (85%, at least 70%). The survivors of the full
  draw are a bit of the square tree's ``level4``, ``state == SCAN`` stuck
  at 0 in the fit's select and ``loop_step`` stuck at 1, on logic of
  ``grade/lane.patch``, and ``tracker.center`` bit 15 and
  ``tracker.half_step`` without reset, on release lines.
- ``rebuilt`` and ``record``: no committed views or recorded figures of
  the grade.

With ``fit_lane_150:electrical`` in the pending list and the slack and
mutant rows moved to this run's figures, ``signoff run
signoff/fit_lane_150.toml --only electrical,slack`` on this build gives
OPEN for both checks:

.. code-block:: text

   OPEN  electrical   25 of 28 items passed, 151 s
   OPEN  slack        59 of 63 items passed, 151 s

Not run
-------

The grade's top was not built on this lane, so neither its sign-off nor
the grade's own checks nor ``make grade-handoff`` ran. Sign-off with
``--release`` was not run.
