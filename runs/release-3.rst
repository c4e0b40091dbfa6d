Release run 3
=============

This is the ``make signoff`` run that release 1.0 is built from. It ran in a clone of the repository beside the
locked limits, with an empty ``build/``, as ``make -j5 -O signoff NUM_CORES=5 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record``.
It built every level of the base and of the merged revision from synthesis to GDS, ECO stages included, signed each
off, ran the own checks of both hierarchies and collected the hand-off views of both. ``lock`` passes in every run.

The design, constraints and flow are those of release run 2. The changes since then are the merged revision's
hand-off step in the Makefile (``6493269``), the bench cases of ``b49251f``, which catch the merged top's survivors
21, 22 and 25 (runs/own-checks, "Merged top survivors"), and records.

How the run went
----------------

The run was started at ``1713094``. Forty minutes in, a ``pkill -f`` meant for a side job in another clone matched the
text of the ``signoff`` recipe and ended its shell. The sub-make that builds and signs off the levels went on, but
twice it waited for job tokens that did not come back to make's job server (the index unit waited 37 minutes after its
detailed routing), until tokens were written back by hand and the parent make, whose recipe had ended, was stopped. No
step after the sign-off runs would have run. Once the detailed routing of both banks was stored, every process of that
make was stopped, the clone was moved to ``2876513`` (``1713094`` with the bench cases and their record, and no input
of any flow stage changed), and the same command was started again. The stages already built were taken from their
stored hashes, and everything from there on, every sign-off run and own check included, ran in that second invocation,
which took 10,663 s. From the first start to the end, the run took 5 h 22 min on 15 cores.

The partitions came out as in release run 2, byte for byte: the final databases of ``bpu_index``, ``bpu_bank`` and the
merged ``bpu_bank`` equal that run's, and their GDS files differ only in the dates of their records. The base top's
databases differ in their bytes from global routing on, but every stage log of the base top from global routing to the
final stage, ECO included, is the same apart from run times, and so are its sign-off figures. The merged top differs
from its ECO stage on, which rerouted 838 nets after its clock edits where release run 2 rerouted 808, and left hold
at FF at +5.0 ps on the flow's extraction against +5.8 ps. The detailed-route log of release run 2's merged top was
overwritten by a later repeat, so the first difference cannot be placed earlier.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold at FF
     - static drop
     - power at TT
     - mutants, all and control
   * - ``bpu_index``
     - ``SIGNOFF PASS``, 28 checks
     - +38.8 ps
     - +11.5 ps
     - 0.67%
     - 42.0 mW
     - 29/30, 15/20
   * - ``bpu_bank``
     - ``SIGNOFF OPEN``, 27 checks pass, ``goals`` open on the die area
     - +145.7 ps
     - +5.2 ps
     - 0.75%
     - 56.9 mW
     - 30/30, 20/20
   * - ``bpu_top``
     - ``SIGNOFF OPEN``, 27 checks pass, ``goals`` (die area) and ``levels`` (the bank is open) open
     - +68.1 ps
     - +19.3 ps
     - 1.48%
     - 276.0 mW
     - 29/30, 17/20
   * - ``bpu_bank-merged``
     - ``SIGNOFF OPEN``, 28 checks pass, ``goals`` open on the die area
     - +6.6 ps
     - +9.5 ps
     - 0.75%
     - 61.1 mW
     - 28/30, 19/20
   * - ``bpu_top-merged``
     - ``SIGNOFF OPEN``, 28 checks pass, ``goals`` (die area) and ``levels`` (the merged bank is open) open
     - +87.4 ps
     - +5.0 ps
     - 1.48%
     - 293.0 mW
     - 30/30, 18/20

Every figure of the partitions and of the base top in ``report.json`` equals release run 2's but the bench's run time,
and the worst paths are the same (runs/release-2 lists them). The merged top's worst paths are the same as there, and
its hold at FF is +5.0 ps against +5.8 ps. Its other figures moved by less than 0.1%. From its sign-off reports:

.. code-block:: text

   setup func SS  Startpoint: u_index (rising edge-triggered flip-flop clocked by clk)
                  Endpoint: scan_out[8] (output port clocked by clk)
                  1.0977 data required time, -1.0102 data arrival time, 0.0874 slack (MET)
   hold  func FF  Startpoint: g_bank[0].rows[255]$_DFF_P_
                  Endpoint: g_bank[1].rows[0]$_DFF_P_
                  0.3072 data arrival time, -0.3021 data required time, 0.0050 slack (MET)

.. image:: img/release-3-merged-top.png
   :width: 700

The merged top's mutant draw, the same 50 mutants as in release run 2, now catches 30 of 30 and 18 of 20: the bench
cases of ``b49251f`` catch survivors 21, 22 and 25. Its survivors 91 and 103, and those of the other levels, are the
ones that runs/own-checks shows to change no port. ``drc`` is clean at both tops (2,783 s for the base top and 3,004 s
for the merged top, at six jobs).

Every open item is a row of ``signoff/pending``: the die-area goal of each level but the index unit, whose outline
grew for the full merge rule (review row DR-24), and the top's ``levels``, which follows the bank's OPEN verdict.

Release bars
------------

Each level then ran ``signoff run signoff/NAME.toml --release`` in the clone, on this run's databases, each with its own
``--out`` outside ``build/signoff/``. ``--release`` allows nothing open, and adds ``record``, which compares the
figures with runs/signoff.csv as this run wrote it.

