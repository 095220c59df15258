Run fit_lane_final
==================

The lane was rebuilt from synthesis to GDS with the scripts of commit
``d2d0d65`` on 8 threads, and its full sign-off run passed. This is the lane
whose views and GDS the top reads.

.. image:: fit_lane_final.png

The picture shows the metal layers of the final GDS, made by ``make
pictures``. The two gate-buffer SRAMs stand along the north edge, and the
TopMetal1 supply straps run north to south every 90 um.

Cause and fix
-------------

The previous routed lane failed ``electrical`` on two SRAM inputs, 0.691 ns
on ``A_WEN`` and 0.641 ns on ``A_DIN[29]`` of ``g_ram[0]`` against the
SRAM view's 0.595 ns. Their drivers sat 170 um and 500 um away, and one data
bit drove the same pin of both SRAMs. Placement had repaired them, and the
detours of detailed routing at the SRAM pin edge added up to 0.15 ns.

Two changes went in. Placement now puts a ``sg13g2_buf_4`` under every SRAM
input whose driver lies more than 60 um away (104 inputs in the lane), and
global route repairs slew with a 25% margin instead of 10%.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fit_lane_route``
     - ``fit_lane_final``
   * - worst SRAM input slew, sign-off, slow corner
     - 0.691 ns
     - within 0.595 ns (``electrical`` passes)
   * - cells after routing (with buffers)
     - 37,675 placed
     - 39,956
   * - utilization after routing
     - 62.1%
     - 62.4%
   * - router violations after detailed route
     - 0
     - 0
   * - sign-off setup / hold slack
     - +0.079 / +0.014 ns
     - +0.116 / +0.008 ns
   * - power in the workload
     - 29.9 mW
     - 29.9 mW

Stages
------

Placement took 97 s, the clock tree 83 s, global route about 11 minutes,
detailed route 29 min 21 s (0 violations, one antenna round), and the
finish stage 53 s. The flow's own timing after detailed route was setup
+0.207 ns at the slow corner and hold -0.005 ns at the fast corner with the
platform's nominal extraction. Sign-off, with its own extraction at both
corners, found no hold miss.

.. code-block:: text

   flow: slow corner setup WNS 0.207 ns, TNS 0.000 ns, hold WNS 0.096 ns, TNS 0.000 ns
   flow: fast corner setup WNS 1.298 ns, TNS 0.000 ns, hold WNS -0.005 ns, TNS -0.005 ns
   flow: slow corner mean register clock arrival 1.986 ns

Sign-off
--------

``signoff run signoff/fit_lane.toml -j 6 --record`` took about 20 minutes.

.. code-block:: text

   SIGNOFF PASS fit_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: power_mw=29.945 setup_slack_ns=0.11643 hold_slack_ns=0.007598 timed_endpoints=40440

The first run on this database failed ``electrical`` only on the pending
row that the slew miss had left, which was then removed. ``runs/signoff.csv``
holds the second run's figures.

Views
-----

The abstract, the Liberty view of each corner, the netlist, the SPEF, the SDC
and the pin order were written from the final database, each by a separate
tool run (``make fit_lane-views``). The views are now written with the lane's
clock propagated, so the Liberty arcs hold the lane's insertion delay. The
slow view gives a clock tree path of 1.327 to 1.862 ns, and the fast view
0.583 to 0.822 ns. The views used by the earlier top placements were written
with an ideal clock.

Open
----

Later commits changed the shared clock-tree and global-route scripts for
the top only. A lane rebuilt from those scripts has not been compared
with this one.
