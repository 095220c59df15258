Testbench, mutants and the memory BIST fault
============================================

The testbench drives ``karlo_tfm`` through its ports with the vectors of the
reference model. ``signoff run --only lock,design,bench`` passes 15 of
15 items: all 11 runs of the verification description, the single instance
of the design under test, both clock periods and the reset. The workload
measures 4,170 lane cycles a pixel, below the limit of 4,206.

.. code-block:: text

   run/test=workload      pass  BENCH PASS
   run/test=mbist         pass  BENCH PASS
   run/test=resets,seed=3 pass  BENCH PASS
   clock/clk              pass  period_ns is 7.35; the runs applied 7.35 ns
   figures: bench_lane_cycles_per_pixel=4170

The mutant run took 212 s on 6 cores and caught every mutant: 30 of 30 in
the full set and 20 of 20 in the control set.

Memory BIST fault
-----------------

The fault ``tests/faults/stuck_sram_bit.patch`` replaces the model of every
``RM_IHPSG13_1P_256x32_c2_bm_bist`` with one whose data bit 9 is stuck at 0.
That is the cosine SRAM and the eight gate buffers. Memory BIST must report
exactly those nine as failed, and the other two SRAMs as passed. It does:

.. code-block:: text

   21.336 us  BIST window           pass
   21.336 us  BIST cosine           FAIL
   21.336 us  BIST previous line    pass
   21.336 us  BIST lane 0 buffer 0  FAIL
   ...
   21.336 us  BIST lane 3 buffer 1  FAIL
   21.336 us  ERROR REPORT_BIST: BIST_FAIL 0x000007fa

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean design
     - With the stuck bit
   * - bench items passed
     - 15 of 15
     - 5 of 15 (10 runs fail, ``idle`` passes)
   * - ``mbist`` run
     - pass
     - fail, 9 SRAMs reported failed
   * - fault caught
     -
     - 1 of 1

The first fault run named the ``mbist`` item as the one that must change,
and it reported 0 of 1 although that run failed. The fault entry now expects
the bench to fail, and the second run catches it by the ``workload`` run.

Not run: coverage, gate-level simulation and the scan shift simulation.
The testbench cannot corrupt an SRAM during a core reset, so that case of
the design review is covered only through the reload rule.
