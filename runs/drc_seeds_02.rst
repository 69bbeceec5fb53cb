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
