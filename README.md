# Creedite-ADM

Creedite-ADM is the buffer admission arbiter of an eight-pipeline switch ASIC. For every cell it asks the ingress
view of the cell's own pipeline and the egress view of its destination pipeline whether the cell may take buffer
space, and it accepts the cell only when both agree. Each pipeline takes one 64-bit descriptor a cycle and returns a
16-bit verdict, in order, and a 48-bit release stream credits both views when cells leave. The block is built in
ASAP7 at an 800 MHz core clock as eight hardened partitions (`adm_pipe`) and a top (`adm_top`) holding the exchange
crossbar, the pool sum, a 512-bit through bus and the test clock controller, with full scan on four staggered shift
clocks.

![routed top adm_top without wires: eight partitions in two rows around the spine, the crossbar's cells in green, the through bus in yellow, the test clock controller in cyan and the pool sum in magenta](runs/adm_top_routed.png)

The specification is in `doc/` (`plan.rst`, `interface.rst`, `integration.rst`, `design_review.rst`,
`verification.rst`). Run records are in `runs/`, and open items with their figures in `signoff/pending`.

## Status

Main carries the test clock controller's mend (`fc1c49a`): every stagger gate passes `clk` while `test_mode` is 0,
from the first edge after power-up, and `scan_en` is sampled only in test mode. The top was laid out again for it,
with 250 ps for `test_mode` at the pin and each gate's enable logic placed at its gate (`2f6396e`), and with a
routing check and ECO after the final stage's routed repair (`2931b89`). The partition's layout is unchanged:
built again on this machine it gave the same final DEF, byte for byte. `make signoff SIGNOFF_CORES=12` ran in a
checkout of `034f7ad` with both levels built from an empty build folder (`pipe_signoff_08`). Its top run
(`top_signoff_05`) failed one routing item, which the ECO mends, and the top was then signed off again in the same
checkout at `1114bb1` (`top_signoff_06`), followed by the project's own checks on both outputs
(`runs/make_signoff_03.rst`). Both levels gave SIGNOFF PASS, and every own check passed, the group clock spread
once its check read the same library copies as flat timing (`498d589`). The own check of `test_mode` at the
specification's 500 ps, added later on the same outputs, misses and is listed (`runs/test_mode_budget_01.rst`).
The figures below come from those runs, on RTL `fc1c49a`, unless the last column names another. The picture above is of that top, made by
`make top-final-picture`.

Release 1.0 is declared at commit `a7a66ad`, on earlier layouts and the controller before its mend, whose release
runs are `pipe_release_02` and `top_release_01` (SIGNOFF PASS, `runs/release_1_0.rst`). No release is declared on
main's layouts, since `make signoff` does not run the release bars. The design is not signed off in full, since the
rows of `signoff/pending` listed under Open below stay open.

RTL freeze is declared at commit `c746436`. Later RTL changes need a reason from a report, a review or a failing
test, and the commit that makes one names it (`a7a6ab1`, `5962199`, `fc1c49a`).

| run | command | commit | verdict |
|---|---|---|---|
| `pipe_release_02` | `signoff run signoff/adm_pipe.toml --release -j 3 --out build/signoff/adm_pipe_rel` | `a7a66ad` | SIGNOFF PASS, 29 passed (release 1.0) |
| `top_release_01` | `signoff run signoff/adm_top.toml --release -j 10` | `a7a66ad` | SIGNOFF PASS, 30 passed (release 1.0) |
| `pipe_signoff_07`, `top_signoff_04` | `make signoff SIGNOFF_CORES=10` from a clean checkout | `cfc21fc` | SIGNOFF PASS at both levels, the controller before its mend (`runs/make_signoff_02.rst`) |
| `pipe_signoff_08` | `make signoff SIGNOFF_CORES=12`, first level | `034f7ad` | SIGNOFF PASS, 28 passed |
| `top_signoff_05` | the same, second level | `034f7ad` | SIGNOFF FAIL, routing: one cut spacing marker |
| `top_signoff_06` | `signoff run signoff/adm_top.toml -j 12 --record` in the same checkout | `1114bb1` | SIGNOFF PASS, 29 passed |
| own checks | `RUN_SIGNOFF=0 checks/run_signoff` on `pipe_signoff_08` and `top_signoff_06` | `1114bb1` | all pass but the group clock spread, which could not time the gated clocks |
| group clock spread | `make check-group-spread` on the same outputs | `498d589` | pass |
| `test_mode` at 500 ps | `make check-test-mode-budget` on the same outputs | `3fb7afe` | FAIL, setup -215.6 ps at SS (listed) |
| top DRC draws | `signoff run signoff/adm_top.toml --only drc --seed N` for seeds 11, 12, 10, 14, 31 and 87, then `make check-drc-windows-top` | `b9ffad0` | DRC pass in each; 79 of 80 memories inside a window (`runs/drc_seeds_04.rst`) |
| bank rate | `make rate-bench`, 64 draws with two banks and with one | `45ab6ed` | pass against the stated least rates, 958 and 562 milli (`runs/rate_banks_02.rst`) |

Commits after `1114bb1` change no RTL and no layout script. They mend the group clock spread check (`498d589`),
add the check of `test_mode` at 500 ps (`3fb7afe`, which also rewords a comment of the top's constraints), make the
testbench's `banks` run drive its stated traffic (`45ab6ed`), and add records and documents. CI (`.ci/run` with
an empty HOME) passed on fresh clones of `1114bb1`, `cc4b628`, `b9ffad0` and `bf20c9c`, 18 of 18 steps each.

Closed:

- specification, design review of the plan and of the later crossbar changes, Murphi models of the reservation
  protocol and the counter engine (`make model`);
- RTL of both levels; all twelve testbench runs pass at both levels on RTL and both netlists, with 100 % of lines
  and 97.4 % (partition) and 97.6 % (top) of branches covered; mutants are caught at both levels (partition 29 of
  30 and 19 of 20, top 29 of 30 and 20 of 20), the top's with a check that no memory is enabled at a scan shift
  edge;
- the test clock controller: every stagger gate passes `clk` while `test_mode` is 0 from the first edge after
  power-up, whatever its registers hold, and `scan_en` from functional operation is not acted on when `test_mode`
  rises (`fc1c49a`). The testbench judges the through bus in every cycle with `test_mode` at 0 from power-up on,
  and the controller's unit bench runs from five start states with both cases of `test_mode` rising; both failed
  on the controller before the mend;
- both levels: every check of the sign-off command in all three modes at SS and FF, IR drop, LVS and DRC on the
  windows drawn (`pipe_signoff_08`, `top_signoff_06`), and the release bars on the layouts of release 1.0;
- the group clock spread: the partition is signed off with 8 ps of spread between its group clocks in every mode
  (`runs/group_spread_02.rst`), the top's tree holds each partition's four group clocks within the budget
  (5.7 to 6.3 ps at SS and 3.2 to 3.6 ps at FF), and flat timing passes in every mode at SS and FF;
- DRC over the partition's memories on its GDS, which is unchanged: every one of its ten memories has lain inside
  a drawn window in the draws of seeds 17, 20, 21, 29, 36 and 52, with no judged marker (`runs/drc_seeds_02.rst`);
- the own IR check against sign-off's: all but 3 % (VDD) and 10 % (VSS) of the gap between the top's figures is
  explained on the earlier top (`runs/ir_compare_01.rst`);
- flat timing across the hierarchy: the top's inputs get hold against the flat reference in the final stage
  (`runs/flat_hold_01.rst`);
- the top's final stage routes again every net that has a marker of the router's check after its routed repair
  (`2931b89`);
- the shift-mode port paths (a setup false path from the functional inputs in shift, backed by the scan shift
  simulation with random functional inputs), the partition's checks disarmed in test mode, the top's grid and the
  memories' supply pins in the GDS;
- hand-off: `make handoff` builds GDS, LEF, Liberty (func at SS, TT and FF, shift at SS and FF), netlists, SPEF,
  SDC, chain definitions and IR reports of both levels, and `make handoff-check` passes on them (run on the
  outputs of `pipe_signoff_08` and `top_signoff_06` in the same checkout, `runs/make_signoff_03.rst`);
- the final GDS files no longer change with the date of writing, and the clock tree script's arrival reading no
  longer takes `---` as a number (`runs/clock_trees_01.rst`).

Open (each in `signoff/pending` where it is a row):

- the sustained rate: the specification's one admission, one release and one rollback a cycle per pipeline is
  missed for traffic whose ingress entries fall in two banks, at least 958 milli over 64 draws of the traffic in
  *Creedite-ADM interface*, Throughput (`make rate-bench`, 999 in 55 of them), and 995 in the `classes` run at
  seeds 8, 9 and 18 of 1 to 20, and for traffic in one bank, at least 562 milli. These are the least of the
  draws run, not bounds. In one bank a lookup owns the read port and the credits wait (V3 in
  `doc/design_review.rst`). In the low two-bank draws the tracker's 21 entries are full, and with 24 entries
  those draws read 998 and 999 in simulation; that RTL change and its layouts were not made
  (`runs/rate_banks_02.rst`). Sign-off's goal figure comes from the `workload` run, which reads 1000;
- DRC window coverage at the top: sign-off's draw and six further whole DRC runs on the top's GDS put 79 of the 80
  memories inside a window, 69 at their pin edge, with no judged marker (`runs/drc_seeds_04.rst`). Ingress bank 2
  of `u_pipe5` lay in no window of any draw or screen; its copies in the other partitions did, and the partition's
  own draws have covered all ten of its memories. Stock M4.S.3 markers at the threshold memories' pin edges are not
  judged by sign-off;
- `test_mode`'s budget at the pin: the specification gives it 500 ps, as `rst_n` and `scan_en` (40 % of the core
  period), and its paths, which must carry a fall to every stagger gate and every partition's scan enable within
  that cycle, miss it by 215.6 ps at SS (`make check-test-mode-budget`). The gates sit early on the clock tree,
  and the partitions keep 500 ps of the cycle for their scan enable trees. The design needs 250 ps at the pin, which
  the flow's constraints give and at which the own mode change timing check passes at SS and FF, with a fault
  session that must miss;
