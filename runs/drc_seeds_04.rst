DRC draws 04: top draws over the memories on the top laid out for the controller's mend
========================================================================================

The top was laid out again for the test clock controller's mend (``top_signoff_06``, final GDS ``192c311b...``,
partition GDS ``4eeddd4f...`` unchanged), and sign-off's own draw on it put 54 of the 80 memories inside a window.
The draws of ``runs/drc_seeds_03.rst`` were on the earlier top, so the seeds were screened again on this GDS.

Choosing the seeds
------------------

A screen starts ``signoff run signoff/adm_top.toml --only drc --seed N -j 1`` and stops it once its 284 window
files are written, about seven minutes in, before the deck runs. A scratch folder (not committed) then gives
``make check-drc-windows-top`` the window files with ``top_signoff_06``'s report and no markers, so that the check
places the windows on the die's squares and lists the memories under them. Seeds 8, 10, 11, 12, 14, 31, 33 and 71,
the whole draws on the earlier top, and 80 to 87 were screened.

The windows of a seed follow the layout as well as the seed. The eight earlier seeds with sign-off's draw reached
78 of the 80 memories on this GDS, where they had reached 79 on the earlier top, and the memories that each seed
reached differ. Seeds 11, 12, 10 and 14 reached 22 of the 26 memories that sign-off's draw had missed, and 31 and
87 reach the three others that any screen reached. Ingress bank 2 of ``u_pipe5`` lay in no window of any screen,
as on the earlier top.

Whole runs
----------

.. code-block:: sh

   signoff run signoff/adm_top.toml --only drc --seed N -j THREADS --out build/drc_top/seedN
   make check-drc-windows-top DRC_RUNS_TOP="build/signoff/adm_top build/drc_top/seed11 ..." DRC_WINDOW_JOBS=7

.. list-table::
   :header-rows: 1

   * - seed
     - memories added to sign-off's draw
     - markers, judged / stock
     - verdict
     - minutes
   * - 11
     - 13
     - 0 / 328,328
     - pass
     - 86 (``-j 3``)
   * - 12
     - 4
     - 0 / 336,417
     - pass
     - 89 (``-j 3``)
   * - 10
     - 3
     - 0 / 323,509
     - pass
     - 89 (``-j 3``)
   * - 14
     - 2
     - 0 / 334,319
     - pass
     - 89 (``-j 3``)
   * - 31
     - 1, egress bank 1 of ``u_pipe2``
     - 0 / 333,773
     - pass
     - 42 (``-j 7``)
   * - 87
     - 2, ingress bank 1 of ``u_pipe5`` and egress bank 3 of ``u_pipe2``
     - 0 / 334,119
     - pass
     - 41 (``-j 7``)

The first four ran side by side with the CI suite and the screens, so their times are long. No run found a judged
marker. The check over sign-off's draw and the six runs (9.5 minutes at seven jobs):

.. code-block:: text

   adm_top: drc pass, 284 of 1419 windows, 332962 markers (0 judged, 332962 stock)
   seed11: drc pass, 284 of 1419 windows, 328328 markers (0 judged, 328328 stock)
   seed12: drc pass, 284 of 1419 windows, 336417 markers (0 judged, 336417 stock)
   seed10: drc pass, 284 of 1419 windows, 323509 markers (0 judged, 323509 stock)
   seed14: drc pass, 284 of 1419 windows, 334319 markers (0 judged, 334319 stock)
   seed31: drc pass, 284 of 1419 windows, 333773 markers (0 judged, 333773 stock)
   seed87: drc pass, 284 of 1419 windows, 334119 markers (0 judged, 334119 stock)
   DRC-WINDOWS FAIL: 79 of 80 memories under a window in 7 runs, 69 at their pin edge; never: u_pipe5/u_ing_view.g_bank[2].u_bank.u_macro

Ingress bank 2 of ``u_pipe5`` is again the one memory that no draw reached. Its seven partition copies elsewhere
have lain inside a window, and the partition's own draws on the same partition GDS have covered it
(``runs/drc_seeds_02.rst``). The row ``drc_windows_top`` stays open with it.

What failed or was not run
--------------------------

* The first whole runs of seeds 31 and 87 stopped with ``No space left on device``, because the screens' window
  files (about 3 GB a draw) had filled the disk. The screens' files were deleted and both runs were started again
  from an empty folder. The screens of seeds 88 to 92 were lost with them and were not read.
* No whole run was made of seeds 8, 33, 71 and 80 to 86, whose screens added nothing that 11, 12, 10, 14, 31 and
  87 did not.
* No draw could be chosen for ingress bank 2 of ``u_pipe5``.
