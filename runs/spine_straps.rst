Run spine_straps
================

This run repeats the top's stages from the power grid through detailed route
on commit ``36bba77`` with one change in ``flow/karlo_tfm/grid.tcl``: the
cosine SRAM's Metal5 straps stand in VDD and VSS pairs every 20 um instead
of one strap every 5 um. The lane and the top's synthesis were those of run
``release_1_0c``. It ran at 4 threads. The same stages at 4 threads without
the change gave a global-route database identical to that of
``release_1_0c``, so the release's figures are the reference below.

Cause
-----

Spine nets went round a lane row in run ``release_1_0c``. The GCell usage
that the global route left in its database shows why. Over the cosine SRAM,
Metal3 is obstructed by the macro and TopMetal2 is full of the grid's pairs,
and no row of GCells had a free Metal5 track across the SRAM's width. About
half of the GCell columns over it were full on Metal5, where the 2 um straps
every 5 um and their via arrays on the SRAM's Metal4 pins left no track:

.. code-block:: text

   Metal5 at y = 936 um   x = 2052  2059  2066  2074  2081  2088  2095  2102
   usage / capacity           17/17 17/17  9/17 17/17 17/17  9/17  9/17 17/17

Every east-west net at the SRAM's x therefore had to pass in one of the two
bands beside it. At x = 2236 um the band below the SRAM used 28 to 36 of 35
to 38 horizontal tracks in each GCell row, and the band above 28 to 35,
blockages included. The band below also holds the SRAM's 186 signal pins, 65
input buffers, its output registers and 100 repeaters of nets that cross the
spine, in 416 x 60 um. Thirteen nets went round a lane row at global route,
and eight of them kept those routes to the end (see the floorplan's section
on routing past the cosine SRAM).

A first check removed every second Metal5 strap of each net over the SRAM in
a copy of the release's global-route database and routed it again with the
stage's settings. Metal5 gained 3,000 tracks of resource, and the nets
routed more than 3 mm beyond their pins' Manhattan distance fell from 26 to
0, with no overflow in either route.

The picture shows the band in run ``release_1_0c``, with the horizontal
usage of Metal3, Metal5 and TopMetal2 from its global route and the seven
nets that went round ``u_lane2`` as finally routed. It was drawn by
``scripts/spine_band/band_picture.py`` (KLayout's Python module) from the
GCell usage that ``gcell_dump.py`` and the routes that ``nets_final.py``
read from the run's databases (``openroad -python``, with ``DB_PATH`` and
``OUT_PATH`` set).

.. image:: spine_band_release_1_0c.png

Result
------

.. code-block:: text

   pdn: grid built
   flow: global route overflow 0 (horizontal 0, vertical 0)
   flow: slow corner setup WNS -0.063 ns, TNS -0.063 ns, hold WNS 0.145 ns, TNS 0.000 ns
   [INFO GRT-0018] Total wirelength: 1931004 um
   flow: slow corner setup WNS -0.062 ns, TNS -0.062 ns, hold WNS 0.135 ns, TNS 0.000 ns

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - ``release_1_0c``
     - ``spine_straps``
   * - overflow
     - 0
     - 0
   * - Metal5 resource after derating
     - 610,387
     - 613,387
   * - nets more than 3 mm, 1 mm and 0.5 mm beyond their pins' Manhattan distance
     - 13, 14, 23
     - 0, 0, 1
   * - Metal5 routes across the whole SRAM
     - 4
     - 39
   * - spine GCells with full horizontal usage
     - 326
     - 162
   * - total wire length
     - 2,022,732 um
     - 1,931,004 um
   * - antenna violations before the first repair
     - 219
     - 167
   * - setup WNS on the first global routes
     - -0.304 ns
     - -0.063 ns
   * - setup WNS and TNS at the end of the stage
     - +0.026 ns, 0 ns
     - -0.062 ns, -0.062 ns
   * - hold WNS at the end of the stage, slow and fast
     - -0.034 ns, -0.068 ns
     - +0.135 ns, +0.013 ns

The guides of the eight signals that detoured in the release are 2.7 to 3.2
mm long for the configuration bits (6.3 to 6.7 mm before), and 1.6 mm for
``cos_req_addr[24]``, ``cos_req_addr[25]`` and ``cos_req_ready[1]`` (4.7 to
5.3 mm). Routability-driven placement reads the same grid, so the placement
differs from the release's (9,615 cells against 9,710). The worst setup path
at the end of the stage runs from ``_10110_`` to ``_10032_`` in the column
logic, which the release had at +0.12 ns. The top leaves setup repair to the
ECO on the routed database.

Detailed routing followed the guides and ended clean, after two antenna
rounds as in the release. It took 1,682 s at 4 threads, against 1,213 s at 8
threads in the release.

.. code-block:: text

   flow: 0 routing violations after the 9_route route
   flow: slow corner setup WNS 0.058 ns, TNS 0.000 ns, hold WNS 0.062 ns, TNS 0.000 ns
   flow: fast corner setup WNS 2.853 ns, TNS 0.000 ns, hold WNS -0.011 ns, TNS -0.016 ns

.. list-table::
   :header-rows: 1

   * - Figure after detailed route
     - ``release_1_0c``
     - ``spine_straps``
   * - routing violations
     - 0
     - 0
   * - nets more than 3 mm, 1 mm and 0.5 mm beyond their pins' Manhattan distance
     - 13, 14, 19
     - 0, 0, 1
   * - routed signal wire
     - 1.689 m
     - 1.626 m
   * - vias
     - 89,070
     - 82,778
   * - setup WNS, slow corner, flow's extraction
     - -0.331 ns
     - +0.058 ns
   * - hold WNS, slow and fast corner
     - -0.052 ns, -0.081 ns
     - +0.062 ns, -0.011 ns

Every Metal4 supply pin of the SRAM meets two to six via arrays (four to
twelve before). The SRAM's current is a small part of the top's, so the
change in its static drop is expected to be small, but it has not been
measured.

Not run
-------

The trial itself stopped after detailed routing. The release run
``release_1_0d`` then built the top with this grid through the ECO, the
finish stage and sign-off, in which every check of the top passed except
``rebuilt`` and ``levels``, which do not concern the grid (IR drop 0.415%,
DRC and LVS clean). The SRAM's own drop with fewer straps was not
measured apart from the top's.
