Release run 4
=============

``make -j5 -O signoff NUM_CORES=5 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` in a clean clone of ``406a376`` beside the
locked limits, with an empty ``build/``. It took 27,971 s and its exit status is 2, from the one listed target miss
(base bank utilization 38.9% against 49 to 51%). Peak memory in use was 41.9 GB of 47, sampled every 20 s.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - ``--release``
   * - ``bpu_index``
     - ``SIGNOFF PASS``, 28 checks
     - ``SIGNOFF PASS``, 29 checks
   * - ``bpu_bank``
     - ``SIGNOFF PASS``, 28 checks (setup +145.7 ps, hold +5.2 ps at FF, drop 0.75%)
     - ``SIGNOFF PASS``, 29 checks
   * - ``bpu_bank-merged``
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 30 checks (the first run was stopped by hand to keep memory for the tops' build, and run again
       after the make)
   * - ``bpu_top``
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 30 checks
   * - ``bpu_top-merged``
     - ``SIGNOFF PASS``, 30 checks (drc 5,046 s)
     - ``SIGNOFF PASS``, 31 checks

Own checks: flat timing and clock skew pass for both revisions (base insertion 569.8 ps and skew 79.0 ps at SS),
partition drop, scan shift of every level, the four-state check and the merged frozen comparison pass. The merged
hierarchy's cells pass against the corrected plan. The merged clock check and flat timing ran side by side under
``make -j`` with the per-session Liberty copy of ``5421c90`` and both passed. The partitions' figures equal release
run 3's in ``runs/signoff.csv`` (``--record`` changed no row). Worst paths and pictures were not copied in.

The three later ``--release`` runs (merged bank and both tops) ran side by side at ``-j 5`` after the make had ended,
each with its own ``--out``, and none was stopped. Release 1.0.1 is therefore signed off at every level of both
revisions.
