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
     - pass, k-induction at a queue depth of 4, 40 s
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
base half never has ``rmw_valid`` and ``discarded`` set together. A proof that does not end in its expected verdict
within 600 s fails the target. The run of ``94053de`` took 265 s:

.. code-block:: text

   reset-proof: base PASS in 50 s
   reset-proof: dr26, expecting FAIL
     failed assertion bpu_top.\u_credit_check.g_check[20].credit_sum at bpu_credit_check.sv:130.9-130.117 step 5
   Failure in cycle 4: half 20 (table 10, bank 2, half 0 of the table), credit sum 21 against depth 20
     credit    20
     returned  1
   Reset at the synchronizer output: 1 cycle(s) low, last low in cycle 2
   reset-proof: dr26_wide PASS in 146 s
   reset-proof: merged PASS in 40 s
   RESET PROOF PASS

Minimum reset width
-------------------

One cycle low at the synchronizer's output is enough, since the proof passes for every width. At ``rst_n`` this is a
low level across one rising ``clk`` edge with the first synchronizer flop's setup and hold time met. A shorter pulse is
missed or taken as a whole reset, because every reset copy is loaded from the second flop. The integration notes now
state this and drop the three-cycle rule. With the hazard of the patch, two cycles of synchronized reset would be
needed.

Not covered
-----------

- The merged revision is proven at a queue depth of 4 only. At the depth of 20 the induction had not ended after 30
  minutes. Its bench case runs at the full depth.
- The counterexample starts from a state that the solver chose, with a credit on its way before the reset. No trace
  from real traffic was made for the proof. The bench case reaches the hazard from real traffic.
- Scan shift is not part of the proof, and the proof holds the AHB slave's outputs free rather than modelling them.
- The soundness rests on one synchronizer output feeding every reset copy. A later change that retimes a copy or
  gives a credit register another reset brings the hazard back, and both checks then fail.
