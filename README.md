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

Release 1.0 is declared at commit `a7a66ad`. Both levels pass the sign-off command's release run there
(`pipe_release_02` and `top_release_01`, SIGNOFF PASS). `make signoff` then ran as one command from a clean
checkout of `553d415` with an empty build folder (`pipe_signoff_06`, `top_signoff_03`, `runs/make_signoff_01.rst`).
It rebuilt the layouts of release 1.0 exactly (the same DEFs, and GDS files that differ only in their time stamps),
gave SIGNOFF PASS at both levels, and every own check passed, flat timing and the group clock spread included
(`runs/make_signoff_01.rst`). `make handoff` and `make handoff-check`
then passed in that checkout. The design is still not signed off in full, since the rows of `signoff/pending` listed under Open
below stay open. The figures below come from RTL `5962199` and the flow of release 1.0, in the runs named in the
last column of the table. The picture above is of that top, made by `make top-final-picture`.

RTL freeze is declared at commit `c746436`. Later RTL changes need a reason from a report, a review or a failing
test, and the commit that makes one names it (`a7a6ab1`, `5962199`).

Runs of release 1.0 and of `make signoff`:

| run | command | commit | verdict |
|---|---|---|---|
| `pipe_release_02` | `signoff run signoff/adm_pipe.toml --release -j 3 --out build/signoff/adm_pipe_rel` | `a7a66ad` | SIGNOFF PASS, 29 passed |
| `top_release_01` | `signoff run signoff/adm_top.toml --release -j 10` | `a7a66ad` | SIGNOFF PASS, 30 passed |
| own checks | the steps of `checks/run_signoff` on the outputs of both release runs | `a7a66ad` | all pass, flat timing included |
| `pipe_signoff_06` | `make signoff SIGNOFF_CORES=10` from a clean checkout, first level | `553d415` | SIGNOFF PASS, 28 passed |
| `top_signoff_03` | the same, second level | `553d415` | SIGNOFF PASS, 29 passed |
| own checks | the same, the project's checks on both runs' outputs | `553d415` | all pass, flat timing and group spread included |

