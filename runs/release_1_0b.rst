Release run release_1_0b
========================

This run is ``make FLOW_THREADS=8 SIGNOFF_ARGS=--record signoff`` on a
clean clone of commit ``fcd9c34`` with an empty build folder, started at
23:23 UTC. Nothing in the clone was changed while it ran. ``make
tap-currents`` and ``make pictures`` followed in the same clone.

Three earlier starts of this run were stopped during the lane's stages,
each when a trial of the top showed a change that it needed: at
``54611b6`` for the resistance-aware global route, at ``77c7d9f`` and
``c80c3da`` because repair on the resistance-aware routes did not end
(run ``eco_balance``). None of them reached the top.

Changes since run release_1_0
-----------------------------

* The ECO repairs setup without removing buffers, which had stopped every
  round in the incremental router (GRT-0703), and balances the clock on its
  extracted routes in every round (run ``eco_balance``).
* The ECO buffers a delay cell of the tree that drives several registers,
  puts a buffer under an SRAM output over its capacitance limit, and gives
  a buffer on a detoured net the largest size.
* The top's main global route and the batches that end its incremental
  routes weigh layer resistance, and the top leaves slew and capacitance
  repair to the ECO (run ``eco_balance``).
* ``make signoff`` runs the lane's sign-off beside the top's flow, and the
  top's sign-off beside the own checks that read only the final databases.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - ``fit_lane``
     - ``karlo_tfm``
   * - synthesis to placement
     - 169 s
     - 312 s
   * - clock tree
     - 93 s
     - 144 s
   * - global route
     - 2,216 s
     - 258 s
   * - detailed route
     - 2,551 s
     - 1,304 s
   * - ECO
     - none
     - 2,005 s
   * - finish
     - 49 s
     - 28 s

The top's ECO:

.. code-block:: text

   eco: 1 clock delay cells with several sinks buffered
   eco: 1 SRAM outputs over their capacitance limit buffered at the pin
   eco: 18 buffers on detoured nets swapped for sg13g2_buf_16
   eco: u_lane0/clk at 1.857 ns after 1 balance buffers
   eco: u_lane1/clk at 1.856 ns after 2 balance buffers
   eco: u_lane2/clk at 1.863 ns after 1 balance buffers
   eco: u_lane3/clk at 1.864 ns after 0 balance buffers
   eco: top registers at 3.982 ns, lane registers at 4.003 ns, 3 buffers after the root, 0 before each lane
   eco: WARNING round 2 stopped with setup repair on
   eco: WARNING round 2 stopped with setup repair off
   eco: round   setup WNS  setup TNS   hold WNS   slew    cap  fanout  added  resized  rerouted  markers   time
   eco: 1          -0.331     -0.331     -0.118     53      1       9    631       58      1316        0  1153s
   eco: final       0.120      0.000      0.069      7      0       7

The second round stopped in detailed routing with DRT-0206 on
``u_lane0_trunk_net10458``, a lane clock trunk net that it had not
changed, so the first round's result stands.

Sign-off
--------

``fit_lane``: SIGNOFF PASS, 29 checks passed, ``frozen``, ``rebuilt``,
``levels``, ``faults`` and ``record`` not applicable. Setup +0.047 ns,
hold +0.094 ns, power 52.52 mW, IR drop 0.048%, 41,658 cells,
675,654 um2 of cells. These equal run ``release_1_0``, whose lane inputs
were the same.

``karlo_tfm``: SIGNOFF FAIL, 27 checks passed, ``routing``, ``drc``,
``lvs`` and ``parasitics`` failed:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 1 of 11898 loaded nets have no or partial parasitics (unrouted or open?): u_lane0_trunk_net10458
   FAIL  routing      4 of 6 items passed
           fail opens: 1 of 11900 signal nets open: u_lane0_trunk_net10458 (u_lane0_trunk10463/A on Metal1 at 982.370 1056.305 um does not reach u_lane0_trunk10464/X)
           fail rules/Min_Width/TopMetal1: 1 in build/signoff/karlo_tfm/routing/violations.txt: u_lane0_trunk_net10458 at 760.700 1053.780 um
   FAIL  lvs          12 of 13 items passed
           fail opens: 1 opens: u_lane0_trunk_net10458 is in 2 pieces, the smallest with u_lane0_trunk10463/A (977.52, 1056.51)
   FAIL  drc          3 of 4 items passed
           fail rule/TM1.a: 1 of '5.22. TM1.a: Min. TopMetal1 width: 1.64 um.' at (760.70, 1053.78) in karlo_tfm

