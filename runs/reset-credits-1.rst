Reset credits 1
===============

Design review DR-26 states that a core reset which the synchronizer holds for a single cycle can leave a table half
with one credit more than its queue has entries, because a credit returned in the reset cycle reaches the top's credit
register after the index unit has reset its counts. This record tests that claim on the RTL of release 1.0.1 with a
bench case and a proof, and runs both on a bad input that has the hazard.

Result
------

The RTL does not have the hazard. The top's credit return register is cleared by ``core_reset_n``, and every register
of the credit loop is cleared by a copy of the reset that the top registers from the synchronizer's output on the same
edge (Specification, "Reset of one domain"). The RTL is not changed, so no ECO is made.

The bad input, ``tests/cases/dr26_credit_register.patch``, takes the top's credit return register out of the core
reset, which is the mechanism that the review row states.

.. list-table::
   :header-rows: 1

   * - check
     - ``rtl/``
     - merged copy
     - DR-26 patch
   * - ``test=short_reset``, one-cycle pulses
     - pass
     - pass
     - fail at the first pulse, cycle 1,849, table 0 half 1 (queue check), and in every table
   * - ``test=short_reset``, two-cycle pulses
     - pass
     - pass
     - pass
   * - ``make reset-proof``, any reset width
     - pass, k-induction at the queue depth of 20, 50 s
     - pass, k-induction at the queue depth of 20, 447 s
     - fail, a one-cycle reset, half 20, 28 s
   * - ``make reset-proof``, resets of two cycles or more
     -
     -
     - pass, 146 s

The bench case is described in runs/own-checks, "Short core resets". It runs after ``test=core_reset`` in the bench
run ``+test=core_reset,short_reset`` of every level, 47.4 s on ``rtl/`` and 61.3 s on the merged copy.

The proof
---------

``make reset-proof`` reads the whole top with ``rst_n`` and every other input free, ``scan_en`` held at 0, the SRAMs'
read data and the AHB slave's outputs free, and each gated register clocked by ``clk`` with its gate's enable. From
the first reset on, in every cycle with the top's reset copy high, it proves for each of the 32 halves that the index
unit's count, the requests in the index unit's update register and beside the bank, the queued requests, the half's
pending credit and the top's credit return field add up to the queue depth, and that no push reaches a full queue.
Lemmas proven in the same run: all reset copies are equal, a queue's valid entries fill it from the head, and the
base half never has ``rmw_valid`` and ``discarded`` set together. The merged revision is proven one half a task
after a proof of its queue's last flags, as described in "Merged revision at depth 20" below. A proof that does not
end in its expected verdict within 600 s fails the target. The run of ``94053de`` took 265 s with the merged revision
at a queue depth of 4 (40 s). The run of ``ccf8e33``, on a machine shared with layout runs, took 759 s:

.. code-block:: text

   reset-proof: base PASS in 71 s
   reset-proof: dr26, expecting FAIL
     failed assertion bpu_top.\u_credit_check.g_check[20].credit_sum at bpu_credit_check.sv:144.9-144.117 step 5
   Failure in cycle 4: half 20 (table 10, bank 2, half 0 of the table), credit sum 21 against depth 20
     credit    20
     returned  1
   Reset at the synchronizer output: 1 cycle(s) low, last low in cycle 2
   reset-proof: dr26_wide PASS in 206 s
   reset-proof: queue PASS in 62 s
   reset-proof: merged, 32 halves, expecting PASS
   reset-proof: merged PASS in 385 s
   RESET PROOF PASS

Merged revision at depth 20
---------------------------

The merged proof at the queue depth of 20 now takes 447 s, 62 s for the queue task and 385 s for the 32 half
tasks. The first form, which had not ended after 30 minutes, differed in three ways.

- Counts. The merged view summed the requests of all entries in every cycle. A shift can start at any entry, so the
  solver had to match two sums over the whole queue, and its time grew steeply with depth. The view now keeps the
  count of requests up to and including each entry in a register of its own. Each register is updated from the
  queue's shift, fold and load signals and checked against the one below it, so every step of the induction compares
  neighbouring entries only. The top's sum takes the count of the last entry.