The two release runs ran side by side, so the top's `levels` check read the partition's release run of commit
`c3ebb86` (`pipe_release_01`), which has the same GDS and RTL. In `make signoff` the levels ran one after the other,
and the top's `levels` check read `pipe_signoff_06`. Commits after `a7a66ad` change the bench's model lists
(`cf9b5a2`, with which the top's mutants rose to 28 of 30), the own IR check's bump pads (`f0534ff`), records,
documents and own scripts outside the sign-off command, not the layouts. CI (`.ci/run` with an empty HOME) passed
on fresh clones of `87cee3d` and `c1d0960`, 16 of 16 steps each.

Closed:

- specification, design review of the plan and of the later crossbar changes, Murphi models of the reservation
  protocol and the counter engine (`make model`);
- RTL of both levels; all twelve testbench runs pass at both levels on RTL and both netlists, with 100 % of lines
  and branches covered; mutants are caught at both levels (partition 29 of 30 and 19 of 20, top 28 of 30 and 20
  of 20 in `top_signoff_03`), the top's with a check that no memory is enabled at a scan shift edge;
- both levels: every check of the sign-off command in all three modes at SS and FF, IR drop, LVS, DRC on the
  windows drawn and the release bars (`pipe_release_02`, `top_release_01`), and `make signoff` from a clean
  checkout (`pipe_signoff_06`, `top_signoff_03`);
- DRC over the partition's memories: every one of its ten memories has lain inside a drawn window at its pin edge
  on the release GDS, over the release run and seeds 7 to 17, 29 and 52, with no judged marker, two of them only at
  a window's edge (`runs/pipe_drc_seeds.rst`);
- the own IR check against sign-off's: all but 3 % (VDD) and 10 % (VSS) of the gap between the top's figures is
  explained (`runs/ir_compare_01.rst`), and the own check's bump pads now feed only the straps they cover;
- flat timing across the hierarchy: the top's inputs get hold against the flat reference in the final stage
  (`runs/flat_hold_01.rst`), and flat timing passes in all three modes at SS and FF on the release outputs;
- the shift-mode port paths (a setup false path from the functional inputs in shift, backed by the scan shift
  simulation with random functional inputs), the partition's checks disarmed in test mode, the bench's bank spread
  in `classes` (1000 milli at seeds 1 to 20), the top's grid and the memories' supply pins in the GDS;
- hand-off: `make handoff` builds GDS, LEF, Liberty (func at SS, TT and FF, shift at SS and FF), netlists, SPEF,
  SDC, chain definitions and IR reports of both levels, and `make handoff-check` passes on them;
- the group clock spread at the top: SLVT stagger gates on a clock entry buffer per partition hold each partition's
  four group clocks within 6.2 ps at SS and 3.5 ps at FF (budget 8 ps).

Open (each in `signoff/pending` where it is a row):

- the partition's constraints carry no budget for its group clock spread. Two budgets missed on port paths
  (`runs/group_spread_01.rst`). The third, source latency on the clocks with a repair after routing, passed the
  partition's whole run, but the top built on the partition's new views missed setup at SS by 110.7 ps
  (`runs/group_spread_02.rst`). With a route repair of the top that routes a round for any gain it passes the top's
  timing group, flat timing in every mode at SS and FF and the group spread check, on branch
  `trial/spread-budget-top`; its whole top run and `make signoff` with it have not run, so it is not on main;
- DRC window coverage at the top: `top_release_01` drew windows over 53 of the 80 memories (every memory of the
  partition in at least one copy); two of the partition's memories were reached only at a window's edge. Stock
  M4.S.3 markers at the threshold memories' pin edges are not judged by sign-off;
- a weakness of the flow: the clock tree script's arrival parser (`flow/scripts/clock_trees.tcl`) also takes
  `---`, which the timer prints for an edge that does not reach a pin, as a number. It stopped the tree step of a
  trial with other constraints, and is not mended here, since any change to the script rebuilds the partition;
- the top's final stage is stamped with the partition's GDS, whose library and cell records carry the date of
  writing, so a partition written again with the same layout still reruns the top's final stage;
- the top's flow reads its own timing differently from sign-off, and a small change in the partition's views moved
  the top's routed setup from -106 ps to -129 ps in the flow's reading (`runs/group_spread_02.rst`);
- instance counts above the plan's estimates; the review of the crossbar change left V3 (credits waiting behind a
  bank's lookups) open (`doc/design_review.rst`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS with OCV, partition | 800 MHz | setup +3.9 ps, hold +1.7 ps, all modes | `pipe_release_02` |
| core clock at SS with OCV, top | 800 MHz | setup +7.4 ps in func and capture, +0.8 ps in shift, hold +7.7 ps, all at their corners | `top_release_01` |
| flat timing across the hierarchy | all modes at SS and FF | setup +7.4 ps (func, capture) and +0.8 ps (shift) at SS; hold +25.0 ps at SS, +6.5 ps (func, capture) and +7.7 ps (shift) at FF | own checks |
| sustained rate per pipeline | 1000 milli | 1000 in every bench run, and at seeds 1 to 20 of `classes` and `workload` | `top_release_01`, `pipe_release_02` |
| scan chains per level, balance | 16 and 8, within 10 % | 16 chains per partition, 8 at the top, each level within 10 %; shift simulation through all 136 chains under random functional inputs passes | own checks |
| scan flops on one shift edge | at most 30 % | 26.9 % partition, 26.6 % with the top | own checks |
| SLVT share of instances | at most 28 % | 13.6 % partition, 11.1 % top | own checks |
| hold buffers | under 10 % of cell area | 3.3 % partition, 5.9 % top | own checks |
| partition utilization | 54 % | 53.9 % at the floorplan, 63.1 % final | own checks |
| group clock spread at the partitions' pins | within the partition's budget | 5.7 to 6.2 ps at SS, 3.2 to 3.5 ps at FF, budget 8 ps (the partition's constraints carry none yet) | own checks |
| outline | about 4:3 | 428.1 x 326.2 um (0.762) | `top_release_01` |
| static IR drop at 1.25 times peak, func and shift | 0.5 % partition, 2.5 % top (3 % together) | partition 0.270 % func, 0.068 % shift; top 0.794 % func, 0.468 % shift (worse rail; estimates, memories at the specification's power) | own checks |
| static IR drop at the workload's power (sign-off) | 0.4 % partition, 2.0 % top | partition 0.176 % and 0.254 %; top 1.88 % and 1.74 % (estimates, memories at their Liberty power) | `pipe_release_02`, `top_release_01` |
| coverage | 90 % of lines and branches | 100 % at both levels | `pipe_release_02`, `top_release_01` |
| mutants | 26 of 30 and 14 of 20 | partition 29 and 19; top 27 and 20 (28 and 20 in `top_signoff_03`) | `pipe_release_02`, `top_release_01` |
| instances | 25,000 partition, 15,000 top (estimates) | 42,436 and 66,562 placed logic cells | own checks |
| DRC | no class beyond a stock block's | 0 judged markers at both levels, on 36 of the partition's 150 windows and 284 of the top's 1,419; 0 in 13 further partition draws | `pipe_release_02`, `top_release_01`, `runs/pipe_drc_seeds.rst` |
| sign-off | SIGNOFF PASS at both levels | PASS at both levels with the release bars, and from a clean checkout by `make signoff` | `pipe_release_02`, `top_release_01`, `pipe_signoff_06`, `top_signoff_03` |

"Own checks" are the project's scripts on the outputs of `pipe_release_02` and `top_release_01`
(`runs/release_1_0.rst`), the top's IR with the check as corrected in `f0534ff`. The same checks on the outputs of
`pipe_signoff_06` and `top_signoff_03` gave the same figures (`runs/make_signoff_01.rst`).

## Building

| command | what it does |
|---|---|
| `make check` | the CI suite (`checks/run_suite`): bench, coverage and the partition's mutants, four-state check, partition placement and its checks, scan checks with their planted faults, equivalence, early sign-off of both levels, the partition's views and the hand-off view check's fault case |
| `make bench` | the testbench through the sign-off command at both levels |
| `make model` | the Murphi models of the reservation protocol and the counter engine (needs `rumur`) |
| `make syn` | synthesis of both levels into `build/syn/` |
| `make pipe-place`, `make top-place` | floorplan, scan insertion, grid and placement into `build/pnr/` |
| `make pipe-final`, `make top-final` | clock trees, routing, fill and GDS of the partition and of the top |
| `make pipe-views` | the partition's LEF and a Liberty view per corner, each written in a session of its own |
| `make signoff` | both levels to GDS, the sign-off command at both levels with `--record`, then the project's own checks (`checks/run_signoff`) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC, chain definitions and IR reports of both levels into `build/handoff/` |
| `make handoff-check` | reads every hand-off LEF, Liberty and GDS and holds their pins to the RTL's ports and each LEF's size to its GDS |
| `make check-group-spread` | the spread of each partition's four group clocks on the top's final layout at SS and FF, against 8 ps |
| `make check-drc-windows` | which of the partition's memories lay inside a window of the DRC runs named in `DRC_RUNS` |
| `make ir-maps` | the committed IR pictures `runs/ir_LEVEL_MODE.png` of the own IR check's worse rail, from `IR_OUT` (generated by `checks/ir_map`) |
| `make check-drc-windows-top` | the same for the 80 memories of the top's partitions, over the runs named in `DRC_RUNS_TOP` |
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

The project needs the machine's `signoff` command (version 1.6d), which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, OpenSTA, Yosys, Verilator and KLayout.
The synthesis, layout, simulation and equivalence tools that the flow calls, with their versions and the step
each one runs, are listed in `tools/README.rst`; everything that names them lives in `tools/`.
