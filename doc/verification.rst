Creedite-ADM verification plan
==============================

The design is verified against *Creedite-ADM interface* and a reference model, both written before the RTL.
The top-level testbench (``tb/adm_tb.sv``) drives all eight pipelines at the top's ports and checks every verdict and the final counters against the model (``tb/adm_ref_model.sv``).
It is written from the specification by an engineer other than the RTL's authors, and it tests the partitions where they stand, inside the top.
The reservation protocol and the counter engine are model-checked in Murphi.

Reference model and checking
----------------------------

The model keeps every counter, threshold word, pool size and error flag of the eight pipelines and applies the rules of *Creedite-ADM interface*.

* Verdicts are checked one by one, in order, on every field.
* Where the interface leaves the order of a credit and a lookup of one entry free, the model accepts the verdict that either order gives and follows the one the design took. Everywhere else a verdict has exactly one correct value.
* At the end of every run the bench lets the credit queues drain and probes counters through the verdicts of reserved entries, and checks the pool sums and the error flags.
* A protocol check on every link fails the run on a lost verdict, a verdict out of order, ``verdict_valid`` dropped before its transfer, or a transfer while the logic behind the port is in reset.
* A watchdog ends a run that stops making progress.

Bench runs
----------

Each run is a plusarg of the one bench, and every run ends with ``BENCH PASS`` or fails.

==================  ================================================================================
run                 what it checks
==================  ================================================================================
``workload``        Every pipeline admits with remote reservations and releases in every cycle, then with egress rejects and rollbacks. Prints ``FIGURE throughput_milli``, the lowest of the three rates over the eight pipelines, which must be 1000, and gives the activity for power.
``classes``         One priority group over all 16 ports, so that the bank mapping spreads it (R2), then traffic spread over ports, groups and queues.
``contention``      A fixed permutation that keeps every egress view busy (R12), then three sources meeting one destination in bursts within admissible traffic (R5).
``config``          Threshold and pool writes while every egress view is busy and while one destination is flooded, cells before and after each write checked against the old and new values (R3).
``saturation``      Every counter field filled to its largest value, then a credit below zero and the sticky error flag (R4).
``pool``            Pool size written below the shared use while it grows, with the overrun against the bound, then the dynamic limit over the alpha codes (R11, S4).
``bypass``          Lookups X, Y, X one cycle apart, a lookup meeting a credit of its entry, and a credit queue kept full (R1, S3).
``backpressure``    Slow verdict links, then eight release links crediting one source pipeline.
``reset``           Resets of the minimum length from a random start and in mid-traffic, with a transfer offered in the first cycle after each.
``rules``           Size-0 cells, the no-operation targets, the staging register and the order of the classes.
``test_mode``       Functional operation after a pass through shift and capture and a reset.
``random``          Random thresholds near the traffic, random link stalls and releases.
==================  ================================================================================

The ``workload`` and ``contention`` runs also cover the crossbar's matching (S1), because a source that waits for one busy destination would hold their rates below 1000.

Reset
-----

The design has one reset, so every reset test is a test of ``rst_n`` alone, and there is no second reset to combine it with.

* The ``reset`` run asserts ``rst_n`` for exactly 8 cycles at random points of mid-traffic, including every cycle of a descriptor, release and verdict transfer, and checks that nothing is accepted while the logic is in reset and that ``desc_ready`` and ``release_ready`` rise in cycle ``R + 261``.
* Each reset is followed by a descriptor and a release offered in the first cycle after it, which must be taken in the first cycle that ready is high.
* Runs from a random start state use the simulator's random two-state start with the design under test randomized, so that the reset alone must bring every register to a known value.
* No transfer between clocks exists in functional operation, where every group runs on ``clk``. The transfers between stagger groups in shift are the scan chains, which never cross a group, and the reset stages, which the scan shift simulation covers.

Protocol models
---------------

``make model`` runs two Murphi models with rumur, compiled with -O2, and fails on an error, a missing checker or a run past 5 minutes.
Their sizes are the smallest at which requests collide and that finish within that limit.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - model
     - size
     - what it checks
   * - reservation protocol
     - Two pipelines, one ingress entry each (min and shared, limit 1), one egress entry each, a tracker of 2, crossbar buffers and input queues of 1, and at most 4 descriptors between idle points.
     - Every descriptor gets one verdict in order and each request one answer, every charge is credited exactly once, every counter is zero when all cells have left, and all pending work can always drain.
   * - counter engine
     - One ingress bank cycle by cycle, with three entries, two credit sources with queues of two slots, and counters of 0 to 1.
     - Every lookup sees the value of the port order, no queue overflows, counters and error flag equal the port-order reference when idle, and ready is never low for more than two cycles in a row.