All four name the same net. Its extraction was whole before the ECO (one
group of nodes joining both pins in the extraction of ``9_route``) and in
two groups after the first round, which reported no routing violation.
Every other check passed: setup +0.202 ns and hold +0.094 ns in every
mode, ``electrical``, ``clocks``, ``ir`` (0.417%), ``power`` (220.0 mW),
13,062 cells and 215,493 um2 of cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_0``
     - ``release_1_0b``
   * - top setup, sign-off
     - -0.535 ns, -0.584 ns on ``scan_out[7]``
     - +0.202 ns
   * - top hold, sign-off
     - +0.158 ns
     - +0.094 ns
   * - top slew and capacitance
     - 4 slew pins, 1 capacitance pin over the limits
     - pass
   * - top clock slew
     - 227 ps on 5 pins at the typical corner
     - pass, 90 ps
   * - top opens
     - none
     - ``u_lane0_trunk_net10458``
   * - top mean register clock arrival, slow / typical / fast
     - 3.72 / 2.38 / 1.63 ns
     - 4.02 / 2.55 / 1.74 ns

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - ``release_1_0b``
     - ``close_opens``
   * - ``scan-shift``
     - PASS, 12 chains (8 of 2,210 or 2,209 in the lanes, 380, 380, 379
       and 87 in the top), 18,902 flops
     - not run
   * - ``reset-x``
     - PASS
     - not run
   * - ``mbist-netlist``
     - PASS, 11 of 11 SRAMs in the top with the lane netlists, 2 of 2 in
       the lane
     - not run
   * - ``workload-power``
     - FAIL: 2 loaded drivers without parasitics (the open net); full
       215.1 mW, partial 61.3 mW (28.5%), idle 7.0 mW (3.2%)
     - PASS: full 215.1 mW, partial 61.3 mW (28.5%), idle 7.0 mW (3.2%),
       every loaded driver with parasitics
   * - ``sram-enables``
     - not run, since it follows ``workload-power``
     - PASS, no SRAM enabled without a read or write in 11 runs on the
       final netlists
   * - ``clock-gates``
     - PASS, 99.30% of 18,902 flops flat, lane 97.78%, top alone 89.23%
     - not run
   * - ``flat-timing``
     - FAIL: setup -0.105 ns on 8 endpoints, two in each lane; hold
       +0.065 ns; one driver with partial parasitics (the open net)
     - FAIL: setup -0.105 ns on the same 8 endpoints; hold +0.065 ns;
       every path between the levels passes (top to lane +0.392 ns, lane to
       top +0.226 ns); parasitics on every driver with loads
   * - ``clock-spread``
     - FAIL: one driver with partial parasitics; insertion delay 4.596 ns,
       skew 0.693 ns at the slow corner
     - PASS: insertion delay 4.595 ns slow and 2.072 ns fast, skew
       0.693 ns slow and 0.329 ns fast; register means 4.21 to 4.32 ns,
       SRAM clock pins -0.375 to -0.005 ns from the mean
   * - ``pass-through``
     - PASS
     - not run
   * - ``ir-budget``
     - PASS, 1.081% on VDD and 1.154% on VSS at 1.25 times full load
     - not run

The flat setup miss is inside the lanes, on the path that the lane's flow
reads at -0.110 ns behind a chain of repair buffers and its own sign-off at
+0.047 ns; in flat timing the lane's clock pin is driven by the routed
trunk instead of the constraints' ``sg13g2_buf_8``.

Supply taps (``make tap-currents``), in mA from west to east:

.. code-block:: text

   VDD  18.09  57.66  37.69  45.75  37.68   all 196.87
   VSS  23.24  39.34  38.55  37.08  45.12   all 183.33

The run ended at 02:42 UTC, 3 h 20 min after it started.

Open-net check of the ECO (run close_opens)
-------------------------------------------

The ECO now checks its result for open nets on an extraction of its own
before saving it, and routes an open net again (commit ``7922e09``). The
check reads the resistor network of every net in the SPEF and reports a
net whose pins fall into more than one group. On this run's final SPEF it
reported the open net, and on the extraction of ``9_route`` none:

.. code-block:: text

   9_eco_round1.spef:  (2 s)
   6_final.spef: u_lane0_trunk_net10458 (3 s)

Run ``close_opens`` repeated the ECO's last step on a copy of this run's
top database with that commit: the second round with ``ECO_SAVE_INPUT``,
which saves the first round's result, then the finish stage and sign-off
of the top, with this run's lane.

.. code-block:: text

   eco: the input of round 2 stands as the result
   eco: 1 open nets in the extraction of the result (u_lane0_trunk_net10458), routing them again
   flow: 0 routing violations after the 9_eco route
   eco: no open net in the extraction of the result
   flow: slow corner setup WNS 0.119 ns, TNS 0.000 ns, hold WNS 0.220 ns, TNS 0.000 ns
   flow: fast corner setup WNS 2.597 ns, TNS 0.000 ns, hold WNS 0.069 ns, TNS 0.000 ns

Sign-off of the top on that database:

.. code-block:: text

   SIGNOFF PASS karlo_tfm: 32 passed; not applicable: frozen, rebuilt

Setup +0.202 ns and hold +0.094 ns, power 220.0 mW, IR drop 0.417%, no DRC
error and no router violation, LVS clean. Its ``record`` check compares with
the ``runs/signoff.csv`` that this release run wrote; a first sign-off of
the same database against the older file failed ``record`` alone, on the
wire length (1.752 against 1.914 m recorded by run ``release_1_0``).