- the partition's hold margin: with the budget its worst hold is +0.16 ps (shift at TT), against the plan's aim of
  keeping some margin for flat timing; flat timing passes all the same (hold +3.8 ps in shift and +7.5 ps in func
  and capture at FF, +24.0 ps at SS);
- the top's layout is sensitive to small changes: the first layout of the mended RTL read -116.9 ps in the flow and
  -103.4 ps at sign-off on the crossbar, until `test_mode`'s paths were given 250 ps, and the top's setup margin
  is now +16.1 ps where the earlier layout had +71.6 ps (`runs/make_signoff_03.rst`);
- instance counts above the plan's estimates.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS with OCV, partition | 800 MHz | setup +1.5 ps with 8 ps of group clock spread, hold +0.16 ps, all modes and corners | `pipe_signoff_08` |
| core clock at SS with OCV, top | 800 MHz | setup +16.1 ps in func and capture, +50.1 ps in shift, hold +3.8 ps, all at their corners | `top_signoff_06` |
| flat timing across the hierarchy | all modes at SS and FF | setup +16.1 ps (func, capture) and +30.1 ps (shift) at SS; hold +24.0 ps at SS, +7.5 ps (func, capture) and +3.8 ps (shift) at FF | own checks |
| paths from `test_mode` (held by case analysis in every sign-off mode) | within the cycle in which it falls, 500 ps at the pin | missed: setup -215.6 ps at SS with 500 ps (`test_mode` to `u_tcc.u_gate_pipe3_g2`); the design needs 250 ps, at which setup is +34.4 ps at SS (`test_mode` to `u_tcc.u_gate_pipe3_g2`) and +426.6 ps at FF, hold +132.4 ps and +65.7 ps, flat over 69,554 endpoints; the fault session at 90 % of the period misses on all of them | own checks |
| sustained rate per pipeline | 1000 milli | missed with the ingress entries in two banks (at least 958 over 64 draws, 999 in 55 of them, and 995 in `classes` at 3 of 20 seeds) and in one bank (at least 562); 1000 in the twelve bench runs at their default seeds | `runs/rate_banks_02.rst`, `top_signoff_06`, `pipe_signoff_08` |
| scan chains per level, balance | 16 and 8, within 10 % | 16 chains per partition, 8 at the top, each level within 10 %; shift simulation through all 136 chains under random functional inputs passes | own checks |
| scan flops on one shift edge | at most 30 % | 26.9 % partition, 26.6 % with the top | own checks |
| SLVT share of instances | at most 28 % | 13.4 % partition, 11.0 % top | own checks |
| hold buffers | under 10 % of cell area | 3.3 % partition, 4.1 % top | own checks |
| partition utilization | 54 % | 53.9 % at the floorplan, 63.2 % final | own checks |
| group clock spread at the partitions' pins | within the partition's budget | 5.7 to 6.3 ps at SS, 3.2 to 3.6 ps at FF, budget 8 ps, which the partition is signed off with | own checks |
| outline | about 4:3 | 428.1 x 326.2 um (0.762) | `top_signoff_06` |
| static IR drop at 1.25 times peak, func and shift | 0.5 % partition, 2.5 % top (3 % together) | partition 0.270 % func, 0.068 % shift; top 0.752 % func, 0.478 % shift (worse rail; estimates, memories at the specification's power) | own checks |
| static IR drop at the workload's power (sign-off) | 0.4 % partition, 2.0 % top | partition 0.176 % and 0.254 %; top 1.88 % and 1.74 % (estimates, memories at their Liberty power) | `pipe_signoff_08`, `top_signoff_06` |
| coverage | 90 % of lines and branches | lines 100 % at both levels; branches 97.4 % partition, 97.6 % top | `pipe_signoff_08`, `top_signoff_06` |
| mutants | 26 of 30 and 14 of 20 | partition 29 and 19; top 29 and 20 | `pipe_signoff_08`, `top_signoff_06` |
| instances | 25,000 partition, 15,000 top (estimates) | 42,494 and 62,918 placed logic cells | own checks |
| DRC | no class beyond a stock block's | 0 judged markers at both levels, on 36 of the partition's 150 windows and 284 of the top's 1,419; 0 in six further draws of each level's GDS, which with sign-off's put 79 of the top's 80 memories inside a window | `pipe_signoff_08`, `top_signoff_06`, `runs/drc_seeds_02.rst`, `runs/drc_seeds_04.rst` |
| sign-off | SIGNOFF PASS at both levels | PASS at both levels; the release bars passed on the layouts of release 1.0 | `pipe_signoff_08`, `top_signoff_06`, `pipe_release_02`, `top_release_01` |

"Own checks" are the project's scripts on the outputs of `pipe_signoff_08` and `top_signoff_06`, run by
`checks/run_signoff` (`runs/make_signoff_03.rst`).

## Building

| command | what it does |
|---|---|
| `make check` | the CI suite (`checks/run_suite`): bench, coverage and the partition's mutants, four-state check, partition placement and its checks, scan checks with their planted faults, the GDS date clearing on good and bad streams, the clock tree script's arrival reading, equivalence, early sign-off of both levels, the partition's views and the hand-off view check's fault case |
| `make bench` | the testbench through the sign-off command at both levels |
| `make model` | the Murphi models of the reservation protocol and the counter engine (needs `rumur`) |
| `make syn` | synthesis of both levels into `build/syn/` |
| `make pipe-place`, `make top-place` | floorplan, scan insertion, grid and placement into `build/pnr/` |
| `make pipe-final`, `make top-final` | clock trees, routing, fill and GDS of the partition and of the top, the GDS with its record dates cleared |
| `make pipe-views` | the partition's LEF and a Liberty view per corner, each written in a session of its own |
| `make signoff` | both levels to GDS, the sign-off command at both levels with `--record`, then the project's own checks (`checks/run_signoff`) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC, chain definitions and IR reports of both levels into `build/handoff/` |
| `make handoff-check` | reads every hand-off LEF, Liberty and GDS and holds their pins to the RTL's ports and each LEF's size to its GDS |
| `make check-group-spread` | the spread of each partition's four group clocks on the top's final layout at SS and FF, against 8 ps |
| `make check-drc-windows` | which of the partition's memories lay inside a window of the DRC runs named in `DRC_RUNS` |
| `make ir-maps` | the committed IR pictures `runs/ir_LEVEL_MODE.png` of the own IR check's worse rail, from `IR_OUT` (generated by `checks/ir_map`) |
| `make check-drc-windows-top` | the same for the 80 memories of the top's partitions, over the runs named in `DRC_RUNS_TOP` |
| `make vt-stages` | the top's logic cells by threshold at each saved stage, with what each stage added and swapped (`VT_LEVEL=adm_pipe` for the partition) |
| `make pipe-final-picture`, `make top-final-picture` | the final layout pictures, without wires |
| `make hol-bench`, `make unit` | the head-of-line bench and the unit benches of the controller (from five start states) and a crossbar plane |
| `make rate-bench` | the testbench's `banks` run with the ingress entries in two banks and in one, seeds 1 to 64, failing on a draw below the stated least rate (about 20 minutes) |
| `make check-mode-change-timing` | the paths from `test_mode`, which every sign-off mode holds by case analysis, flat at SS and FF with the constraints of all modes, and a fault session that must miss |
| `make check-test-mode-budget` | the same paths at SS with the specification's 500 ps for `test_mode` at the pin (a listed miss) |

The test command is `make check`. `build/` may be a link to a folder outside the checkout.

The project's own sign-off checks, which `make signoff` runs after the command, are the scan shift simulation
through every chain of the final netlists with random values on every functional input, and its planted fault,
the four-state simulation, the group clock spread, flat timing across the hierarchy in all three
modes at SS and FF, the timing of the paths from `test_mode` (mode change timing, and at the specification's 500 ps, a listed miss), static IR drop at 1.25 times peak power in `func` and `shift` against 0.5 % (partition) and
2.5 % (top), and the hold buffer, SLVT, utilization and instance figures. The constraints set no maximum slew on
clock paths, so no clock-path slew check is needed.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its sign-off, a Tcl shell (`tclsh`), and
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, OpenSTA, Yosys, Verilator and KLayout.
The synthesis, layout, simulation and equivalence tools that the flow calls, with their versions and the step
each one runs, are listed in `tools/README.rst`; everything that names them lives in `tools/`.