Each model leaves out what the other covers or what adds states without a new order of events:

* The reservation model takes the counter engine as atomic, gives the egress entry one class and cells one unit, lets any waiting source win arbitration (so it checks that work can always drain, not fairness), returns crossbar credits at once, and leaves out ingress threshold and pool writes, the dynamic limits, verdict back-pressure, reset and the sweep. With one slot per source the age-ordered crossbar buffer is the same as a FIFO there.
* The counter engine model has one counter per entry in place of the class fields and lets the charge be chosen freely, so the limit decision, the threshold write and the shared total are left out. Another bank holding ``ready`` low looks to it like a cycle without inputs.

What the models showed is stated in *Creedite-ADM interface*, sections Counters and Configuration: the port order of each view, saturation before the charge, the flow control of the credit queues, and the order of an egress threshold write against reservations.
Each rule of the engine was removed once, and each removal gave a counterexample.
The counterexamples are repeated as directed cases at the top level, where the exact cycle is swept over a window around the colliding event:

=========================================================  ===========================================  ============================
counterexample                                             fault that shows it                          bench run
=========================================================  ===========================================  ============================
cells to one entry 1, 2 and 3 cycles apart                 a missing bypass stage                       ``bypass``
lookup and credit of one entry in one cycle                credit applied before the lookup             ``bypass``
excess credit queued ahead of a charge                     saturation after the charge                  ``saturation``
credit to an entry whose slot leaves in that cycle         credit merged into the leaving slot          ``bypass``
credits from both sources filling one bank                 ready from any queue instead of every queue  ``bypass``, ``backpressure``
two pipelines reserving the last room of one egress entry  no rollback at retirement                    ``contention``
cells around an own egress threshold write                 write applied at intake                      ``config``
answers late and out of order across destinations          entry freed before retirement                ``contention``
=========================================================  ===========================================  ============================

Own scripts
-----------

These cover what the sign-off command does not measure.

=====================  ============================================================================================================================================================================================================================================================================================================================================================
script                 what it checks
=====================  ============================================================================================================================================================================================================================================================================================================================================================
scan shift simulation  Loads and unloads every chain of the stitched netlist of each level through the test clock controller (the top with all 136 chains), compares the loaded state of every flop and the unloaded bits with the chain definitions, measures each chain's length, and counts the scan flops clocked on each shift edge against 30% (``checks/scan_shift_tb.sv``).
four-state simulation  Starts the top RTL from all X with ``rst_n`` unknown, applies the minimum reset of 8 cycles, and then offers traffic with idle data held at X. In every cycle after reset the link controls, the crossbar controls between the partitions and the top, the group clocks and the scan enable must be 0 or 1 (``checks/four_state_tb.sv``).
scan targets           16 chains per partition and 8 at the top, each within 10% of its level's mean, no chain leaving its group, and the share of scan flops per group (``checks/scan_targets``).
placed design          Unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies of the placed partition, in CI (``checks/placed_design``).
floorplan targets      Utilization, macro orientation and keep-outs, pin sides, routing layers and channel widths of the placed design (``checks/floorplan_targets``).
flat timing            Times the top with the partitions' netlists and parasitics in place of their views, in every mode at SS and FF.
IR at 1.25 times peak  Static drop of each level in func and shift at 1.25 times the peak power, against 0.5% for the partition and 2.5% for the top.
=====================  ============================================================================================================================================================================================================================================================================================================================================================

Every script fails when it cannot run, and each is shown to fail once on a bad input before its result is relied on.

Sign-off
--------

The sign-off command runs the bench on the RTL and the netlists, coverage, mutants, equivalence, crossings, timing in every mode at the slow and fast corners, the layout checks, IR drop, DRC and LVS, for the partition and the top.
CI runs the bench, the lock check and the flow through global placement with an equivalence proof, and ``signoff run --early`` on both levels.

Status
------

* ``make model`` ran both models to the end at the sizes above with no error (445,192 and 452,854 states, 23 and 38 s on two threads), and each fault put into a copy of a model gave a counterexample.
* The twelve bench runs were run on the complete RTL. No verdict or counter differed from the model in any run. With the crossbar's second matching round the ``contention`` run passes. The ``workload`` and ``classes`` runs fail on throughput alone (830 and 840 milli), because their releases send the ingress credits of several pipelines to one source pipeline in the same cycle. Their release pattern is being made a permutation in every cycle, and the miss stays open until those runs pass.
* The own scripts and sign-off have not yet been run on the complete design.

The results, and what failed or was left unchecked, are kept with the runs.
