Determinism 1
=============

Release runs 2 and 3 built the base top with databases that differed in their bytes from global routing on, and the
merged top's ECO stage ended at a different hold each time (+5.8, +5.0 and +5.7 ps at FF). This run builds each top
twice from equal inputs at a fixed thread count, compares every stage, and records the flow changes that came out of
it.

How it ran
----------

The partitions were built once, at ``5653e57`` with ``make -j3 views-bpu_index views-bpu_bank merged-final-bpu_bank
NUM_CORES=5`` (85 minutes). Their folders were copied to a second build folder, and the four tops were then built side
by side, each at ``NUM_CORES=4``: the base and the merged top in ``build/``, and again in the second folder. The flow
scripts of ``5653e57`` built every stage but the second merged top's ECO, which ran ``b0ef85d`` (below).
``make compare-builds`` compared the two folders stage by stage.

The thread count and the build folder
-------------------------------------

``vars.tcl`` no longer carries the thread count, and every stage hashes ``vars.key``, the same settings with the build
folder and the checkout replaced by placeholders. In the second folder, 38 stages of the copied partitions were found
up to date at four threads, though they were built at five in another folder. A clean ``vars.tcl`` at
``NUM_CORES=2`` and at 8 has the same sha256.

The merged bank was built again in the second folder, because two inputs still named paths: the hash took the RTL
folder as given (``build/merged/rtl`` against an absolute path), and ``1_synth.v`` kept Yosys's source attributes,
whose relative paths name the build folder. ``vars.tcl`` also differed in ORFS's list of result files
(``RESULTS_V``), which follows what the ORFS results folder held when ``vars`` ran. ``884cf5d`` hashes the RTL folder
by placeholders, drops those lists and writes ``1_synth.v`` without source attributes. Sign-off's ``equiv``, ``rtl``
and ``structure`` checks pass on such a netlist of the index unit. The rebuilt merged bank is equal to the first byte
for byte at every stage from the floorplan to ``6_final.odb``, and so are its views.

Base top
--------

.. code-block:: text

   2_1_floorplan.odb ... 4_cts.odb: equal (inputs equal)
   5_1_global_route.odb: bytes differ, DEF, guides and access points equal (inputs equal)
   5_2_detail_route.odb: bytes differ, DEF, guides and access points equal (inputs different)
   5_3_eco.odb: bytes differ, DEF, guides and access points equal (inputs different)
   5_route.odb: bytes differ, DEF, guides and access points equal (inputs different)
   6_final.odb: bytes differ, DEF, guides and access points equal (inputs different)
   COMPARE PASS bpu_top: every stage's result is equal in content, bytes first differ at 5_1_global_route.odb with
   equal inputs

Global routing is the first stage whose output differs for equal inputs. Its log equals the other build's but for run
times, and the DEF, the global-route guides and every instance pin's preferred access point (by place and layer) are
equal. What differs is the numbering of the access points: in ``5_1_global_route.odb``, 27 pins of the buffers that
repair adds after global routing (``wire10904`` and the like) point at access points with other ids. The points are
made by pin access, which the stage runs twice (``pin_access``, and the router's own pass), on the stage's threads,
and the ids follow the order in which the threads add them. The detailed router makes its own for the pins it needs,
so ``5_2_detail_route.odb`` and ``6_final.odb`` also differ in a few ids (1 and 14 pins). The routed wires, the ECO's
figures, ``6_final.v``, and the GDS's geometry (KLayout's layout comparison) are equal; ``6_final.spef`` differs only in
its ``*DATE`` line and the GDS in its record dates.

The merged top shows the same. Its first build (``build/merged``) and its second are equal in every database up to
``4_cts.odb``, and equal in DEF, guides and access points by place, with other bytes, in ``5_1_global_route.odb`` and
``5_2_detail_route.odb``. Their ``vars.key`` and ``1_synth.v`` still differed by the paths that ``884cf5d`` removes.
The second build's ECO ran ``b0ef85d``, and so did a run of that stage on the first build's
``5_2_detail_route.odb`` (below): the two ``5_3_eco.odb`` are equal in DEF, guides and access points, and their ECO
reports are equal but for run time.

Pin access inside the tool cannot be given a fixed order from the flow without running global and detailed routing
on one thread, so the byte difference is left as it is. The comparison goes by content where bytes differ.

Merged top and the ECO stage
----------------------------

Release run 2's merged top spent about 15 minutes routing a second repair pass that moved no figure. ``flow/scripts/
eco.tcl`` now judges a repair pass on its own estimate before routing it, and drops a pass that improves no missed
figure, keeping the last routed database as the stage's result; a pass that changes no cell is not routed either.
On the merged top's ``5_2_detail_route.odb`` of this run:

.. list-table::
   :header-rows: 1

   * - ECO stage
     - passes
     - hold at FF, flow extraction
     - setup at SS
     - cells inserted
     - nets rerouted
     - time
   * - ``c40a9ef`` (in ``build/``)
     - edits, repair1, repair2 (stopped after it)
     - +6.3 ps
     - +96.8 ps
     - 320
     - 808
     - 42.1 min
   * - ``b0ef85d``, same database
     - edits, repair1 dropped before routing
     - +6.0 ps
     - +96.8 ps
     - 0
     - 3
     - 10.4 min

In the earlier form the first repair pass moved hold at FF by 0.3 ps only after it was routed and extracted, and the
second moved nothing. Its rounds read +6.0 ps on the estimate throughout, which is what the new rule judges. Sign-off
read the merged top's hold as passing at +5.0 ps in release run 3.

The worst hold path at FF that the stage leaves, in its report of the second build (equal in the first):

.. code-block:: text

   Startpoint: g_bank[0].rows[255]$_DFF_P_
   Endpoint: g_bank[1].rows[0]$_DFF_P_
                                307.1   data arrival time
                                301.2   data required time
   hold  fast min   worst      6.0 total        0.0

.. image:: img/determinism-1-merged-top.png
   :width: 700

The earlier ECO form
--------------------

The ECO of ``c40a9ef``, with its two routed repair passes, was run again on the second build's
``5_2_detail_route.odb`` (equal in content to the first's) and once more on the first build's own database, the same
bytes, at four threads each. The third run was stopped once its first repair pass had started routing. All three
logs are equal up to that point, the repair's edits included (617 nets with changed pins), but the number of nets
left without wires before routing differs:

.. list-table::
   :header-rows: 1

   * - run of ``c40a9ef``'s ECO
     - nets routed again in the first pass
     - hold at FF after the stage
     - cells inserted
     - nets rerouted in all
   * - first build, in its flow
     - 780
     - +6.3 ps
     - 320
     - 808
   * - on the second build's database
     - 771
     - +6.2 ps
     - 315
     - 789
   * - on the first build's database again
     - 786
     - stopped
     -
     -

The resizer strips the wires of a set of nets beyond those it changes, and that set varies from run to run on the
same bytes at a fixed thread count, so the reroute and every later figure of the stage differ. This is the variance
that release runs 2 and 3 showed on the merged top (+5.8 and +5.0 ps). It arises inside the tool and is not fixed
here. With the dropped pass the merged top routes no repair pass and its two builds agree. The base top's two repair
passes came out equal in content in this run's two builds, which is one sample and no proof that they always will.

Not run here: sign-off of either top from these builds.

