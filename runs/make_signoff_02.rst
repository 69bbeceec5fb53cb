make signoff 02: both levels with the group clock spread budget
================================================================

``make signoff`` ran as one command from a clean checkout of ``cfc21fc`` with an empty build folder (a link to a
new folder outside the checkout), with ``SIGNOFF_CORES=10``. That commit puts the partition's group clock spread
budget back into the flow (8 ps, -4/+4 ps of source latency on every clock in every sign-off mode, with its
repair after routing) and gives the top's first route repair pass ``-all_gains -more_rounds``
(``runs/group_spread_02.rst``). The command synthesised both levels, ran the flow of both levels to GDS at the
flow's eight threads, wrote the partition's views, ran the sign-off command whole at both levels with
``--record``, the partition first, and then the project's own checks on their outputs (``checks/run_signoff``).

.. code-block:: sh

   make signoff SIGNOFF_CORES=10
   make handoff
   make handoff-check
   make top-picture pipe-final-picture top-final-picture

The last three ran by hand in the same checkout once the command had ended. ``make handoff-check`` passed at both
levels (``HANDOFF-VIEWS PASS``, 440 and 2,372 port bits, one LEF, five Liberty models and one GDS each), and the
pictures in ``runs/`` and the IR maps (``make ir-maps``) come from this checkout.

Layouts
-------

The flow rebuilt the layouts of the trial of ``runs/group_spread_02.rst`` exactly. The partition's final DEF has
the digest ``7d04dd36...`` and the top's ``851575d1...``, both the same as in the trial's build. The partition's
layout is also the one that the spread budget's partition run and its DRC draws of ``e5f18af`` read.

The GDS files of this run still carry the dates of writing in their library and cell records. From ``b86b493`` on
the flow clears them, and the same layouts then give ``4eeddd4f...`` (partition) and ``4081f3c6...`` (top), which
the trial's files give too once cleared. The DRC draws of ``runs/drc_seeds_02.rst`` read those files.

Results
-------

The partition's sign-off run took 32 minutes and the top's 103, at ten cores beside DRC draws and a CI run.
Synthesis, both flows and the views took 21 minutes.

.. code-block:: text

   SIGNOFF PASS adm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=6589.7 power_mw=47.244 period_ns=1.25 setup_slack_ns=0.001536
            hold_slack_ns=0.000156 timed_endpoints=57791

   PASS  mutants      2 of 2 items passed, 4671 s
           note: survivor 17 (all): rtl/adm_pipe.sv:407: u_pipe6.u_reset.group_rst_n[3] stuck at 1 ...
           note: survivor 20 (all): rtl/adm_pool_sum.sv:83: bit 42 of a constant inverted in 'occ_sum <= '0;', ...
   PASS  drc          3 of 3 items passed, 6153 s
           note: the deck ran on 284 of the die's 1419 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS adm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=8225.6 power_mw=393.62 period_ns=1.25 setup_slack_ns=0.071603
            hold_slack_ns=0.00723 timed_endpoints=45473 exceptions=4 excepted_endpoints=1288

Against the layouts of release 1.0 (``pipe_release_02``, ``top_release_01``, the same in ``make_signoff_01``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this run
   * - partition setup, func and capture at SS
     - +3.9 ps
     - +1.5 ps (``ans_in_data[49]``, with the 8 ps budget)
   * - partition hold, worst corner
     - +1.7 ps
     - +0.16 ps (shift at TT, ``verdict_ready`` to ``u_tracker.verdict_data[13]``), +1.4 ps at FF
   * - top setup at SS, func and capture / shift
     - +7.4 ps / +0.8 ps
     - +71.6 ps / +86.2 ps
   * - top hold at FF
     - +7.7 ps
     - +7.2 ps
   * - top standard-cell area
     - 7,743.1 um2
     - 8,225.6 um2
   * - IR drop at the workload's power, partition / top (VDD, VSS)
     - 0.176 %, 0.254 % / 1.88 %, 1.74 %
     - 0.176 %, 0.254 % / 1.88 %, 1.74 %
   * - DRC judged markers (windows drawn)
     - 0 (36 of 150, 284 of 1,419)
     - 0 (the same counts), 28,299 and 328,167 stock markers
   * - mutants, partition / top
     - 29 and 19 / 27 and 20 (28 in ``top_signoff_03``)
     - 29 and 19 / 28 and 20

The partition's budget costs it 2.4 ps of setup and leaves its worst hold at +0.16 ps in shift at TT, where
release 1.0 had +1.7 ps. Flat timing below is the check that the top's real spread fits inside that budget. The
top, with its new route repair, gains 64 ps of setup in func and 85 ps in shift, for 6 % more standard-cell area.
``record`` is not applicable, because ``--record`` writes the figures (``runs/signoff.csv``) instead of
comparing them, and the top's ``levels`` check read this run's partition. ``runs/signoff.csv`` is the file that
this run wrote.

The project's own checks on the two runs' outputs (``checks/run_signoff``, in the same command):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state simulation
     - pass
   * - scan targets, shift simulation with random functional inputs, planted fault, partition
     - pass (16 chains, largest shift edge 26.9 %), fault caught
   * - the same, top
     - pass (136 chains, largest shift edge 26.6 %), fault caught
   * - layout targets, partition
     - pass: utilization 53.92 % at the floorplan and 63.16 % final, SLVT 13.43 %, hold buffers 3.33 % of cell area
   * - layout targets, top
     - pass: SLVT 25.00 % (limit 28 %), hold buffers 4.82 %, utilization 85.09 % final
   * - IR at 1.25 times peak, partition (limit 0.5 %)
     - func 0.204 % VDD and 0.270 % VSS at 25.6 mW, shift 0.060 % and 0.068 % at 8.6 mW
   * - IR at 1.25 times peak, top (limit 2.5 %)
     - func 0.448 % VDD and 0.762 % VSS at 220.0 mW, shift 0.323 % and 0.456 % at 86.5 mW
   * - flat timing, all three modes at SS and FF
     - pass: setup +21.2 ps (func, capture) and +30.4 ps (shift) at SS, hold +24.1 ps at SS and +7.2 ps in every
       mode at FF (3019 s)
   * - group clock spread, budget 8 ps
     - pass: worst spread 5.9 to 6.3 ps at SS and 3.3 to 3.8 ps at FF over the eight partitions, means 2.3 to 2.8 ps
       and 1.1 to 1.8 ps apart

The top's SLVT share rose from 11.1 % to 25.0 %, close to the specification's 28 %, and its placed logic cells
from 66,562 to 69,948. Which repair step made the SLVT cells was not traced.

Not run
-------

The sign-off command's DRC drew its usual share of windows (36 of 150 and 284 of 1,419); the coverage of the
memories on these layouts is in ``runs/drc_seeds_02.rst``. ``make signoff`` does not run the release bars, which
cannot be combined with ``--record``, so no release is declared on these layouts; release 1.0 stays at
``a7a66ad``.
