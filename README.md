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

Main carries the partition's budget for the spread of its four group clocks (8 ps) and a route repair of the top
that routes a round for any gain. `make signoff` ran as one command from a clean checkout of `cfc21fc` with an
empty build folder (`pipe_signoff_07`, `top_signoff_04`, `runs/make_signoff_02.rst`). It gave SIGNOFF PASS at both
levels, and every own check passed, flat timing in all three modes at SS and FF and the group clock spread
included. From `b86b493` on, the flow clears the record dates of the final GDS files, so that a layout built again
gives the same file; the layouts are unchanged. The figures below come from that run, on RTL `5962199`, unless the
last column names another. The picture above is of that top, made by `make top-final-picture` in that checkout.

Release 1.0 is declared at commit `a7a66ad`, on the earlier layouts without the budget, whose release runs are
`pipe_release_02` and `top_release_01` (SIGNOFF PASS, `runs/release_1_0.rst`). No release is declared on main's
layouts, since `make signoff` does not run the release bars. The design is still not signed off in full, since the
row of `signoff/pending` listed under Open below stays open.

RTL freeze is declared at commit `c746436`. Later RTL changes need a reason from a report, a review or a failing
test, and the commit that makes one names it (`a7a6ab1`, `5962199`).

| run | command | commit | verdict |
|---|---|---|---|
| `pipe_release_02` | `signoff run signoff/adm_pipe.toml --release -j 3 --out build/signoff/adm_pipe_rel` | `a7a66ad` | SIGNOFF PASS, 29 passed (release 1.0) |
| `top_release_01` | `signoff run signoff/adm_top.toml --release -j 10` | `a7a66ad` | SIGNOFF PASS, 30 passed (release 1.0) |
| `pipe_signoff_06`, `top_signoff_03` | `make signoff SIGNOFF_CORES=10` from a clean checkout | `553d415` | SIGNOFF PASS at both levels, layouts of release 1.0 (`runs/make_signoff_01.rst`) |
| `pipe_signoff_07` | `make signoff SIGNOFF_CORES=10` from a clean checkout, first level | `cfc21fc` | SIGNOFF PASS, 28 passed |
| `top_signoff_04` | the same, second level | `cfc21fc` | SIGNOFF PASS, 29 passed |
| own checks | the same, the project's checks on both runs' outputs | `cfc21fc` | all pass, flat timing and group spread included |

Commits after `cfc21fc` clear the GDS record dates (`b86b493`, the same layouts), mend the clock tree script's arrival
reading (`5dfe474`; both levels rebuilt with it give the same files, `runs/clock_trees_01.rst`), report the
threshold mix by stage (`runs/vt_stages_01.rst`) and add records and documents.
CI (`.ci/run` with an empty HOME) passed on a fresh clone of `85dda92`, 18 of 18 steps; the later commits change the
DRC window listing, which the suite does not run, and records.

Closed:

- specification, design review of the plan and of the later crossbar changes, Murphi models of the reservation
  protocol and the counter engine (`make model`);
- RTL of both levels; all twelve testbench runs pass at both levels on RTL and both netlists, with 100 % of lines
  and branches covered; mutants are caught at both levels (partition 29 of 30 and 19 of 20, top 28 of 30 and 20
  of 20), the top's with a check that no memory is enabled at a scan shift edge;
- both levels: every check of the sign-off command in all three modes at SS and FF, IR drop, LVS and DRC on the
  windows drawn (`pipe_signoff_07`, `top_signoff_04`), and the release bars on the layouts of release 1.0;
- the group clock spread: the partition is signed off with 8 ps of spread between its group clocks in every mode
  (`runs/group_spread_02.rst`), the top's tree holds each partition's four group clocks within 6.3 ps at SS and
  3.8 ps at FF, and flat timing passes in every mode at SS and FF;
- DRC over the partition's memories on main's GDS: every one of its ten memories has lain inside a drawn window
  in the draws of seeds 17, 20, 21, 29, 36 and 52, with no judged marker (`runs/drc_seeds_02.rst`);
- the own IR check against sign-off's: all but 3 % (VDD) and 10 % (VSS) of the gap between the top's figures is
  explained (`runs/ir_compare_01.rst`);
- flat timing across the hierarchy: the top's inputs get hold against the flat reference in the final stage
  (`runs/flat_hold_01.rst`);
- the shift-mode port paths (a setup false path from the functional inputs in shift, backed by the scan shift
  simulation with random functional inputs), the partition's checks disarmed in test mode, the bench's bank spread
  in `classes` (1000 milli at seeds 1 to 20), the top's grid and the memories' supply pins in the GDS;
- hand-off: `make handoff` builds GDS, LEF, Liberty (func at SS, TT and FF, shift at SS and FF), netlists, SPEF,
  SDC, chain definitions and IR reports of both levels, and `make handoff-check` passes on them (run after
  `make signoff` in the same checkout of `cfc21fc`, `runs/make_signoff_02.rst`);
- the final GDS files no longer change with the date of writing, so a partition written again with the same
  layout does not rerun the top's final stage, and DRC draws stay tied to the layout they read.
- the clock tree script's arrival reading (`flow/scripts/clock_trees.tcl`) no longer takes `---`, which the timer
  prints for an edge that does not reach a pin, as a number (`5dfe474`, with a suite case that fails on the old
  script). Both levels rebuilt with it give the same final DEF, GDS and views, byte for byte, so the runs above
  stand for it (`runs/clock_trees_01.rst`).

Open (each in `signoff/pending` where it is a row):

