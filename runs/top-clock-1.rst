Top clock balanced on extracted wires
=====================================

Release run 1 left the clock insertion at SS 3.7 ps over its limit: 603.7 ps from the ``clk`` port to an SRAM clock
of ``u_bank3``, against 600 ps. This run rebuilt the top at ``c9d35c3`` with the ECO stage balancing the core clock
again on the extracted wires of the routed top. The partitions are release run 1's, unchanged (their databases, views
and sign-off runs). The top was built with ``make final-bpu_top NUM_CORES=5`` and signed off with
``make signoff-bpu_top SIGNOFF_CORES=5 SIGNOFF_FLAGS=--record`` at ``e3d89e8``, whose only change after ``c9d35c3``
is the bench fix below. The own checks were run with their make targets.

Cause
-----

The tree is balanced twice before routing, at the tree stage on wires estimated on M6 and at global route on the
global routes. Both estimates were read against the extraction of release run 1's routed top, in one session on its
``6_final.odb`` with the slow libraries (arrival at each root buffer's output, ps from the ``clk`` port at SS):

.. code-block:: text

   root                                         tree stage  global route  extracted
   clock_trunk_buffer_5 (east end)                   290.4         223.9      245.4
   clock_root_buffer_u_bank3                         408.2         342.2      361.1
   clock_root_buffer_u_bank0                         352.8         327.5      322.2
   clock_root_buffer_g_bank_3__u_rows_gate_u_icg     419.6         381.8      347.5
   clock_root_buffer_g_bank_2__u_rows_gate_u_icg     447.3         409.3      385.4
   clock_root_buffer_g_bank_0__u_rows_gate_u_icg     422.6         377.1      361.1

Global route, on which the last balance ran, read the trunk's east end 21 ps early and the drops to the bank-row
registers at the south edge 16 to 34 ps late. Those south groups have no delay buffer in front of them, so they set
the balance target, and every other group was delayed to meet them: ``u_bank3`` had three delay buffers (56 ps),
``u_bank0`` nine and the top's latest register ten. Once routed, the south groups came out early (the earliest
register at 500.2 ps) and the east end late, and ``u_bank3``'s SRAMs set the insertion.

Fix
---

``flow/scripts/eco.tcl`` now runs a level's ``eco_edits`` after it extracts the routed database and before any repair,
and routes the nets of the edited cells again with the rest of the stage's changes. The top's
(``flow/bpu_top/eco.tcl``) takes delay buffers off each group of the core clock whose latest sink comes after 570 ps
at SS, one at a time next to the group's root, until the group meets that target or has none left. A partition's
latest sink is its pin's arrival plus its view's late clock tree path and 21 ps, which the flat analysis of release
run 1 measured between the two (18.9 ps for each bank, 20.8 ps for the index unit, from the slew at the driven pin).
Nothing is added, so no group gets later; the stage's hold repair then mends the paths that an earlier clock
shortens.

ECO stage
---------

On this run's routed top the stage took 9 delay buffers off seven groups:

.. code-block:: text

   Clock group clock_root_buffer_u_index: latest sink 577.7 ps, 557.2 ps with 1 delay buffers fewer (4 left)
   Clock group clock_root_buffer_u_bank1: latest sink 592.4 ps, 554.8 ps with 2 delay buffers fewer (6 left)
   Clock group clock_root_buffer_u_bank3: latest sink 605.8 ps, 567.8 ps with 2 delay buffers fewer (1 left)
   Clock group clock_root_buffer_clk_registers_245_3: latest sink 583.8 ps, 558.7 ps with 1 delay buffers fewer (4 left)
   Clock group clock_root_buffer_u_bank2: latest sink 585.0 ps, 566.1 ps with 1 delay buffers fewer (3 left)
   Clock group clock_root_buffer_u_config_gate_u_icg: latest sink 570.6 ps, 545.9 ps with 1 delay buffers fewer (5 left)
   Clock group clock_root_buffer_u_status_source_u_held_gate_u_icg: latest sink 572.2 ps, 547.4 ps with 1 delay buffers fewer (4 left)

