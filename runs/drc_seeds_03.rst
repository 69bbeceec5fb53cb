DRC draws 03: more top draws over the memories on main's GDS
=============================================================

Follows ``runs/drc_seeds_02.rst``, on the same files: main's GDS with cleared record dates (partition
``4eeddd4f...``, top ``4081f3c6...``). They were read from two builds that give these files byte for byte: the
checkout of ``b86b493`` of the earlier draws, and the rebuild of ``5dfe474`` (``runs/clock_trees_01.rst``).

Choosing the seeds
------------------

Each whole top draw takes 90 to 150 minutes, so the seeds were chosen first. For each of 34 seeds (10, 11, 14,
17, 21, 23, 25 and every odd seed from 27 to 79) a top DRC run was started at one thread and stopped once its
window files were written, before the deck ran, and a scratch script (not committed) placed its windows on the
die's squares with the functions of ``checks/drc_windows``. The windows of a seed do not depend on the thread
count: the screen of seed 11 at one thread and the whole run at five gave the same 284 squares. Screened the same
way, the window files of the whole runs of seeds 10, 8 and 12 gave the memories that the check had listed for them.

The draws favour the same squares. Over the 34 screens 277 of the 1,419 squares never lay inside a window and 259
did in half of them or more, where a draw of 284 squares at even odds would leave almost none out. The last memories lie in squares that are seldom drawn: ingress bank 1 of ``u_pipe5`` and
ingress bank 2 of ``u_pipe7`` lay in a window in 2 of the 34 screens each, egress bank 1 of ``u_pipe2`` in 5, and
ingress bank 2 of ``u_pipe5`` in none (nor in the 14 screens on the layout of release 1.0).

Whole runs
----------

Five seeds that together reach every memory that the earlier draws had missed, except that one, ran whole:

.. code-block:: sh

   signoff run signoff/adm_top.toml --only drc --seed N -j THREADS --out OUT
   make check-drc-windows-top DRC_RUNS_TOP="OUT..." DRC_WINDOW_JOBS=8

.. list-table::
   :header-rows: 1

   * - seed
     - chosen for
     - markers, judged / stock
     - verdict
     - minutes
   * - 11
     - ingress bank 2 of ``u_pipe1``, egress banks 1 and 3 of ``u_pipe4``, egress bank 1 of ``u_pipe6``
     - 0 / 321,701
     - pass
     - 99 (``-j 5``)
   * - 31
     - egress bank 1 of ``u_pipe2``
     - 0 / 326,185
     - pass
     - 162 (``-j 3``)
   * - 14
     - ingress bank 1 of ``u_pipe1``
     - 0 / 330,190
     - pass
     - 161 (``-j 3``)
   * - 33
     - ingress bank 1 of ``u_pipe5``
     - 0 / 325,924
     - pass
     - 161 (``-j 3``)
   * - 71
     - ingress bank 2 of ``u_pipe7``
     - 0 / 322,906
     - pass
     - 85 (``-j 6``)

Seeds 31, 14 and 33 ran at three threads each while the screens and the other runs shared the machine, so
their times are long. No run found a judged marker. The check over these five and seeds 10, 8 and 12 (``--jobs``, which reads the runs side by side, gave the same
listing as the check of ``runs/drc_seeds_02.rst`` on the partition's six draws; it took 21 minutes at eight
jobs, where the earlier check took 41 over three runs one after another):

.. code-block:: text

   seed10: drc pass, 284 of 1419 windows, 319518 markers (0 judged, 319518 stock)
   seed8: drc pass, 284 of 1419 windows, 322479 markers (0 judged, 322479 stock)
   seed12: drc pass, 284 of 1419 windows, 330509 markers (0 judged, 330509 stock)
   seed11: drc pass, 284 of 1419 windows, 321701 markers (0 judged, 321701 stock)
   seed31: drc pass, 284 of 1419 windows, 326185 markers (0 judged, 326185 stock)
   seed14: drc pass, 284 of 1419 windows, 330190 markers (0 judged, 330190 stock)
   seed33: drc pass, 284 of 1419 windows, 325924 markers (0 judged, 325924 stock)
   seed71: drc pass, 284 of 1419 windows, 322906 markers (0 judged, 322906 stock)
   ...
   u_pipe5/u_ing_view.g_bank[2].u_bank.u_macro  fakeregfile_32x46  never                    never
   ...
   DRC-WINDOWS FAIL: 79 of 80 memories under a window in 8 runs, 64 at their pin edge; never: u_pipe5/u_ing_view.g_bank[2].u_bank.u_macro

Ingress bank 2 of ``u_pipe5`` (a ``fakeregfile_32x46`` at x 202.1 to 208.2 um, y 41.7 to 58.5 um of the top)
has never lain inside a window. Its partition copies in ``u_pipe0`` to ``u_pipe4``, ``u_pipe6`` and ``u_pipe7``
have (``u_pipe1`` in seed 11 alone, ``u_pipe7`` in seed 71 alone), and so has the same memory in the partition's
own draws on main's GDS (``runs/drc_seeds_02.rst``). The check over the first six runs (seeds 10, 8, 12, 11, 31
and 14) had given 77 of 80, 57 at their pin edge; seeds 33 and 71 added ingress bank 1 of ``u_pipe5`` and ingress
bank 2 of ``u_pipe7``. The row ``drc_windows_top`` stays open with the one memory: in 34 screened draws on main's
layout and 14 on the layout of release 1.0 its squares were never drawn, so a further whole run can't be chosen for
it from the draws screened so far.
