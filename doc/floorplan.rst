Floorplan and clocking
======================

The four ``fit_lane`` partitions form a 2 x 2 array in the east part of the
die. A column about 660 um wide on the west side holds the input, the window
unit, the APB interface, the output registers, the result collector and the
clock root. A horizontal spine 240 um tall runs between the two lane rows and
carries the dealer bus, the result bus and the cosine server. Every lane
faces the spine with its port edge.

The lane and outline sizes below are measured on the placed lane
(``fit_lane_place``) and the placed top (``karlo_tfm_place``), both described
in the run records. Clock, power and IR-drop figures of the routed design
are in the run records ``fit_lane_final`` and ``karlo_tfm_final``.

Lane size
---------

A lane holds its standard cells and its two gate-buffer SRAMs
(``RM_IHPSG13_1P_256x32_c2_bm_bist``, 416.64 x 118.78 um each, 98,977 um2
together). Utilization counts cells and macros over the core, as the flow
and sign-off count it, and the target is 54%. The synthesized lane has
552,503 um2 of cells once the synthesis buffers are removed, so

.. code-block:: text

   A_core = (A_cells + A_sram) / 0.54
          = (552,503 + 98,977) / 0.54 = 1,206,444 um2

The core keeps the planned lane's proportions of 1,350 by 700 um:

.. code-block:: text

   W_core = sqrt(A_core * 1,350 / 700) = 1,525.3 um  ->  1,525.44 um (even sites)
   H_core = A_core / W_core            =   790.9 um  ->    790.02 um (209 rows)

A margin of 10 um, rounded up to 10.08 um of sites and 11.34 um of rows,
gives a die of 1,545.60 x 812.70 um. This is 1.45 times the area of the
planned 1,350 x 700 um lane, because a datapath synthesizes to about
8,600 cells instead of the planned 3,000 (see the run record of the
``DATAPATHS`` sizing). After placement the lane holds 3,794 buffers more and
its utilization is 56.5%.

The SRAMs stand side by side along the north edge with a 20.16 um gap
between them and a 20.16 um halo toward the logic. Every SRAM input whose
driver lies more than 60 um away gets a ``sg13g2_buf_4`` under its pin,
because the detours of detailed routing at the pin edge otherwise took the
slew past the SRAM view's 0.595 ns limit. The top's SRAMs are treated the
same way.

Outline
-------

The core height is two lane rows and the 240 um spine, rounded up to whole
rows. The platform's 17.5 um margin becomes 18.90 um of rows at the north
and south edges:

.. code-block:: text

   H_core = 2 * 812.70 + 240 = 1,865.40 um  ->  1,867.32 um (494 rows)
   H_die  = 1,867.32 + 2 * 18.90          = 1,905.12 um

The die is twice as wide as tall. With 17.76 um margins at the west and east
edges the core is 3,774.72 um wide. The two lane columns and the 20.16 um
channel between them take 3,111.36 um, and the west column takes the rest:

.. code-block:: text

   W_die    = 2 * 1,905.12 = 3,810.24 um
   W_column = 3,774.72 - 2 * 1,545.60 - 20.16 = 663.36 um

The column must be at least 500 um wide. If a later lane grows so that
500 um no longer fits, the die becomes wider than twice its height. The
outline is 3,810.24 x 1,905.12 um, against about 3,270 x 1,635 um planned,
and the spine between the lane rows is 241.92 um tall. The channel of
20.16 um is below the 30 um limit for plain channels, and the west lanes
abut the column.

The spine height follows from the cosine SRAM (118.78 um tall) with a 15 um
halo above and below, 148.78 um, plus about 25 um of standard cells on each
side for the logic that serves it. The platform's default 40 um halo would
need 199 um for the macro alone, which is why the spine macros use 15 um.
A 200 um spine was tried first: its trial global route overflowed around
the cosine SRAM and at the mouth of the lane channel (978 in all), so the
spine takes the plan's 240 um fallback height, which routes without
overflow (run ``karlo_tfm_place``).

