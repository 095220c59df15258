Release run release_1_0e
========================

This run is ``make FLOW_THREADS=8 SIGNOFF_ARGS=--record signoff`` on a
clean clone of commit ``2cb7eac`` with an empty build folder and an empty
home folder. It started at 13:50 UTC and ended at 15:57 UTC, after
2 h 7 min. Nothing in the clone was changed while it ran. Every figure
of the flow, the views and the own checks rests on the PDK's standard-cell
Liberty (revision 0.1.4), and every sign-off figure on the flow platform's
copy (revision 0.1.3), which sign-off reads.

Changes since run release_1_0d
------------------------------

* The lane splits clock nets over the fanout limit after the tree, as the
  top does (commit ``aca8b65``, run ``lane_split``).
* The top's ECO checks every round's result for open nets, skips clock
  splits on nets that are over the limit only through their antenna
  diodes, and keeps the best round (commit ``aca8b65``, run
  ``eco_rounds``).

The other commits between ``300bc3d`` and ``2cb7eac`` change only run
records, documents, the committed views and the sign-off record.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - ``fit_lane``
     - ``karlo_tfm``
   * - synthesis to placement
     - 161 s
     - 378 s
   * - clock tree
     - 86 s
     - 97 s
   * - global route
     - 713 s
     - 93 s
   * - detailed route
     - 1,823 s
     - 829 s
   * - ECO
     - none
     - 1,631 s
   * - finish
     - 42 s
     - 18 s

The lane came out with 42,121 cells and setup +0.329 ns and hold +0.098 ns
in the flow's own timing of the routed lane. Its views are the same, byte
for byte, as those of run ``lane_split``, which built the lane of the
same inputs from the placement of run ``release_1_0d``.

The top's global route ended without overflow at setup -0.064 ns, and
after detailed routing the flow read setup +0.336 ns and hold +0.007 ns.
The ECO ran until a round gained nothing. Its first round took setup
to +0.109 ns and hold to +0.139 ns. The second round's result, judged in
a third session, read setup +0.098 ns, so the first round's result
stands. The detailed router cut the lane trunk net
``u_lane1_trunk_net10234`` in both rounds, and the open-net check routed
it again each time (run ``eco_rounds``):

.. code-block:: text

   eco: 1 open nets in the extraction of the result (u_lane1_trunk_net10234), routing them again
   eco: no open net in the extraction of the result
   eco: round 2 gains nothing, so its input stands
   eco: the input of round 2 stands as the result
   eco: WARNING left after the ECO: 10 fanout
   eco: round   setup WNS  setup TNS   hold WNS   slew    cap  fanout  added  resized  rerouted  markers   time
   eco: 1           0.336      0.000      0.007     28      0      17    642      100      1327        0  1074s
   eco: 2           0.109      0.000      0.139      0      0      10     36       17        99        0   515s
   eco: final       0.109      0.000      0.139      0      0      10

