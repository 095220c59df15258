Run lane_eco
============

In the flat design, setup misses by 0.105 ns at the slow corner on one
path inside each lane (run ``close_opens``), where the lane's own sign-off
reads its worst path at +0.047 ns (run ``release_1_0b``). These trials
tried the top's ECO stage on the routed lane and looked for the cause. Each
ran at 8 threads on a copy of the lane's ``9_route.odb`` from run
``release_1_0b``, with the ECO settings of the top except a hold margin of
0.08 ns.

The failing path
----------------

The flat path runs from ``fit/_5906_`` to ``fit/_5743_`` through 29
``rebuffer`` cells in series (``fit/rebuffer10848`` to
``fit/rebuffer10903``), which take 3.58 ns. The lane's setup repair on the
global routes strung them. The routed lane holds 18 such chains of four or
more ``rebuffer`` cells, 278 buffers in all.

The miss does not come from the flat context. An OpenSTA session on the
lane alone, with its final netlist, its ``func`` constraints (5% derates
included) and the slow-corner SPEF of its sign-off, reads the same path as
the flat check does:

.. list-table::
   :header-rows: 1

   * - Path ``fit/_5905_`` to ``fit/_5743_``, slow corner
     - Slack
     - Load of ``fit/_2924_/Y``
     - Delay of ``fit/_2924_``
   * - lane sign-off (``release_1_0b``)
     - +0.047 ns
     - 37.0 fF
     - 0.230 ns
   * - lane alone, own OpenSTA session
     - -0.107 ns
     - 39.0 fF
     - 0.241 ns
   * - flat check (``close_opens``)
     - -0.103 ns
     - 39.0 fF
     - 0.241 ns

The clock arrivals inside the lane agree within 0.05 ns in all three. The
gap lies in the delays of the data path, which the own sessions read 2 to
5% longer than sign-off from the same parasitics. Why the two timers differ
was not found. The flow's own timing of the routed lane (OpenRCX) reads
-0.110 ns, close to the own sessions.

ECO on the lane
---------------

The first trial ran the ECO with the script of commit ``a4a631a``:

.. code-block:: text

   eco: round   setup WNS  setup TNS   hold WNS   slew    cap  fanout  added  resized  rerouted  markers   time
   eco: 1          -0.110     -0.145      0.065      0      0       0     55        8       138        0   536s
   eco: final       0.061      0.000      0.067      0      0       0

The second round read setup +0.061 ns and stopped. Sign-off of the result
(``slack`` of a whole lane run, stopped after timing) read -0.227 ns from
``fit/_5905_`` to ``fit/_5765_``, now through 19 ``sg13g2_buf_1`` cells
that setup repair had added in series (``eco1_fit/rebuffer12947`` to
``eco1_fit/rebuffer12968``).

The ECO renamed each new cell by putting the round in front of its whole
name. A lane cell inside module ``fit`` became ``eco1_fit/rebuffer12949``,
which names a module ``eco1_fit`` that does not exist, so the next round's
parasitics of those nets were dropped (STA-1650) and the chain looked fast.
The ECO now puts the prefix on the leaf name (commit ``05dd92d``). With
that, the second trial read the chain as it is:

.. code-block:: text

   eco: round 2 starts at setup WNS -0.407 ns, TNS -0.971 ns, hold WNS 0.067 ns, 0 slew, 0 capacitance and 0 fanout misses
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fit/_4874_/Y' and net 'fit/_1749_' at grid (284400, 75600): found route to 1 pins, expected 2
   eco: WARNING round 2 stopped with setup repair on

The lane therefore has no ECO stage (commit ``287845c``). Its first
round's setup repair repairs the failing path by lengthening a side path,
whose new buffers are estimated at placement and are slower once they are
legalized and routed.

Removing the buffer chains
--------------------------

A third trial removed repair's chains in the lane's global route stage, as
the tool notes describe for such chains: after the first setup repair,
every chain of four or more ``rebuffer`` cells was removed and the paths
were repaired again by sizing and pin swaps only. The stage then ran as
usual to detailed routing and the finish stage, followed by sign-off's
``slack``, ``electrical`` and ``routing`` checks.

Two limits showed. A second removal after the incremental repair stopped
with a segmentation fault in ``grt::GlobalRouter::removeNet``, and
``remove_buffers`` found no cell whose name holds the escaped brackets of
the datapath instances (STA-0349). The trial kept the first removal and
left the datapath chains alone, so it removed 53 buffers in 2 chains.

.. list-table::
   :header-rows: 1

   * - Lane
     - Setup after global route (flow)
     - Setup at sign-off
     - Worst sign-off path
   * - ``release_1_0b``
     - -0.598 ns
     - +0.047 ns
     - ``fit/_5905_`` to ``fit/_5743_``
   * - chains removed
     - -0.552 ns
     - -0.334 ns
     - ``_2399_`` to ``g_datapath[2].datapath/_15855_``

The path into the datapath register, which had +0.078 ns in the lane's
sign-off, lost 0.41 ns, so the change was not kept.

Not run
-------

None of the trials was signed off in full, and no flat timing was run on them.
