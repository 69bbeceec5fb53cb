Make signoff 03: the test clock controller's mend, the top laid out again
=========================================================================

The controller's stagger gates now take their enable register ORed with the inverse of ``test_mode``, and its
sample of ``scan_en`` is held at 0 while ``test_mode`` is 0 (``fc1c49a``). The reasons were failing tests
(``ce7aba8``): every bench run lost the through bus's first edge after power-up, and the controller's unit bench
saw a functional ``scan_en`` acted on when ``test_mode`` rose. The top's logic changed and the partition's did
not, so the top was laid out again on this machine, and both levels were signed off.

Layouts
-------

The partition was built again from a clean build folder (the machine was new) and came out byte for byte as
before: final DEF ``7d04dd36...``, so its layout is that of ``pipe_signoff_07``.

The top took three layouts, each from the flow's placement stage on:

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - flow's final reading
     - sign-off, setup at SS (func, capture)
   * - 1 (``fc1c49a``)
     - the mended RTL alone
     - -116.9 ps, TNS -18,123 ps; worst ``test_mode`` to ``u_tcc.u_gate_pipe4_g1``
     - -103.4 ps on 242 crossbar endpoints (``--only slack``)
   * - 2
     - each gate's OR and enable register moved to its gate before the ``test_mode`` tree is built
     - -145.2 ps, TNS -23,011 ps; worst ``test_mode`` to ``u_pipe5/scan_en``
     - not run
   * - 3 (``2f6396e``)
     - as 2, with ``test_mode``'s budget at 250 ps (20 % of the period) instead of 500 ps
     - +3.8 ps worst (``test_mode`` to ``u_tcc.u_gate_pipe3_g2``), no failing endpoint
     - +17.2 ps (``--only slack,electrical``)