The flow's fanout count includes antenna diodes. Each of the ten nets
that it counts over the limit of 8 (four clock nets, five nets of the
ECO's own buffers and one register output) drives two to eight loads
besides its diodes in the final database. Sign-off's ``electrical`` check,
fanout included, passed.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fit_lane: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF FAIL karlo_tfm (not signed off): 31 passed; failed: record; open: rebuilt; not applicable: frozen

At the top, ``rebuilt`` was open because ``views/`` still held the top's
views of run ``release_1_0d``, listed in the pending list, and ``record``
failed only because that list still held a row for it, under which
nothing failed. With ``--record`` the run wrote its figures to
``runs/signoff.csv`` without comparing them. The views of this run, its
figures and a pending list without those rows were then committed
(``b151e94``, which changes no flow input), and ``signoff run --release``
ran on this run's build at both levels, each with its own output
folder. Both passed. The lines below are the verdicts and a few of the
checks:

.. code-block:: text

   signoff run signoff/fit_lane.toml -j 6 --release --out build/release_check/fit_lane
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  electrical   28 of 28 items passed, 236 s
   PASS  slack        63 of 63 items passed, 236 s
   PASS  lvs          10 of 10 items passed, 342 s
   PASS  drc          3 of 3 items passed, 547 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS fit_lane: 31 passed; not applicable: frozen, levels, faults

   signoff run signoff/karlo_tfm.toml -j 6 --release --out build/release_check/karlo_tfm
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  electrical   28 of 28 items passed, 74 s
   PASS  slack        63 of 63 items passed, 76 s
   PASS  lvs          13 of 13 items passed, 456 s
   PASS  drc          3 of 3 items passed, 502 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 26 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS karlo_tfm: 33 passed; not applicable: frozen

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fit_lane``
     - ``karlo_tfm``
   * - setup, worst of every mode and corner
     - +0.512 ns
     - +0.553 ns
   * - hold, worst of every mode and corner
     - +0.129 ns
     - +0.152 ns
   * - power over the sustained workload
     - 52.05 mW
     - 218.27 mW, each lane at 52.05 mW
   * - static IR drop
     - 0.052%
     - 0.423%
   * - clock slew at register pins
     - 129 ps
     - 101 ps
   * - cells a lane synthesized, cell area
     - 35,725, 683,169 um2
     - 5,962 synthesized, 13,052 placed, 214,333 um2
   * - wire length
     - 1.734 m
     - 1.712 m

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift``
     - PASS, 12 chains, 18,914 flops flat, every flop on one traced chain
   * - ``reset-x``
     - PASS
   * - ``mbist-netlist``
     - PASS, 11 of 11 SRAMs in the top with the lane netlists, 2 of 2 in
       the lane alone
   * - ``lane-timing``
     - PASS, setup +0.329 ns in ``func`` and ``mbist`` at the slow corner,
       hold +0.098 ns at the fast corner
   * - ``workload-power``
     - PASS, full 213.3 mW, partial 61.0 mW (28.6%), idle 7.2 mW (3.4%)
   * - ``sram-enables``
     - PASS, no SRAM enabled without a read or write in 11 runs on the
       final netlists
   * - ``clock-gates``
     - PASS, 99.30% of 18,914 flops flat, lane 97.85%, top alone 89.23%
   * - ``flat-timing``
     - PASS, setup +0.329 ns and hold +0.098 ns, every mode and corner
   * - ``clock-spread``
     - PASS, insertion delay 4.243 ns and skew 0.523 ns at the slow
       corner, 1.883 ns and 0.274 ns at the fast corner
   * - ``pass-through``
     - PASS, 0.296% on VDD and 0.312% on VSS against 0.577%
   * - ``ir-budget``
     - PASS, 1.100% on VDD and 1.153% on VSS at 1.25 times full load

The flat timing table:

.. code-block:: text

   mode   corner    setup        TNS     hold        TNS   in set  out set  in hold out hold uncon  no RC
   func   slow     0.329      0.000    0.351      0.000    0.765    0.604    0.912    0.809     0      0
   func   fast     2.523      0.000    0.098      0.000    3.423    3.730    0.198    0.300     0      0
   mbist  slow     0.329      0.000    0.351      0.000    0.765    0.604    0.912    0.809     0      0
   mbist  fast     2.523      0.000    0.098      0.000    3.423    3.730    0.198    0.300     0      0
   shift  slow     4.256      0.000    0.351      0.000   23.059   25.375    0.911    0.809     0      0
   shift  fast     6.159      0.000    0.098      0.000   26.440   27.401    0.198    0.300     0      0

The worst flat paths are the lane's own worst, setup into the fit unit
(``fit/_5818_/D``) and hold on a datapath scan input, and read the same as
the lane alone.

The views give a mean register clock arrival of 3.58, 2.27 and 1.55 ns
(``clk``) and 0.71, 0.46 and 0.32 ns (``pclk``) at the slow, typical and
fast corners for the top, and 1.98, 1.28 and 0.89 ns for the lane.
Sign-off reads 3.77, 2.39 and 1.62 ns for the top's ``clk``.

The layout pictures ``runs/fit_lane_final.png`` and
``runs/karlo_tfm_final.png`` were drawn from this run's GDS by
``scripts/layout_picture.py``, as ``make pictures`` does.

Supply taps (``make tap-currents``), in mA from west to east:

.. code-block:: text

   VDD  17.94  57.24  37.41  45.36  37.37   all 195.31
   VSS  23.06  39.03  38.26  36.79  44.76   all 181.90

Not run
-------

Sign-off's ``drc`` notes at both levels that the kit's extra rules were
not run, since the release has over 10,000 cells, that density was not
checked, and that the SRAMs (and, at the top, the lanes, which passed on
their own) are black boxes. The IR drop of the flat design was not
analysed in one piece. The
router's cut of a lane trunk net in the ECO's rounds is not fixed, and the
open-net check routes the net again after each round.