- Last flags. The view checked that the last flag was on exactly the youngest entry of each word, a compare of every
  entry with every other one. What the credit count needs is weaker: a push must not fold into two entries, so no two
  valid entries of one word may be marked last. The ``queue`` task proves this on the queue alone, with every input
  free, for one word that the solver chooses, which replaces the pairwise compares by one compare per entry. The
  ``merged`` task assumes the result, in the form that each push finds one fold target at most, once its half has
  been reset. The youngest-entry rule is left to the queue's own assertion in simulation. On the queue alone it is not
  inductive, because free pushes can overflow a full queue and drop a new entry, which the credit loop prevents.
- Size. ``merged`` checks one half a task, with the credit returns of the other 31 halves free and their assumptions
  dropped, so their queues leave the model. ``formal/reset_proof.sh`` derives the 32 tasks from the task for half 20
  and runs four at a time. The lane compares of the fold decision are cut in both tasks, and the lookup compares in
  the queue task, because the checks must hold for any value of them.

The steps were timed on one half, or on the queue alone, with runs stopped at the limits shown.

.. list-table::
   :header-rows: 1

   * - form of the check
     - depth
     - result
   * - first form, whole top, k = 3
     - 20
     - induction step not ended after 7 min
   * - first form, one half checked
     - 8
     - not ended after 3 min
   * - first form without the last-flag check
     - 8
     - fails in 1 s, a push folds into two entries marked last
   * - at most one last entry per word, instead of exactly the youngest
     - 8, 12
     - pass in 21 s at 8, not ended after 5 min at 12
   * - running counts alone, without the credit sum or the last-flag check
     - 12
     - induction passes in 8 s
   * - last-flag check for every pair of entries, queue alone
     - 12
     - not ended after 5 min
   * - last-flag check for one chosen word, queue alone
     - 12, 20
     - pass in 24 s at 12, not ended after 5 min at 20
   * - same, lookup and lane compares cut
     - 20
     - pass, 48 s to 78 s
   * - running counts and assumed fold target, whole top
     - 20
     - not ended after 10 min
   * - same, the 8 halves of one bank checked, other banks' returns free
     - 20
     - not ended after 3.5 min
   * - same, one half checked, other halves' returns free and assumptions dropped
     - 20
     - pass, 44 s

Both new checks were seen to fail on bad inputs made for the purpose and not kept. The queue task fails at step 4
(bounded run of 8 steps) on a copy in which a new entry of the second push does not clear the last flag of its fold
target. The task for half 20 on the merged copy with the DR-26 patch does not pass. Its induction fails, and a
bounded run of 6 steps fails at step 5 after a one-cycle reset, with a credit sum of 22 against the depth of 20
(two credits returned in the reset cycle).

Minimum reset width
-------------------

One cycle low at the synchronizer's output is enough, since the proof passes for every width. At ``rst_n`` this is a
low level across one rising ``clk`` edge with the first synchronizer flop's setup and hold time met. A shorter pulse is
missed or taken as a whole reset, because every reset copy is loaded from the second flop. The integration notes now
state this and drop the three-cycle rule. With the hazard of the patch, two cycles of synchronized reset would be
needed.

Not covered
-----------

- The merged proof assumes the queue task's result rather than proving it in the same run, and each of its tasks
  checks one half with the other halves' credit returns free. The youngest-entry rule of the last flags is checked in
  simulation only.
- The counterexample starts from a state that the solver chose, with a credit on its way before the reset. No trace
  from real traffic was made for the proof. The bench case reaches the hazard from real traffic.
- Scan shift is not part of the proof, and the proof holds the AHB slave's outputs free rather than modelling them.
- The soundness rests on one synchronizer output feeding every reset copy. A later change that retimes a copy or
  gives a credit register another reset brings the hazard back, and both checks then fail.