- DRC window coverage at the top: on main's GDS the draws of seeds 10, 8, 12, 11, 31, 14, 33 and 71 put 79 of the
  80 memories inside a window, 64 at their pin edge, with no judged marker (`runs/drc_seeds_03.rst`). Ingress bank 2
  of `u_pipe5` lies in squares that none of 34 screened draws drew; its seven other copies at the top and the
  partition's own draws have covered that memory. Stock M4.S.3 markers at the threshold memories' pin edges are not
  judged by sign-off;
- the partition's hold margin: with the budget its worst hold is +0.16 ps (shift at TT), against the plan's aim of
  keeping some margin for flat timing; flat timing passes all the same (hold +7.2 ps at FF, +24.1 ps at SS);
- the top's SLVT share is 25.0 % (limit 28 %), against 11.1 % on the layouts of release 1.0. `make vt-stages`
  traced it to the routed stage's repair pass for any gain, which added 3,596 SLVT cells and moved 5,604 cells to
  SLVT, most in one rebuffering round (`runs/vt_stages_01.rst`). The threshold hook aims at 26 % and so swapped
  none back; a lower aim would change the top's layout and was not tried;
- the top's flow reads its own timing differently from sign-off, and a small change in the partition's views moved
  the top's routed setup from -106 ps to -129 ps in the flow's reading before the new route repair
  (`runs/group_spread_02.rst`);
- instance counts above the plan's estimates; the review of the crossbar change left V3 (credits waiting behind a
  bank's lookups) open (`doc/design_review.rst`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS with OCV, partition | 800 MHz | setup +1.5 ps with 8 ps of group clock spread, hold +0.16 ps, all modes and corners | `pipe_signoff_07` |
| core clock at SS with OCV, top | 800 MHz | setup +71.6 ps in func and capture, +86.2 ps in shift, hold +7.2 ps, all at their corners | `top_signoff_04` |
| flat timing across the hierarchy | all modes at SS and FF | setup +21.2 ps (func, capture) and +30.4 ps (shift) at SS; hold +24.1 ps at SS and +7.2 ps in every mode at FF | own checks |
| sustained rate per pipeline | 1000 milli | 1000 in every bench run, and at seeds 1 to 20 of `classes` and `workload` | `top_signoff_04`, `pipe_signoff_07`; seeds in `runs/pipe_signoff_05.rst` (same RTL) |
| scan chains per level, balance | 16 and 8, within 10 % | 16 chains per partition, 8 at the top, each level within 10 %; shift simulation through all 136 chains under random functional inputs passes | own checks |
| scan flops on one shift edge | at most 30 % | 26.9 % partition, 26.6 % with the top | own checks |
| SLVT share of instances | at most 28 % | 13.4 % partition, 25.0 % top | own checks |
| hold buffers | under 10 % of cell area | 3.3 % partition, 4.8 % top | own checks |
| partition utilization | 54 % | 53.9 % at the floorplan, 63.2 % final | own checks |
| group clock spread at the partitions' pins | within the partition's budget | 5.9 to 6.3 ps at SS, 3.3 to 3.8 ps at FF, budget 8 ps, which the partition is signed off with | own checks |
| outline | about 4:3 | 428.1 x 326.2 um (0.762) | `top_signoff_04` |
| static IR drop at 1.25 times peak, func and shift | 0.5 % partition, 2.5 % top (3 % together) | partition 0.270 % func, 0.068 % shift; top 0.762 % func, 0.456 % shift (worse rail; estimates, memories at the specification's power) | own checks |
| static IR drop at the workload's power (sign-off) | 0.4 % partition, 2.0 % top | partition 0.176 % and 0.254 %; top 1.88 % and 1.74 % (estimates, memories at their Liberty power) | `pipe_signoff_07`, `top_signoff_04` |
| coverage | 90 % of lines and branches | 100 % at both levels | `pipe_signoff_07`, `top_signoff_04` |
| mutants | 26 of 30 and 14 of 20 | partition 29 and 19; top 28 and 20 | `pipe_signoff_07`, `top_signoff_04` |
| instances | 25,000 partition, 15,000 top (estimates) | 42,494 and 69,948 placed logic cells | own checks |
| DRC | no class beyond a stock block's | 0 judged markers at both levels, on 36 of the partition's 150 windows and 284 of the top's 1,419; 0 in six further partition draws and eight top draws on main's GDS | `pipe_signoff_07`, `top_signoff_04`, `runs/drc_seeds_02.rst`, `runs/drc_seeds_03.rst` |
| sign-off | SIGNOFF PASS at both levels | PASS at both levels from a clean checkout by `make signoff`; the release bars passed on the layouts of release 1.0 | `pipe_signoff_07`, `top_signoff_04`, `pipe_release_02`, `top_release_01` |

"Own checks" are the project's scripts on the outputs of `pipe_signoff_07` and `top_signoff_04`, run by
`make signoff` (`runs/make_signoff_02.rst`).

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
| `make hol-bench`, `make unit` | the head-of-line bench and the unit benches of the controller and a crossbar plane |

The test command is `make check`. `build/` may be a link to a folder outside the checkout.

The project's own sign-off checks, which `make signoff` runs after the command, are the scan shift simulation
through every chain of the final netlists with random values on every functional input, and its planted fault,
the four-state simulation, the group clock spread, flat timing across the hierarchy in all three
modes at SS and FF, static IR drop at 1.25 times peak power in `func` and `shift` against 0.5 % (partition) and
2.5 % (top), and the hold buffer, SLVT, utilization and instance figures. The constraints set no maximum slew on
clock paths, so no clock-path slew check is needed.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its sign-off, a Tcl shell (`tclsh`), and
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, OpenSTA, Yosys, Verilator and KLayout.
The synthesis, layout, simulation and equivalence tools that the flow calls, with their versions and the step
each one runs, are listed in `tools/README.rst`; everything that names them lives in `tools/`.
