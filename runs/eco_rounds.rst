Run eco_rounds
==============

The top's ECO stage repairs the routed top in rounds, each in a session of
its own. In runs ``release_1_0b`` and ``release_1_0c`` the second round
stopped twice in the detailed router with DRT-0206, so the first round's
result stood and its open-net check routed one lane clock trunk net again.
These trials ran the ECO stage alone on the routed top of run
``release_1_0c`` (its ``9_route.odb``) at 4 threads.

Cause of the stop
-----------------

The second round inherits an open from the first. In ``9_route.odb`` the
trunk net ``u_lane0_trunk_net10458`` is whole. Its TopMetal1 wire of the
wide clock rule runs at x = 756.14 um from y = 945.84 to 1002.00 um, jogs
to x = 760.70 um and runs up to the TopVia1 at y = 1053.78 um, which takes
it down to ``u_lane0_trunk10463/A``. The first round never changes this
net, but its detailed router moved the jog and wrote the 45.8 um wire above
it back as a path of a single point:

.. code-block:: text

   PATH TopMetal1 ... ptext 760700 1008000 1640

The via at y = 1053.78 um was then left without TopMetal1, and the router
reported no violation. A trace round each ``detailed_route`` call of a
repeated first round showed the net whole before the first call and cut
after it, at the same place. The second round does not route the net,
because its pins are unchanged, but its router reaches it and stops:

.. code-block:: text

   Error: u_lane0_trunk_net10458 2 pin not visited #guides = 14
   [ERROR DRT-0206] checkConnectivity error.

The same net was cut in every later round as well. Why the router cuts it
was not found. The rerouted stretch fills one band of router workers
(957.6 to 1008.0 um are both multiples of 50.4 um), and the lost piece
starts on its upper edge, but that was not shown to be the mechanism.

A later repeat of round 1 on the same database, at 4 threads, cut the net
at the same place. In that repeat the router's workers of the first
iteration round the net were dumped (``detailed_route_debug -dump_dr``).
Their route boxes are squares of 50.4 um, and the worker from x = 756.0 to
806.4 um and y = 957.6 to 1008.0 um holds the rerouted stretch. Before the
route, the wire crossed that box's upper edge at x = 760.70 um. After it,
the new wire ends on that edge at the same x. The lost piece, from
y = 1008.0 to 1053.78 um, lies wholly in the worker above and begins on
the edge the two share. The wire's west stretch at x = 756.14 um also lies
0.14 um inside the box's west edge. ``detailed_route_run_worker`` replayed
both workers from the dump without an error. It does not write a worker's
result back to the database, so these runs did not show which worker
removed the piece.

The database was then saved just before round 1's detailed route, and the
route was run again from it with ``-droute_end_iter`` set to 0, 1, 2 and
3, at 4 threads each. After iterations 0 to 2 the net was whole and
unchanged. After iteration 3 it was cut exactly as in the full route. The
cut is therefore made in iteration 3, the last of the router's
optimisation passes over the whole die, which starts from 1,102
violations and leaves 61. The full route, whose iterations 4 to 7 are
the router's guide and stubborn tile passes, ended with the net as
iteration 3 had left it.

Fixes
-----

* Every round's result is now checked on an extraction of its own before
  the next session reads it, and an open net is routed again. Before, only
  the saved result was checked.
* The split of clock nets over the fanout limit leaves a net alone whose
  sinks, without the antenna diodes, already fit. The fanout count includes
  the diodes, which stay on the net. With the rounds running on, every
  round had moved the one real load of ``clock_fanout10530`` a buffer
  further down, and after three rounds the previous-line SRAM was clocked
  through five of them, 0.93 ns after the register mean, and its read path
  missed setup by 0.429 ns.
* A round gains only if the worse of setup and hold improves, or stays and
  something else improves. Before, a round that cleared four fanout misses
  but took setup from +0.120 to -0.103 ns counted as a gain. A round that
  gains nothing leaves its own input as the result, and the last round is
  judged in one more session, so the best result stands.

Results
-------

.. code-block:: text

   eco: round   setup WNS  setup TNS   hold WNS   slew    cap  fanout  added  resized  rerouted  markers   time
   release_1_0c
   eco: 1          -0.331     -0.331     -0.118     53      1       9    631       58      1316        0   941s
   eco: final       0.119      0.000      0.069      7      0       7
   open check only, 4 threads
   eco: 1          -0.331     -0.331     -0.118     53      1       9    631       58      1316        0  1670s
   eco: 2           0.120      0.000      0.069      7      0       7     56        4       124        0  1346s
   eco: 3          -0.103     -0.896      0.053      7      0       3     75      195       415        0   747s
   eco: final      -0.429    -20.995     -0.020      7      0       4
   all three fixes, 4 threads
   eco: 1          -0.331     -0.331     -0.118     53      1       9    606       58      1266        0  2289s
   eco: 2           0.128      0.000      0.079      7      0       4     44        3        94        0   937s
   eco: 3           0.119      0.000      0.141      7      0       3     12        2        26        0   991s
   eco: final       0.126      0.000      0.135      7      0       2

The rows give each round's figures at its start. With the open check
alone the rounds ran on without DRT-0206, and the routing checks of
sign-off passed on the result (``signoff run --only routing``), but the
third round's clock splits made it worse than the first round's result.
With all three fixes every round's result was checked and the trunk net
routed again after each round, no clock buffer was added after the first
round, and the stage ran its three rounds and judged the third in a fourth
session (``round 3 gains, its result stands``), in 4,266 s. It ended at
setup +0.126 ns and hold +0.135 ns on the flow's extraction, against
+0.119 ns and +0.069 ns for the release run's single round. The seven slew
and two fanout misses are against the flow's tighter limits.
After the finish stage, sign-off's timing, electrical, clock and routing
checks ran on the result (``signoff run --only
slack,electrical,routing,clocks``, a partial run):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 96 s
   PASS  electrical   28 of 28 items passed, 112 s
   PASS  slack        63 of 63 items passed, 112 s
   PASS  clocks       24 of 24 items passed, 154 s
   figures: wire_length_um=1.7523e+06 period_ns=7.35 setup_slack_ns=0.26137 hold_slack_ns=0.15765

Sign-off read setup +0.261 ns and hold +0.158 ns, against +0.202 ns and
+0.094 ns for the same top in run ``release_1_0c``.

In the release run ``release_1_0e`` (commit ``2cb7eac``, 8 threads) the
stage ran two rounds. The second round's result was judged in a third
session at setup +0.098 ns against the first round's +0.109 ns, so the
first round's result stood, with hold at +0.139 ns. The router cut the
trunk net ``u_lane1_trunk_net10234`` in both rounds, and the open-net
check routed it again each time (``runs/release_1_0e.rst``).

Not checked
-----------

The router's cut itself is not fixed, so the check routes the trunk net
again in every round. The trial result was not taken through a full
sign-off run (DRC, LVS, IR drop and the others were not run on it), and the
trial ran on the top of run ``release_1_0c``, before the cosine SRAM's
straps changed.
