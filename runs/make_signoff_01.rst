make signoff 01: both levels from a clean checkout
==================================================

``make signoff`` ran as one command from a clean checkout of ``553d415`` with an empty build folder (a link to a
new folder outside the checkout), with ``SIGNOFF_CORES=10``. It synthesised both levels, ran the flow of both
levels to GDS at the flow's eight threads, wrote the partition's views, ran the sign-off command whole at both
levels with ``--record``, the partition first, and then the project's own checks on their outputs
(``checks/run_signoff``). ``make handoff`` and ``make handoff-check`` followed in the same checkout, started by hand once the sign-off
command had ended at both levels, while the own checks still ran, and both passed (every view of both levels, the
chain definitions and the IR reports; ``HANDOFF-VIEWS PASS`` for both levels).

.. code-block:: sh

   make signoff SIGNOFF_CORES=10
   make handoff
   make handoff-check

An earlier start of the same command, on ``144b51e`` with the group clock spread budget in the partition's flow,
is described in ``runs/group_spread_02.rst``. It was stopped after the top's timing group failed, and main went
back to the flow of release 1.0 before this run.

Layouts
-------

The flow rebuilt the layouts of release 1.0. The partition's and the top's final DEFs have the digests of the
release runs' inputs (``722e7d31...`` and ``29b74513...``). The GDS files differ from release 1.0's only in the
dates of their library and cell records: with those left out, both streams give the same digest, record for
record.

Results
-------

The whole command took 2 hours 27 minutes before the own checks: synthesis and the partition's flow 8 minutes,
its views under a minute, the top's synthesis and flow 8 minutes, the partition's sign-off 35 minutes and the
top's 96 minutes, at ten cores beside other runs.

.. code-block:: text

   SIGNOFF PASS adm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=13778 cell_area_um2=6584.7 power_mw=47.247 period_ns=1.25 setup_slack_ns=0.003945
            hold_slack_ns=0.001746 timed_endpoints=57791

   PASS  mutants      2 of 2 items passed, 3532 s
           note: survivor 17 (all): rtl/adm_pipe.sv:407: u_pipe6.u_reset.group_rst_n[3] stuck at 1 ...
           note: survivor 20 (all): rtl/adm_pool_sum.sv:83: bit 42 of a constant inverted in 'occ_sum <= '0;', ...
   PASS  drc          3 of 3 items passed, 5594 s
           note: the deck ran on 284 of the die's 1419 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS adm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=7743.1 power_mw=392.16 period_ns=1.25 setup_slack_ns=0.000792
            hold_slack_ns=0.007651 timed_endpoints=45473 exceptions=4 excepted_endpoints=1288

Every figure of the two runs equals that of the release runs on the same layouts: setup +3.9 ps and hold
+1.7 ps in the partition, setup +7.4 ps in func and capture and +0.8 ps in shift and hold +7.7 ps at the top, IR
drop 0.176 % and 0.254 % in the partition and 1.88 % and 1.74 % at the top, 0 judged DRC markers on the same
windows. ``record`` is not applicable, because ``--record`` writes the figures (``runs/signoff.csv``) instead of
comparing them, and the top's ``levels`` check read this run's partition. ``runs/signoff.csv`` is the file
that this run wrote.

The project's own checks on the two runs' outputs (``checks/run_signoff``, in the same command) all passed, and
the command ended with no failed step:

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
   * - layout targets, partition and top
     - pass (utilization 53.92 % at the floorplan, 63.12 % and 84.74 % final)
   * - IR at 1.25 times peak, partition (limit 0.5 %)
     - func 0.270 % (VSS), shift 0.068 %
   * - IR at 1.25 times peak, top (limit 2.5 %), corrected check
     - func 0.585 % VDD and 0.794 % VSS at 219.0 mW, shift 0.361 % and 0.468 % at 84.5 mW
   * - flat timing, all three modes at SS and FF
     - pass: setup +7.4 ps (func, capture) and +0.8 ps (shift) at SS, hold +25.0 ps at SS and +6.5 ps (func,
       capture) and +7.7 ps (shift) at FF, as on the release outputs
   * - group clock spread, budget 8 ps
     - pass: 5.7 to 6.2 ps at SS and 3.2 to 3.5 ps at FF, as on the release outputs

The top's mutant check caught 28 of 30 mutants over all modules, one more than in ``top_release_01``. Mutant 13
(the threshold macro's enable in shift) is now caught, since ``cf9b5a2`` lists the shift-window package with every
memory model. Mutants 17 and 20 survive, as in the release run (*Creedite-ADM verification*, Mutants).

Not run
-------

The sign-off command's DRC drew its usual share of windows (36 of 150 and 284 of 1,419), so the coverage of the
memories is that of the release runs (``runs/pipe_drc_seeds.rst``). ``make signoff`` does not run the release bars,
which cannot be combined with ``--record``, so release 1.0 stays declared on its own release runs. The ``lock``
check passed at both levels (2 of 2 items). The hand-off views were built from this run's outputs and were not
compared file by file with those of release 1.0.
