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

The design is not signed off. Both levels are placed at full size from the RTL of commit `5bfaf59`, and the
partition is routed with no router DRC marker, setup and hold met in the flow's own timing. The figures below come
from that commit and the runs named in the last column (records in `runs/`).

Closed:

- specification, review table, Murphi models of the reservation protocol and the counter engine (`make model`);
- RTL of both levels; eleven of the twelve testbench runs, the head-of-line bench and the unit benches pass;
- constraints by mode, with the early sign-off run passing at both levels;
- placement of both levels with scan stitched; equivalence of the placed and routed netlists with the RTL.

Open (see `signoff/pending`, `doc/integration.rst` and `doc/verification.rst`):

- the contention run's burst phase holds 666 milli, so mutants and coverage are not yet run;
- the top's clock tree and routing, the partition's views from its routed database, and the sign-off command as a
  whole (decks, power and IR) at both levels; IR figures are estimates from the router's grid analysis;
- instance counts above the plan's estimates; the crossbar change has not had an outside review.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS with OCV, partition | 800 MHz | routed: sign-off's slack check passes in all modes at SS, TT and FF (setup +0.16 ps, hold +4.5 ps) | `pipe_route_01` |
| core clock at SS with OCV, top | 800 MHz | WNS +44.8 ps placed, ideal clocks | `place_03` |
| sustained rate per pipeline | 1000 milli | 1000 (workload); 666 in the burst contention phase | bench, 02:20 |
| scan chains per level, balance | 16 and 8, within 10 % | 16 at 8.4 %, 8 at 5.9 % | `place_03` |
| scan flops on one shift edge | at most 30 % | 26.9 % | `place_03` |
| SLVT share of instances | at most 28 % | 11.9 % partition (routed), 23.7 % top (placed) | `pipe_route_01`, `place_03` |
| hold buffers | under 10 % of cell area | 3.9 % (partition, routed) | `pipe_route_01` |
| partition utilization | 54 % | 53.9 % at the floorplan | `place_03` |
| outline | about 4:3 | 426.4 x 326.2 um (0.765) | `place_03` |
| static IR drop at 1.25 times peak | 0.5 % partition, 2.5 % top | 0.33 % / 1.66 %, estimates only | `place_02` |
| instances | 25,000 partition, 15,000 top (estimates) | 40,559 and 51,829 placed | `place_03` |
| sign-off | SIGNOFF PASS at both levels | not run as a whole | |

## Building

| command | what it does |
|---|---|
| `make check` | the CI suite (`checks/run_suite`): bench, mutants, four-state check, partition placement and its checks, scan checks, equivalence, early sign-off of both levels |
| `make bench` | the testbench through the sign-off command at both levels |
| `make model` | the Murphi models of the reservation protocol and the counter engine (needs `rumur`) |
| `make syn` | synthesis of both levels into `build/syn/` |
| `make pipe-place`, `make top-place` | floorplan, scan insertion, grid and placement into `build/pnr/` |
| `make pipe-route`, `make pipe-final` | clock tree, routing and GDS of the partition |
| `make hol-bench`, `make unit` | the head-of-line bench and the unit benches of the controller and a crossbar plane |
| `make signoff` | the sign-off command at both levels (not yet reachable: the top ends at placement) |

The test command is `make check`. `build/` may be a link to a folder outside the checkout.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, OpenSTA, Yosys, Verilator and KLayout.
The synthesis, layout, simulation and equivalence tools that the flow calls, with their versions and the step
each one runs, are listed in `tools/README.rst`; everything that names them lives in `tools/`.
