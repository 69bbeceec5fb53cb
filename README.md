# Creedite-ADM

Creedite-ADM is the buffer admission arbiter of an eight-pipeline switch ASIC. For every cell it asks the ingress
view of the cell's own pipeline and the egress view of its destination pipeline whether the cell may take buffer
space, and it accepts the cell only when both agree. Each pipeline takes one 64-bit descriptor a cycle and returns a
16-bit verdict, in order, and a 48-bit release stream credits both views when cells leave. The block is built in
ASAP7 at an 800 MHz core clock as eight hardened partitions (`adm_pipe`) and a top (`adm_top`) holding the exchange
crossbar, the pool sum, a 512-bit through bus and the test clock controller, with full scan on four staggered shift
clocks.

![placed partition adm_pipe: egress banks west, ingress banks and egress thresholds east, ingress thresholds at the outer edge](runs/adm_pipe_placed.png)

The specification is in `doc/` (`plan.rst`, `interface.rst`, `integration.rst`, `design_review.rst`,
`verification.rst`). Run records are in `runs/`.

## Status

FIGURES_PLACEHOLDER

## Targets and results

TARGETS_PLACEHOLDER

## Building

| command | what it does |
|---|---|
| `make check` | the CI suite (`checks/run_suite`): bench, mutants, four-state check, partition placement and its checks, scan checks, equivalence, early sign-off of both levels |
| `make bench` | the testbench through the sign-off command at both levels |
| `make model` | the Murphi models of the reservation protocol and the counter engine (needs `rumur`) |
| `make syn` | synthesis of both levels into `build/syn/` |
| `make pipe-place`, `make top-place` | floorplan, scan insertion, grid and placement into `build/pnr/` |
| `make signoff` | the full sign-off of both levels (not yet reachable: the flow ends at placement) |

The test command is `make check`. `build/` may be a link to a folder outside the checkout.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, OpenSTA, Yosys, Verilator and KLayout.
The synthesis, layout, simulation and equivalence tools that the flow calls, with their versions and the step
each one runs, are listed in `tools/README.rst`; everything that names them lives in `tools/`.