.. list-table::
   :header-rows: 1

   * - level
     - ``--release`` verdict
     - what fails
   * - ``bpu_index``
     - ``SIGNOFF PASS``, 29 checks
     -
   * - ``bpu_bank``
     - ``SIGNOFF FAIL``, 28 checks pass
     - ``goals``: die area 13,605 um2 against at most 10,812
   * - ``bpu_top``
     - ``SIGNOFF FAIL``, 28 checks pass
     - ``goals``: die area 125,209 um2 against at most 100,830; ``levels``: the bank's release run fails
   * - ``bpu_bank-merged``
     - ``SIGNOFF FAIL``, 29 checks pass
     - ``goals``: die area, as for the base bank
   * - ``bpu_top-merged``
     - ``SIGNOFF FAIL``, 29 checks pass
     - ``goals``: die area, as for the base top; ``levels``: the merged bank's release run fails

Each failure is the open item of the run above, and nothing else fails. A first ``--release`` run of the merged top
was stopped by the kernel for want of memory (it ran beside four other sign-off runs), and one of the base top was
stopped by hand to keep memory for the make; both were started again and the figures above are from the second runs.
The tops' ``--release`` runs of release run 2's databases, taken while this run built, gave the same verdicts
(``bpu_top`` 28 checks pass, ``bpu_top-merged`` 29, each failing ``levels`` and ``goals``).

Own checks
----------

Base hierarchy, on the final netlists and parasitics that sign-off writes. Every figure equals release run 2's:

.. code-block:: text

   make targets          FAIL 1 missed: utilization bpu_bank 38.9% against 49 to 51% (listed); 102,170 cells
                         as placed, 14.9% SLVT, channels 10.37 to 11.07 um, index unit 52.9%
   make clock-skew       PASS  SS insertion 569.8 ps, skew 79.0 ps; FF 365.2 ps, 62.3 ps
   make flat-timing      PASS  setup func SS +41.0, hold func FF +5.2, hold func SS +29.2 (ps)
   make partition-drop   PASS  worst node VSS u_index 1.48%
   make scan-shift-*     PASS  bpu_bank 4 chains in 53 s, bpu_index 4 in 16 s, bpu_top 25 in 420 s
   make xcheck           PASS  lookup_ready 133 cycles after rst_n release, no unknown control output

Merged hierarchy (``make merged-frozen merged-checks``):

.. code-block:: text

   FROZEN PASS outline, 8 macros and 39679 supply shapes equal     (bank against the base's final database)
   FROZEN PASS outline, 5 macros and 195836 supply shapes equal    (top)
   make targets          FAIL 1 missed: cells as placed, hierarchy 164,137 against 97,200 to 118,800 (listed);
                         merged bank 35,966 cells at 55.1% (54 to 56%)
   make flat-timing      PASS  setup func SS +41.0, setup func FF +270.6, hold func FF +5.0, hold func SS +22.4 (ps)
   make clock-skew       FF PASS 361.0 ps, 70.6 ps; SS failed in the run (below), then PASS 566.0 ps, 86.6 ps

The merged clock check at SS failed on a tool error, not on a figure:

.. code-block:: text

   Error: 164 build/merged/targets/liberty/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib line 1, syntax error

Under ``make -j`` the flat timing and the clock check run side by side, and each session wrote its copy of the clock
gates' Liberty, with the gate's falling-arc condition taken off, to the same file. The clock session read the copy
while the flat-timing session was writing it. The base's checks ran the same way and passed. ``5421c90`` names the copy
after its session and deletes it once read. ``make clock-skew`` with the merged netlists, as ``merged-checks`` calls
it, then ran by hand in the clone at ``5421c90`` and passed at both corners in 163 s. So the make target's own exit
status is a failure, for that error and for the two listed target misses.

Hand-off views
--------------

``make signoff`` collected both revisions' views, ``build/handoff`` for the base and ``build/merged/handoff`` for
the merged revision, the latter for the first time. Each holds the top's GDS, abstract, Liberty at SS, TT and FF,
netlist, SPEF at SS and FF, SDC by mode and pin order, and each partition's abstract, Liberty, SDC by mode and pin
order, 32 files with their ``SHA256SUMS``. The abstracts and pin orders of both revisions are equal file for file,
and the bank's Liberty, the top's GDS, netlist, SPEF and Liberty differ.

Not run or open
---------------

- The die-area goals of the bank and the top, at both revisions, the base bank's utilization window and the merged
  hierarchy's cell count stand in ``signoff/pending``, as in release run 2. They are why no level but the index unit
  gives ``SIGNOFF PASS``, and release 1.0 goes on from these databases, not signed off.
- The merged top's ECO stage leaves hold at FF at +5.0 ps on its worst path, under the top's own 10 ps floor. Sign-off
  and flat timing read it as passing.
- DR-26 stays open (frozen RTL), and the integration notes ask for ``rst_n`` low for at least three cycles.
- Detailed routing of the partitions is still most of the run (the merged bank's took about two hours beside the base
  bank's and the index unit's), and ``vars.tcl`` still carries the thread count.
- The merged bench cases of ``b49251f`` cover requests that must not fold at every queue position, and shifts by a
  lookup only (runs/own-checks, "Merged top survivors").