It then repaired as before (2 slew misses, hold under the 10 ps floor) and routed 61 nets again with no violation, in
34.2 minutes:

.. code-block:: text

   figure                         before      after
   setup slow                      135.1      136.7
   setup fast                      311.2      306.8
   hold slow                        11.6       32.6
   hold fast                         5.5       22.9
   slew misses                         2          0
   worst slew slack                -27.7       20.9
   cells inserted                                27
   cells removed                                  9
   nets rerouted                                 61
   routing violations                             0

The top's stages before the ECO gave the same figures as in release run 1 (the same tree, the same 2,536, 460, 292,
2 and 0 violations in detailed routing), since their inputs were the same.

Clock tree across the hierarchy
-------------------------------

``make clock-skew``, flat from the ``clk`` port over the sign-off netlists and parasitics:

.. code-block:: text

   insertion delay, every sink  SS        566.7    600.0  pass
   skew, registers              SS         72.6    100.0  pass
   insertion delay, every sink  FF        364.4    600.0  pass
   skew, registers              FF         58.0    100.0  pass

   level    earliest   latest      (SS)
   u_bank1     494.1    553.0
   u_index     494.5    557.8
   bpu_top     500.2    566.7
   u_bank0     505.4    564.3
   u_bank2     505.6    564.5
   u_bank3     506.9    565.8

.. list-table::
   :header-rows: 1

   * - figure at SS
     - release run 1
     - this run
   * - insertion, latest sink
     - 603.7 ps (SRAM of ``u_bank3``)
     - 566.7 ps (a top register)
   * - skew over the registers
     - 95.7 ps
     - 72.6 ps
   * - ``u_bank3`` latest
     - 603.7 ps
     - 565.8 ps

The estimate of the ECO stage put ``u_bank3``'s latest sink at 567.8 ps, and the flat analysis at 565.8 ps. The
``clock-skew`` row leaves ``signoff/pending``.

Flat timing over the routed hierarchy (``make flat-timing``) passes in both modes at both corners:

.. code-block:: text

   setup  func  FF          274.3          0.0        0  pass
   hold   func  FF            5.2          0.0        0  pass
   setup  func  SS           40.9          0.0        0  pass
   hold   func  SS           21.6          0.0        0  pass
   setup  shift FF          890.9          0.0        0  pass
   hold   shift FF            5.2          0.0        0  pass
   setup  shift SS          660.6          0.0        0  pass
   hold   shift SS           21.6          0.0        0  pass

Sign-off
--------

``signoff/bpu_top.toml``: ``SIGNOFF OPEN``, 27 checks pass; open are ``goals`` (the die area, in
``signoff/pending``) and ``levels`` (the bank's release run 1 report is OPEN on its own die-area goal). Setup at SS
+141.3 ps, hold at FF +19.8 ps (``retire_valid[2]`` to ``edge_retire_valid[2]``), static drop 1.48%, power 276.0 mW,
clock slew 51.9 ps, ``drc`` clean (266 of 1,326 windows, 7,743 s at five jobs beside two other runs), mutants 29/30
and 17/20, ``gatesim`` 24 of 24. ``make partition-drop`` passes (worst 1.48%, ``u_index`` VSS) and
``make scan-shift-bpu_top`` passes on all 25 chains. ``make handoff`` collected the base's hand-off views in
``build/handoff`` for the first time, with their SHA256SUMS.

Bench fix
---------

The top's first sign-off run of this session was stopped when the merged bank's ``gatesim`` failed ``test=train``
at seed 2 (synthesized and final netlists alike). The RTL bench failed there too, in the base and the merged copy:
the section that drives slots 2 and 5 of one row to +127 and -128 sent 66 records of two steps each, and the random
training before it can leave a weight at the far limit, 255 steps away. It now sends 128 records. Seeds 1 to 6 pass
in both benches, with ``+verilator+rand+reset+2`` as ``gatesim`` runs them.
