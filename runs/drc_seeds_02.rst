DRC draws 02: windows over the memories on main's GDS
=====================================================

The sign-off DRC runs the deck on a share of the die's windows (36 of the partition's 150, 284 of the top's
1,419), and the draw seldom falls on a memory, whose cells carry only pin shapes. ``checks/drc_windows`` lists
which memories lay inside a window of the runs it is given, and it ties every run to the GDS file that it read by
its digest. Until ``b86b493`` every build wrote new record dates into the GDS, so draws made on one build did
not count for the next, even with the same layout. The draws below read the GDS files of main's layouts with
their dates cleared (partition ``4eeddd4f...``, top ``4081f3c6...``), which the flow of ``b86b493`` and later
writes for these layouts on any rebuild. They were built in a checkout of ``b86b493`` from the stage databases of
``make signoff`` on ``cfc21fc`` (``runs/make_signoff_02.rst``): only the final stages ran again, and both final
DEFs kept their digests (``7d04dd36...``, ``851575d1...``).

.. code-block:: sh

   signoff run signoff/adm_pipe.toml --only drc --seed N -j 2 --out OUT
   signoff run signoff/adm_top.toml --only drc --seed N -j 4 --out OUT
   make check-drc-windows DRC_RUNS="OUT..."

Partition
---------

The seeds are those that had reached every memory on the same partition layout before, with its old GDS (54 draws
screened on the layout of ``e5f18af``, whose DEF is this one). Each draw fell on the same squares as then, and each
gave the same marker count.

.. list-table::
   :header-rows: 1

   * - seed
     - memories inside a window
     - markers, judged / stock
     - verdict
     - minutes
   * - 17
     - ingress thresholds; egress banks 0 (pin edge) and 1
     - 0 / 28,736
     - pass
     - 24.1
   * - 20
     - ingress thresholds (pin edge); egress banks 1 and 2 (both at the pin edge)
     - 0 / 27,633
     - pass
     - 20.6
   * - 21
     - ingress thresholds (pin edge); egress bank 3 and ingress bank 1 (both at the pin edge)
     - 0 / 27,527
     - pass
     - 25.9
   * - 29
     - ingress thresholds (pin edge); egress bank 3, egress thresholds and ingress bank 3 (all at the pin edge)
     - 0 / 26,913
     - pass
     - 20.2
   * - 36
     - ingress thresholds; ingress bank 0 and egress bank 2 (both at the pin edge)
     - 0 / 27,628
     - pass
     - 24.0
   * - 52
     - ingress thresholds (pin edge); ingress banks 2 and 3 (both at the pin edge)
     - 0 / 27,747
     - pass
     - 26.7

Minutes are wall-clock time at two threads beside other runs. Stock markers lie in the rules that stock blocks
break too (LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, V0.S.1, V2.M3.AUX.2, one GATE.ACTIVE.S.4 in
some draws). The check over the six runs:

.. code-block:: text

   DRC-WINDOWS PASS: 10 of 10 memories under a window in 6 runs, 10 at their pin edge

Over the first five runs (without seed 20) it passed with 9 at their pin edge, egress bank 1 being reached only
away from its pins. As before, the egress threshold memory and ingress bank 2 are reached only at a window's edge
(2.35 and 0.73 um of the memory), and stock M4.S.3 markers at the threshold memories' pin edges are not judged.

Top
---

The top's memories are those of its eight partitions, 80 in all, and the check places them through each
partition's placement. A screen of 14 draws on the GDS of release 1.0 (each run stopped once its window files were
written, its windows placed with the check's own functions) showed that any draw reaches 50 to 60 of them and
that no two draws reach every one: the draws favour squares with many shapes, and some memories (ingress banks 1
and 2 of ``u_pipe5``) lay in none of the 14. At the top the draw also depends on the layout, unlike the
partition's, whose layout was the same: on main's GDS seed 10 drew 17 of its 284 squares elsewhere than on the
release GDS. Seeds 10, 8 and 12 ran whole on main's GDS, chosen from that screen.

.. list-table::
   :header-rows: 1

   * - seed
     - windows
     - memories inside a window
     - markers, judged / stock
     - verdict
     - minutes
   * - 10
     - 284 of 1,419
     - 57 (24 at the pin edge)
     - 0 / 319,518
     - pass
     - 116 (``-j 4``)
   * - 8
     - 284 of 1,419
     - 56 (28 at the pin edge)
     - 0 / 322,479
     - pass
     - 106 (``-j 4``)
   * - 12
     - 284 of 1,419
     - see the check over all three runs
     - 0 / 330,509
     - pass
     - 87 (``-j 5``)

The stock markers lie in the 16 rules that stock blocks break too, among them V2.M3.AUX.2 and the via rules of the
upper layers (V4.M5.AUX.2 to V7.M8.AUX.2). The check over the runs of seeds 10 and 8:

.. code-block:: text

   DRC-WINDOWS FAIL: 66 of 80 memories under a window in 2 runs, 38 at their pin edge; never: ...

The 14 memories never inside a window are egress banks 0 to 3 of ``u_pipe0``, ingress banks 1 and 2 of
``u_pipe1`` and ``u_pipe5``, egress banks 1 and 2 of ``u_pipe2``, egress banks 1 and 3 of ``u_pipe4``, egress bank 1
of ``u_pipe6`` and ingress bank 2 of ``u_pipe7``. The check over all three runs (41 minutes) then gave:

.. code-block:: text

   DRC-WINDOWS FAIL: 71 of 80 memories under a window in 3 runs, 45 at their pin edge; never: ...

Every draw of about 100 minutes reaches few of them, so the top's coverage stays open. The whole run ``top_signoff_04`` read the GDS of ``cfc21fc``, whose record dates differ,
so the check does not count its draw here; ``top_release_01`` drew 53 of the 80 on the layout of release 1.0.
