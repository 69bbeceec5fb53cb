Release 1.0: release runs of both levels
========================================

Release 1.0 is commit ``a7a66ad``. Against ``top_signoff_02`` it brings two changes, and the partition is as in
``pipe_release_01``:

- The top's final stage pads input hold against the flat reference (``4f8c706``, ``runs/flat_hold_01.rst``),
  which adds 625 hold buffers, 570 of them on the through bus.
- The bench requires every memory to be idle at a scan shift edge, since peak shift power counts the memories at
  their idle power. The ``test_mode`` run enters test mode three times with traffic in flight, and the memory
  models count the enables they see while the bench's shift window is open (``doc/verification.rst``, Mutants).

Both levels were then run with the release bars on that commit, side by side:

.. code-block:: sh

   signoff run signoff/adm_top.toml --release -j 10
   signoff run signoff/adm_pipe.toml --release -j 3 --out build/signoff/adm_pipe_rel

The top's ``levels`` check read the partition's release run of ``c3ebb86`` (``pipe_release_01``) in
``build/signoff/adm_pipe``, which has the same GDS and RTL. The partition's new run was moved there once the top's
run had ended. A first start of both runs stopped at the design check, which rejects a bench that binds monitors
into the design; the check was moved into the models (``a7a66ad``) and both runs started again.

Results
-------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2970 s
           note: survivor 13 (all): rtl/adm_mem_sp256x32.sv:20: '~shift_block' stuck at 1 in 'enable & ~shift_block', ...
           note: survivor 17 (all): rtl/adm_pipe.sv:407: u_pipe6.u_reset.group_rst_n[3] stuck at 1 ...
           note: survivor 20 (all): rtl/adm_pool_sum.sv:83: bit 42 of a constant inverted in 'occ_sum <= '0;', ...
   PASS  ir           2 of 2 items passed, 2357 s
   PASS  drc          3 of 3 items passed, 6372 s
           note: the deck ran on 284 of the die's 1419 windows; --seed draws others
   PASS  slack        54 of 54 items passed, 1653 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS adm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 5030 s
           note: survivor 13 (all): rtl/adm_mem_rf32x46.sv:19: ...u_gate.clk inverted at pin wclk of u_ing_view.g_bank[2].u_bank.u_macro
           note: survivor 91 (control): rtl/adm_ing_view.sv:64: u_ing_view.u_engine.sweep_active stuck at 1 in 'sweep_active | fire', ...
   PASS  drc          3 of 3 items passed, 4642 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS adm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_signoff_02``
     - ``top_release_01``
   * - verdict
     - SIGNOFF FAIL (mutants, drc)
     - SIGNOFF PASS with the release bars
   * - worst setup, SS (func and capture / shift)
     - +7.4 / +1.0 ps
     - +7.4 / +0.8 ps
   * - worst hold, FF
     - +5.2 ps
     - +7.7 ps
   * - mutants, all / control
     - 25 of 30 / 19 of 20
     - 27 of 30 / 20 of 20
   * - DRC, judged markers
     - 136 M4.S.2 (GDS before ``d8a3dc5``)
     - 0 on 284 of 1,419 windows
   * - IR drop, VDD / VSS
     - 1.88 / 1.74 %
     - 1.88 / 1.74 %
   * - power, workload
     - 392.1 mW
     - 392.2 mW
   * - logic cells / cell area
     - 65,936 / 7,692 um2
     - 66,562 / 7,743 um2
   * - wall time
     - 2 h 38 min at ``-j 6``
     - 1 h 54 min at ``-j 10``

The partition's figures are those of ``pipe_release_01``: setup +3.9 ps, hold +1.7 ps, mutants 29 of 30 and 19 of
20 (survivors: an inverted write clock of an ingress bank and the threshold macro's enable), DRC 0 judged markers on
36 of 150 windows.

Mutants at the top
------------------

The draw was the same as in ``top_signoff_02``. Mutants 19 and 24 (register file enables in shift) and 104
(control) now fail ``test_mode``, and 16 and 91 hang in ``rules``. Mutant 13, the threshold macro's enable in
shift, survived. Sign-off writes the macros' models in the order of their names, and the package that opens the
shift window came with the 32x46 register file's model, so the two single-port memories' models were read first
and left their check out. ``cf9b5a2`` lists the package with every model, after these runs. Mutants 17 and 20
change only values held during reset.

Own checks
----------

On the outputs of both runs (``build/signoff/own_rel``), each step of ``checks/run_signoff`` run on its own:

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - scan targets, shift simulation under random functional inputs, planted fault
     - pass, 16 chains, 26.9 % on the largest edge, fault caught
     - pass, 136 chains, 26.6 %, fault caught
   * - four-state simulation (seeds 1 to 3)
     - pass
     - pass
   * - layout targets
     - pass: hold buffers 3.26 %, SLVT 13.55 %, utilization 63.12 %
     - pass: hold buffers 5.93 %, SLVT 11.06 %, utilization 84.74 %
   * - IR drop at 1.25 times peak, func / shift
     - pass: 0.270 / 0.068 % (VSS)
     - pass: 0.619 / 0.403 % (VSS)
   * - group clock spread, SS / FF, budget 8 ps
     -
     - pass: 5.7 to 6.2 / 3.2 to 3.5 ps
   * - flat timing at FF, func / shift / capture
     -
     - pass: hold +6.5 / +7.7 / +6.5 ps, setup +304.3 / +287.9 / +304.3 ps
   * - flat timing at SS, func / shift / capture
     -
     - pass: setup +7.4 / +0.8 / +7.4 ps, hold +25.0 ps
   * - hand-off views and their check
     - pass
     - pass

The IR pictures in ``runs/`` (``make ir-maps``) are drawn from these IR results. The flat timing at SS ran as two
sessions side by side (``--modes shift`` and ``--modes func capture``), the one at FF as one session a mode.

Not run
-------

- ``make signoff`` as one command from a clean checkout. Its steps were run on the build of this state: the
  top's final stage again for the input hold, the two release runs, and each own check on its own.
- A top DRC run on the final top GDS with another ``--seed``; window coverage stays as in
  ``runs/pipe_drc_seeds.rst``.
- The sign-off runs with ``cf9b5a2``, which brings the single-port memories' models into the shift-window check.
  Its bench and CI passed (16 of 16 steps on a fresh clone with an empty HOME), and its top bench passed through
  ``signoff run --only design,bench``.