In layout 1 the OR of ``u_tcc.u_gate_pipe4_g1`` stood at x = 313.5 um, next to its enable register, and its gate at
x = 53.6 um, so the path from the ``test_mode`` pin at the north edge ran 260 um east and back (410 ps after the
pin). The route repair worked that path and stopped short, and the crossbar's paths were left at -103 ps. The gates
sit near the root of the clock tree (about 280 ps of insertion) while the port's budget counts from the registers'
mean arrival (656 ps), so a path from ``test_mode`` to a gate has about 290 ps once the pin's 500 ps are spent.
The partitions' ``scan_en`` pins, which ``test_mode`` reaches through the scan enable's AND, were already short
of that in the earlier layouts (-46.6 ps in the flow's reading of ``top_signoff_04``).

Every sign-off mode holds ``test_mode`` by case analysis, so none of these paths is timed by the command. They
matter only where ``test_mode`` falls, when every gate and every partition's scan enable must follow within the
cycle. ``test_mode`` now gets 250 ps at the pin, and the new own check ``checks/mode_change_timing`` times its paths
flat with sign-off's parasitics.

The routing check
-----------------

``make signoff SIGNOFF_CORES=12`` ran in the checkout of ``034f7ad`` (layout 3, the build folder emptied for the
new machine). The partition's run passed (``pipe_signoff_08``). The top's (``top_signoff_05``) failed one item:

.. code-block:: text

   SIGNOFF FAIL adm_top (not signed off): 28 passed; failed: routing
   rules/Lef58CutSpacingTable/V6 fail 1 in .../routing/violations.txt: net28589 at 92.400 298.960 um

Two V6 cuts of ``net28589`` stood 64 nm apart, where an M6 jog of 64 nm joined two M7 segments. The router's own
report after detailed routing was empty, so the jog came with the routed repair ahead of the fillers, which routes
its own changes. The final stage now runs the detailed router's check over the die after that repair, takes the
wires and guides off every net with a marker and routes them again (``flow/scripts/route_check_eco.tcl``,
``2931b89``). On this top it rerouted ``net28589`` and left no marker, and the flow's final reading still has no
failing endpoint. The own checks of that run were stopped, and only the top's final stage was rebuilt.

Results
-------

The top was then signed off again in the same checkout at ``1114bb1``, and the own checks ran on both outputs:

.. code-block:: sh

   signoff run signoff/adm_top.toml -j 12 --record
   RUN_SIGNOFF=0 SIGNOFF_CORES=12 checks/run_signoff
   make check-drc-windows-top DRC_RUNS_TOP=build/signoff/adm_top DRC_WINDOW_JOBS=2
   make handoff handoff-check

.. code-block:: text

   SIGNOFF PASS adm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS adm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=7501.7 power_mw=391.90 period_ns=1.25 setup_slack_ns=0.016092
            hold_slack_ns=0.003806 timed_endpoints=45437 exceptions=4 excepted_endpoints=1288

``pipe_signoff_08`` took 17 minutes and ``top_signoff_06`` 46, at twelve cores.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_signoff_04`` (before the mend)
     - ``top_signoff_06``
   * - top setup at SS, func and capture / shift
     - +71.6 ps / +86.2 ps
     - +16.1 ps (``u_xbar_req`` source buffer to ``dst_data``) / +50.1 ps
   * - top hold, worst corner
     - +7.2 ps at FF
     - +3.8 ps (shift at FF, ``thru_in[206]`` to ``u_thru_lower.stage_west[206]``)
   * - top standard-cell area, placed cells
     - 8,225.6 um2, 69,948
     - 7,501.7 um2, 62,918
   * - top SLVT share, hold buffers
     - 25.0 %, 4.8 % of cell area
     - 11.0 %, 4.1 %
   * - IR drop at the workload's power, top (VDD, VSS)
     - 1.88 %, 1.74 %
     - 1.88 %, 1.74 %
   * - DRC, top
     - 0 judged, 284 of 1,419 windows
     - 0 judged, 284 of 1,419 windows, 332,962 stock markers
   * - mutants, top
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - coverage, partition / top
     - 100 % of lines and branches
     - 100 % of lines; branches 97.4 % / 97.6 %

The partition's figures are those of ``pipe_signoff_07``: setup +1.5 ps, hold +0.16 ps (shift at TT), IR 0.176 %
and 0.254 %, mutants 29 of 30 and 19 of 20. Its branch coverage fell from 100 % to 97.4 %, and the top's to
97.6 %. The branches not reached are the same arm in nine modules, the one that holds the checks' reset counter at
8 (for example ``rtl/adm_config.sv:65``), so no bench run now keeps a level's reset low for more than eight of its
clock edges. The bars are 90 %.

The top's setup margin is smaller than on the earlier layout, whose route repair had gained 64 ps on the
crossbar's paths, and its SLVT share is back near that of release 1.0.

The project's own checks on the outputs of ``pipe_signoff_08`` and ``top_signoff_06``
(``RUN_SIGNOFF=0 checks/run_signoff``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state simulation
     - pass
   * - scan targets, shift simulation with random functional inputs, planted fault, partition
     - pass (16 chains, largest shift edge 26.9 %), fault caught
   * - the same, top
     - pass (136 chains of 457 to 727 flops, largest shift edge 26.6 %), fault caught
   * - layout targets, partition
     - pass: utilization 53.92 % at the floorplan and 63.16 % final, SLVT 13.43 %, hold buffers 3.33 % of cell area
   * - layout targets, top
     - pass: SLVT 11.04 % (limit 28 %), hold buffers 4.14 %, utilization 84.57 % final, 62,918 logic cells
   * - IR at 1.25 times peak, partition (limit 0.5 %)
     - func 0.204 % VDD and 0.270 % VSS at 25.6 mW, shift 0.060 % and 0.068 % at 8.6 mW
   * - IR at 1.25 times peak, top (limit 2.5 %)
     - func 0.474 % VDD and 0.752 % VSS at 219.0 mW, shift 0.387 % and 0.478 % at 85.7 mW
   * - flat timing, all three modes at SS and FF
     - pass: setup +16.1 ps (func, capture) and +30.1 ps (shift) at SS, hold +24.0 ps at SS, +7.5 ps (func, capture)
       and +3.8 ps (shift) at FF (2,232 s)
   * - mode change timing (new)
     - pass: setup +34.4 ps at SS (``test_mode`` to ``u_tcc.u_gate_pipe3_g2``) and +426.6 ps at FF, hold +132.4 ps and
       +65.7 ps, over 69,554 endpoints; the fault session (90 % of the period) misses on all of them and is caught
   * - group clock spread, budget 8 ps
     - pass after the check's mend below: worst spread 5.7 to 6.3 ps at SS and 3.2 to 3.6 ps at FF, means 2.2 to 2.8 ps
       and 1.2 to 1.5 ps apart

The group spread check first failed in both corners (``no rising core clock at u_pipe0/clk_g0``). Its func mode now
holds every stagger gate's enable at 1 by case analysis, and through the kit's gate, whose falling output arc is
conditioned on the enable, the timer then passes no clock edge. Flat timing had met the same arc before and reads
copies of the kit's libraries without that condition. The group spread check now reads those copies too
(``498d589``), and the step was run again alone on the same outputs. Sign-off's own func timing is not
affected: its worst setup path and slack in func equal those of capture, where the enables are free.

``make handoff`` and ``make handoff-check`` then passed at both levels (``HANDOFF-VIEWS PASS``, 440 and 2,372
port bits). The pictures and IR maps in ``runs/`` come from this checkout.

Not run
-------

The sign-off command's DRC drew its usual share of windows. On the new top that put 54 of the 80 memories inside a
window, and no further draw was run (``signoff/pending``, ``drc_windows_top``). ``make signoff`` does not run the
release bars, so no release is declared on these layouts.