Lane placement and pins
-----------------------

The lanes are placed R0 (west) and MY (east) in the north row and MX (west)
and R180 (east) in the south row. In the lane's own frame the port edge is
the south edge and the SRAMs lie along the north edge in orientation R0, so
their pins (on the macro's bottom edge) face the lane's logic. The SRAM pair
is centered on the lane's vertical center line.

Lane ports sit on the port edge, grouped by interface, in mirror-image
positions about its center, and ``clk`` is at the center. A mirrored copy
then has its clock pin at the same place on the port edge and every pin group at the same
distance from the center as in R0, so one set of port budgets and one trunk
length rule hold for all four lanes.

Lane port budgets
-----------------

Lane ports are timed, like the top's, from the mean clock arrival at the
lane's port registers. A budget is the time that the top's side of a path
takes from that reference, and the lane keeps the rest of the 7.35 ns period
after 0.221 ns of setup uncertainty. The figures below use the slow corner:
about 0.32 ns from clock to output of a ``sg13g2_dfrbp_1``, and about
0.52 ns for each millimetre of wire driven by a ``sg13g2_buf_4`` (2.1 ohm
and 0.17 fF a micrometre), both raised by the 5% derate.

Every lane input except ``rst_n`` is launched by a register in the spine,
0.2 to 1 mm from the lane pin, and every output except ``lane_busy`` is
captured by one. The top's side takes (0.32 + 0.52) x 1.05 = 0.88 ns for
1 mm, plus up to 0.5 ns between the clock of the spine register and the
lane registers' mean, which is the allowance for port registers in a block
with macros. That is 1.38 ns, and the budget is 1.5 ns each way. The lane
then has 5.63 ns between its pin and its register.

``rst_n`` comes from the top's reset register next to the clock root, up to
3.5 mm away. That register is clocked ahead of the lane, so 0.32 +
3.5 x 0.52 = 2.14 ns, or 2.25 ns with derate, bounds its arrival. The budget
is 2.5 ns, which leaves the lane 4.63 ns to spread the reset to its flops.

``lane_busy`` is the enable of the lane's clock gate, which stands beside
the lane's clock pin at the end of its trunk. The gate is clocked about
2 ns before the lane registers, by the lane's own tree and the buffer after
the gate, and the enable crosses less than 0.1 mm. The budget of 5.5 ns
dates from a plan that put the gate at the southwest port, 3.5 mm away, and
is kept: it leaves the lane 1.63 ns, so ``lane_busy`` comes straight from a
register.

Minimum delays are 0 ns both ways. The top's own clock-to-output and wire
must cover any early clock at its port registers. In ``shift`` every port
gets 12 ns, which is the top's 10 ns budget plus the wire across the die.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget (``func``, ``mbist``)
     - Budget (``shift``)
   * - ``gate_*`` except ``gate_release``, ``cos_req_ready``,
       ``cos_rsp_*``, ``res_ready``, ``cfg_*``, ``bist_start``,
       ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - 1.5 ns
     - 12 ns
   * - ``gate_release``, ``cos_req_valid``, ``cos_req_addr``,
       ``res_valid``, ``res_data``, ``bist_done``, ``bist_fail``,
       ``scan_out``
     - out
     - 1.5 ns
     - 12 ns
   * - ``rst_n``
     - in
     - 2.5 ns
     - 12 ns
   * - ``lane_busy``
     - out
     - 5.5 ns
     - 12 ns

Every input is driven by a ``sg13g2_buf_4``, clock included, and every
output drives 20 fF, which is about 100 um of wire and the input of the
buffer that the top places in the spine.

Column and spine
----------------

The west column is 663.36 um wide. The previous-line SRAM
(``RM_IHPSG13_1P_256x64_c2_bm_bist``, 784.48 x 118.78 um) is turned by
90 degrees and stands along the west edge of the column in its north part.
The window SRAM (``RM_IHPSG13_1P_256x16_c2_bm_bist``, 236.8 x 118.78 um) is
turned the same way and stands below it, beside the input pins. Both have
their pin edge facing east, toward the column's logic. With a 15 um halo
they take 133.78 um of the width, and the remaining 529.58 um hold the
column's logic.

The cosine SRAM is the only macro in the spine. It is placed at the spine's
center, over the channel between the lane columns, so that it lies midway
between the port-edge centers of the four lanes. Spine macros get a 15 um
halo.

The previous-line SRAM was moved out of the spine because its 346 pins on
one 784 um edge need more room to escape than the spine leaves. The spine
is 240 um tall for the cosine SRAM's routing alone, and the previous-line
SRAM stays turned in the column.

Top-level ports are placed as follows.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
   * - waveform input (``wave_*``)
     - west
     - 59
   * - thickness output (``thk_*``)
     - south, within the column
     - 66
   * - APB (``apb_*``)
     - south, within the column
     - 81
   * - ``clk``
     - southwest corner
     - 1
   * - ``rst_n``, ``pclk``, ``presetn``
     - south
     - 3
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 26
   * - supplies
     - north, TopMetal2
     - 5 a rail

A bus that runs more than about 1 mm gets a register stage. The dealer bus
runs up to about 3 mm from the window unit to the east lanes, and the result
and cosine buses run as far in the other direction, so each is registered in
the spine.

The top's global route weighs each layer's resistance, so that long
spine and column nets take the low-resistance upper layers. With the plain
cost, the routes of run ``release_1_0`` read setup -7.181 ns at the slow
corner before repair, and with the resistance-aware cost -0.304 ns from
the same clock-tree database (run ``eco_balance``). The top's routes avoid
TopMetal1 and TopMetal2 over the lanes, and the global router used neither
there with or without that setting.

Routing past the cosine SRAM
----------------------------

East-west nets in the spine pass the cosine SRAM in two bands, one between
its halo and each lane row, or over the SRAM on Metal5. The SRAM obstructs
Metal1 to Metal4, and the grid's pairs fill TopMetal2, so Metal5 is the only
layer over it that signals can use. The band below the SRAM is the busier
one, because it also takes the SRAM's 186 signal pins on Metal2, the buffers
under its inputs, its output registers and the repeaters of the
configuration and cosine nets that cross the spine.

The SRAM's Metal5 straps therefore stand in VDD and VSS pairs every 20 um,
2 um wide and 3 um apart, with a gap of 13 um between pairs. The global router
then finds about 50 Metal5 tracks across the SRAM (run ``spine_straps``),
and every Metal4 supply pin of the SRAM still meets two to six via arrays.
If you change the SRAM's grid, check in the global route that Metal5 over
the SRAM keeps free tracks, because the router sees no other way across it.

In run ``release_1_0c`` the straps stood every 5 um, alternating between VDD
and VSS. The global router then had no Metal5 track across the SRAM, and
both bands beside it were full. Thirteen nets went round a lane row at
global route, and eight of them kept those routes to the end. Seven went
west along the spine to the column, south to the die's edge, east along the
core margin below ``u_lane2`` and north up the channel between the south
lanes. One (``cos_req_ready[1]``) went round ``u_lane1`` through the north
margin. Every detoured net is driven by an ``sg13g2_buf_16`` that the
placement's repair put in. The figures below are from the final routes of
that run, timed with the slow-corner SPEF of its finish stage and the
``func`` constraints. The last column scales each net's resistance and
capacitance down to the Manhattan distance between its pins, which is an
estimate.

.. list-table::
   :header-rows: 1

   * - Signal
     - Manhattan (um)
     - Routed (um)
     - Net capacitance (pF)
     - Slew at the load (ns)
     - Worst slack through the net (ns)
     - Slack at the Manhattan length (ns)
   * - ``cfg_power_shift[4]``
     - 600
     - 4,550
     - 0.940
     - 2.160
     - 1.892
     - 3.577
   * - ``cfg_lock_threshold[15]``
     - 592
     - 4,452
     - 0.701
     - 1.503
     - 2.308
     - 3.535
   * - ``cfg_lock_threshold[9]``
     - 548
     - 4,298
     - 1.017
     - 2.093
     - 1.908
     - 3.553
   * - ``cfg_lock_threshold[23]``
     - 621
     - 4,231
     - 0.660
     - 1.206
     - 2.727
     - 3.740
   * - ``cfg_lock_threshold[28]``
     - 694
     - 4,266
     - 0.739
     - 1.451
     - 2.573
     - 3.750
   * - ``cos_req_addr[24]``
     - 906
     - 4,765
     - 0.919
     - 2.087
     - 2.519
     - 3.959
   * - ``cos_req_addr[25]``
     - 763
     - 4,542
     - 0.731
     - 1.565
     - 2.595
     - 3.733
   * - ``cos_req_ready[1]``
     - 846
     - 3,968
     - 0.370
     - 0.610
     - 3.108
     - 3.418

Together these nets took 35.1 mm of wire for 5.6 mm of Manhattan distance,
and 6.1 pF against about 1.0 pF at their Manhattan lengths. The slew stayed
below the cells' limit of 2.507 ns, and the worst slack through them was
1.892 ns, so sign-off passed. Note that which nets leave a full band changes
from one route to the next. Routed again from that run's global-route
database with the stage's layer settings, 26 nets went round the lane row,
among them one with 1.29 ns of slack in the release, so the detours were a
timing risk on every rebuild.

Routes of run ``spine_straps``, with the straps in pairs, against those of
run ``release_1_0c``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_0c``
     - ``spine_straps``
   * - global route overflow
     - 0
     - 0
   * - nets more than 3 mm beyond their pins' Manhattan distance, global
       and detailed route
     - 13, 13
     - 0, 0
   * - nets more than 0.5 mm beyond it, global and detailed route
     - 23, 19
     - 1, 1
   * - total global route wire length
     - 2,022,732 um
     - 1,931,004 um
   * - setup WNS on the first global routes
     - -0.304 ns
     - -0.063 ns
   * - setup WNS after detailed route, flow's extraction
     - -0.331 ns
     - +0.058 ns
   * - detailed routing violations
     - 0
     - 0

The ECO, the finish stage and sign-off on this grid are those of the release run (see the README).


Clock
-----

The core clock enters at the southwest corner. It is distributed as five
trunks from the port and local trees at their ends.

* Four lane trunks. Each is a chain of six ``sg13g2_buf_16`` that takes the
  free clock from the port. The chain climbs the column at x = 600 um,
  turns east along the edge of the spine next to its lane, clear of the
  cosine SRAM in the middle, and its last buffer stands 20 um from the
  lane's clock pin, beside the lane's clock gate. An ``sg13g2_buf_8`` after
  the gate drives the lane's clock pin, as the lane's constraints assume.
  The trunks are 2,192 to 3,969 um long, so a segment is at most 800 um.
* The top's trunk. A root buffer next to the port drives three
  ``sg13g2_buf_16`` up the column to the hub, the median location of the
  top's sinks, at about (992, 922) um where the column meets the spine.
  The tree builder builds the top's local tree below the hub and below
  every clock gate of the top, and never sees the lanes.

The lane gates first stood next to the port, as the plan in the
architecture had them, so that an idle lane's trunk stopped too. Flat
timing of run ``karlo_tfm_closure`` then failed by 0.606 ns on
``lane_busy`` to the gate of ``u_lane3``: the gate was clocked 3.9 ns
before the lane register that launches ``lane_busy``, which then crossed
3.7 mm back to the port. Beside the lane the gate is clocked only about
2 ns before that register, and the enable's wire is short. The four trunks
now run while their lanes idle, about 1 mW each at the slow corner, which
the idle and partial budgets of 15% and 40% absorb.

Trunk nets are routed at twice the width and spacing on TopMetal1 and
TopMetal2. At 0.0145 ohm per square an 800 um TopMetal2 segment has about
6 ohm and 75 fF, so its delay is set by the buffer that drives it, about
0.12 ns at the slow corner. Doubled on every layer, the trunks took three
tracks of Metal5 where they pass the cosine SRAM, and global routing
overflowed there, so the rule applies to the top metals only.

Every lane trunk has the same six stages, so the four lane clock pins arrive
within a few tens of picoseconds of each other. The clock-tree stage then
evens them out with ``sg13g2_buf_8`` stages between a gate and its lane's
clock pin, and brings the top's registers to the lanes' registers with
stages after the root buffer, or before the lane gates when the top is the
later one. The lanes' registers lie one lane insertion delay behind the
lane clock pin, the mean register clock arrival that the lane's slow view
states as a comment.

Routing moves these arrivals. In flat timing of run ``release_1_0`` the
lane clock pins came out 1.74 to 2.02 ns from the port, the lanes'
register means 4.07 to 4.35 ns and the top's 3.95 ns, although the
clock-tree stage had them within 0.1 ns. The ECO stage therefore balances
the clock again in every round, on the routes that it has just extracted,
with the same rules:

* a lane whose clock pin is more than half a stage early gets
  ``sg13g2_buf_8`` stages in front of the pin, beside the lane's clock
  driver;
* the top's tree gets ``sg13g2_buf_8`` stages after the root buffer until
  the top's register mean meets the lanes', or each lane gets one more
  stage where the top is the later;
* a top SRAM clocked more than 0.3 ns before the top's registers gets an
  ``sg13g2_buf_2`` in front of its clock pin;
* a subtree delay cell that drives several registers itself gets an
  ``sg13g2_buf_4`` after it, since five registers behind one
  ``sg13g2_dlygate4sd3_1`` saw a clock slew of 227 ps at the typical
  corner in run ``release_1_0``, over the 150 ps limit.

The ECO times the top with the flow's constraints and one bound eased
(``flow/karlo_tfm/eco.sdc``). With ``test_mode`` free, ``rst_n`` reaches
the lanes' reset pins through the reset bypass, and the flow bounds that
path by one core period from the port. Only shift opens the bypass, and
shift gives the path 28.8 ns: a 40 ns period, less the 10 ns input delay
of ``rst_n`` and 1.2 ns of setup uncertainty. The ECO bounds it so. In the
release run ``release_1_2b`` setup repair on placement estimates took that
path to -0.481 ns against the core period, and the stage, which judges a
round by its worst figure, kept no round.

In flat timing of the release run ``release_1_0c`` the register means
are 4.26 ns for the top and 4.21 to 4.32 ns for the lanes, the insertion
delay is 4.595 ns and the skew 0.693 ns at the slow corner (2.072 ns and
0.329 ns at the fast corner), and the SRAM clock pins lie 0.005 to
0.375 ns before the register mean.
In the release run ``release_1_0e`` the register means are 4.00 ns for
the top and 3.97 to 4.02 ns for the lanes, the insertion delay is
4.243 ns and the skew 0.523 ns at the slow corner (1.883 ns and 0.274 ns
at the fast corner). The SRAM clock pins lie from 0.274 ns before to
0.005 ns after the register mean. The check notes the one pin after the
mean, which lies outside the aimed window of 0 to 0.4 ns before it.

In run ``karlo_tfm_closure`` the estimate at the clock-tree stage had the
lanes' registers 0.07 ns after the top's, and flat timing on sign-off's
parasitics had them 0.39 ns after. The lane's view gave its registers a
mean arrival of 1.74 ns, and sign-off's parasitics of the same database
2.03 ns. Sign-off reads the slow corner's parasitics with a capacitance
unit of 1.12 pF and the fast corner's with 0.88 pF, and the flow had read
both at 1 pF, with the platform's 2 ohm a cut on Via1 to Via4 against the
technology LEF's 20 ohm. Every stage, the views and the ECO now set the
same values as sign-off, and the lane's view of that database then gives
2.03 ns.

The latency budget at the slow corner is as follows. The figures are the
clock-tree stage's estimates of the run ``release_1_0``.

.. list-table::
   :header-rows: 1

   * - Segment
     - Lane registers
     - Top registers
   * - trunk from the port (six ``sg13g2_buf_16``), lane gate, its driver
       and balance stages
     - 1.84 ns at the lane pins (1.70 to 1.79 ns before the last balance
       stage)
     -
   * - lane tree, the view's mean register arrival
     - 2.14 ns
     -
   * - root buffer, eight balance stages, trunk of three ``sg13g2_buf_16``
       to the hub, the top's local tree and clock gates
     -
     - 3.92 ns
   * - register mean
     - 3.98 ns
     - 3.92 ns

The lane's own tree takes 1.8 to 2.3 ns of this. Its gated and ungated
subtrees came out 0.5 ns apart from the tree builder, so the lane delays its
early subtrees as the top does, which adds about 0.2 ns to its insertion
delay and leaves its registers within about 0.26 ns. The lane's constraints
drive its clock pin from an ``sg13g2_buf_8``, the buffer after its gate.

The targets apply to every register and SRAM clock pin of the flat design.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - insertion delay from ``clk``
     - at most 5.1 ns, aimed at 4.6 ns
   * - skew
     - at most 0.8 ns, aimed at 0.65 ns
   * - SRAM clock pins
     - up to 0.3 ns earlier than the registers
   * - clock slew at SRAM clock pins
     - about 0.1 ns

The SRAM clock is allowed to run early because the 256x64 read takes up to
5.46 ns at the slow corner, which leaves 7.35 - 0.221 - 5.46 = 1.67 ns for
the wire to the capture register and its setup. An early SRAM clock adds to
that margin and also eases hold at the SRAM inputs. Slew is kept near
0.1 ns because the SRAMs' input hold requirement grows with clock slew, from
about 0.92 ns at 0.1 ns up to 1.38 ns at the slow corner.

Note that the top's sign-off counts skew and insertion delay over its own
registers only. The flat figure over the lane registers comes from the own
``clock-spread`` check across both levels.

The enables of the lane gates come from the dealer's registers in the
spine and from ``lane_busy``. Both are launched at the register mean, about
2 ns after the gate's clock, so an enable has one period less that
difference to arrive, about 5 ns, and the gating check keeps more than 4 ns
of slack.

Power grid
----------

The lane's grid ends in its TopMetal1 straps, which are its supply pins, and
the top's TopMetal2 straps cross them.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Use
   * - ``fit_lane``
     - Metal1
     - horizontal
     - standard-cell rails
   * - ``fit_lane``
     - Metal5
     - horizontal
     - straps crossing the SRAMs' Metal4 supply pins
   * - ``fit_lane``
     - TopMetal1
     - vertical
     - straps, the lane's supply pins
   * - ``karlo_tfm``
     - Metal1
     - horizontal
     - standard-cell rails in the column and the spine
   * - ``karlo_tfm``
     - Metal5
     - horizontal
     - straps crossing the Metal4 supply pins of the unturned SRAMs
   * - ``karlo_tfm``
     - TopMetal1
     - vertical
     - straps in the column, the spine and the channels
   * - ``karlo_tfm``
     - TopMetal2
     - horizontal
     - straps over the whole die, five taps a rail on the north edge

The turned previous-line SRAM has its Metal4 supply pins running east to
west, parallel to Metal5. It is therefore fed from the column's vertical
TopMetal1 straps through stacked vias.

The supplies enter only at the north taps, and over the lanes the top has
only horizontal TopMetal2. Current for the spine and the south row must
therefore flow south through the north lanes' TopMetal1 straps and the
column. At an estimated full load of 100 mW the engine draws 83 mA at
1.2 V, and the spine and the south row take about half of it. The straps of
one north lane are sized to pass 40 mA, almost all of that half, so the
drop stays within budget when the current divides unevenly between the two
north lanes and the column.

The IR budget is 2% at 1.25 times full load, which is 1.6% (19.2 mV at
1.2 V) at the workload's power. The top is allowed 1.0% (12 mV) and the lane
0.6% (7.2 mV), since the two drops add. The pass-through drop in the lanes'
straps counts in the top's share, and 0.3% (3.6 mV) of it is set aside for
this. With TopMetal1 at 0.021 ohm per square over the 790 um lane core, the
straps of one net need a total width of

.. code-block:: text

   40 mA * 0.021 ohm * 790 um / 3.6 mV = 184 um

The lane has 12 um straps, one of each net every 90 um, and an edge strap
of each net. That is 19 VDD and 18 VSS straps over the full height, 228 um
and 216 um, or 14% of the lane width for each net. Stock straps (2.2 um at a
75.6 um pitch, about 39 um in total) would drop 17 mV, more than the lane's
whole share.

Sign-off joins the supply pins of a lane inside the lane, at the lane level
and at the top, so neither of its figures holds the drop along the lane
straps. ``make ir-budget`` adds the strap drops of the pass-through estimate,
for the pass-through current and for the lane's own current, to the two
sign-off figures, scales the sum to 1.25 times full load and holds it to 2%.
Full load is the sign-off power of each level over the sustained part of the
workload run.

A static estimate on the placed lane at about 94 mW with default activity
gives 0.51% on VDD and 0.61% on VSS at the slow corner. The VSS figure is
0.01% over the lane's share and is not yet the workload's power.

The lane's straps are placed symmetrically about its vertical center line,
with the same net at positions ``x`` and ``W - x``. A mirrored lane then
presents its VDD and VSS straps in the same places as an unmirrored one.
Every second lane strap of each net continues through the spine at the
lane's own position and width, and overlaps the 1.64 um edge pins of the
lanes above and below it. North lane, spine and south lane then form one
strap, and the south row is fed straight down. The spine straps take about
15% of TopMetal1 there. When the spine straps were placed on their own
100 um pitch, none met a lane strap, the south row was fed only through the
column and the channel, and the top's drop on VDD was 1.46%.

TopMetal2 lines wider than 2.5 um need 5 um of space to another line over a
parallel run of 50 um, while the router knows only the layer's 2 um. Every
TopMetal2 strap therefore carries a routing blockage 3 um wider on each
side.

The five TopMetal2 taps of each rail are spread evenly along the north edge,
one in each fifth of the width, with VDD and VSS taps side by side.

Throughput
----------

A lane computes for 4,096 cycles a pixel (512 samples, each held for eight
cycles) and then needs at most 110 cycles of turnaround, so it takes 4,206
cycles a pixel when it meets no other lane at the cosine server. With four
lanes busy on interleaved lines the engine delivers a pixel every 4,206 / 4
= 1,052 cycles on average, or about 129,000 pixels a second at 136 MHz. A
single line keeps only one lane busy, at 4,206 cycles a pixel. The testbench
measures 4,170 lane cycles a pixel on the workload.

The shared units have room at this rate. When every gate finds a free lane,
the input takes a gate every 520 cycles (256 beats, one every second cycle,
and the dealing of the next gate and the drain of the window pipeline
between gates), which is 49% of the 1,052-cycle interval. The cosine server
is busy for one burst of 24 reads a lane per pixel (``DATAPATHS`` = 3), 96
of every 4,206 cycles. The number of datapaths changes the bins (24 to 40)
but not the cycles a pixel.
