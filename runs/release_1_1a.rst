Release run release_1_1a
========================

This run rebuilt release 1.0 from a clean clone and signed it off, as the
first part of the release 1.1 run, with an empty home folder and
``FLOW_THREADS=8``. Its second part, the ECO, was stopped when it began,
because the ECO's scripts and RTL patch changed after the commit that the
clone held. Release 1.1 therefore has no run from a clean checkout yet,
and every figure of the ECO top comes from the development build of run
``eco_patch``.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Command
     - Wall time
   * - build of release 1.0
     - ``d55c3c2`` (clean clone)
     - ``make FLOW_THREADS=8 fit_lane-views build/fit_lane/6_final.gds handoff``
     - 1 h 37 min (04:38 to 06:15 UTC)
   * - sign-off of release 1.0 and its own checks
     - ``daaccfe``, pulled into the same clone
     - ``make FLOW_THREADS=8 JOBS=4 SIGNOFF_ARGS=--record signoff``
     - 53 min until the ECO began (06:46 to 07:19 UTC); stopped there
   * - ``--release`` of both levels
     - ``daaccfe``
     - ``signoff run signoff/LEVEL.toml --release`` on the clone's build
     - about 40 min for both

No input of a release 1.0 flow stage changed between ``d55c3c2`` and
``daaccfe``: make found every stage up to date and only signed off. The
machine also ran development builds of the ECO beside this run, so its
wall times are longer than those of ``release_1_0e``.

Results
-------

::

    SIGNOFF PASS fit_lane: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS karlo_tfm: 31 passed; not applicable: lock, frozen, record
    scan_shift: PASS
    reset_x: PASS
    mbist_netlist: PASS
    lane_timing: PASS
    workload_power: PASS
    sram_enables: PASS, no SRAM enabled without a read or write in 11 runs
    gates: PASS
    flat_timing: PASS
    clock_spread: PASS
    pass_through: PASS
    ir_budget: PASS
    check_start: build/karlo_tfm/6_final.odb is the released database da0371b1f3f0d6d1
    check_start: build/karlo_tfm/6_final.gds matches the released GDS without dates
    check_start: PASS the ECO starts from release 1.0 (9 files)

    SIGNOFF PASS fit_lane: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS karlo_tfm: 32 passed; not applicable: lock, frozen

The last two lines are the ``--release`` runs. ``record`` was written, not
compared, in the first pass, and it passed under ``--release``: the
figures equal those of ``runs/signoff.csv``, which the run left unchanged.
``lock`` was not applicable in the clone, whose folder has no locked
copies beside it; the project's own checkout and CI run it.

The rebuilt top database is byte for byte the released one, and so are its
views. Its GDS differs from the released file only in the dates that
KLayout writes into the stream's headers; ``eco/check_start.py`` now
compares the GDS without them, against the undated digest of the released
file (``eco/release_1_0_gds.txt``).
