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
``workload``        Every pipeline admits with remote reservations, releases and rolls back in every cycle. Prints ``FIGURE throughput_milli``, the lowest of the three rates over the eight pipelines, which must be 1000, and gives the activity for power.
``single_class``    One priority group over all 16 ports, so that the bank mapping spreads it (R2).
``uniform``         Random entries, destinations and sizes in every pipeline.
``hotspot``         Three or more sources to one destination, the tracker under contention (R5).
``permutation``     A fixed permutation that keeps every egress view busy, the crossbar queues at full rate (R12).
``config_traffic``  Threshold and pool writes of every target in the middle of permutation and hot-spot traffic, with cells before and after each write checked against old and new values (R3).
``saturation``      Every counter field driven to its largest value and credited below zero, the sticky error flag (R4).
``pool_shrink``     Pool sizes written below the current shared use, and the overrun measured against the bound (R11, S4).
``bypass``          Lookups X, Y, X one cycle apart, and a lookup and a credit of one entry in the same cycle (R1).
``backpressure``    Random stalls on ``verdict_ready`` and bursts of releases that fill the credit queues (S3).
``reset``           Resets at the minimum length in mid-traffic and from a random start, with a transfer offered in the first cycle after each reset.
==================  ================================================================================

The loss from head-of-line blocking in the crossbar (S1) is measured by a separate bench run, ``head_of_line``, which sends one source's traffic to a busy and an idle destination in turn.
It prints the rate it reaches and is listed as an open miss.

Reset
-----

The design has one reset, so every reset test is a test of ``rst_n`` alone, and there is no second reset to combine it with.

* The ``reset`` run asserts ``rst_n`` for exactly 8 cycles at random points of mid-traffic, including every cycle of a descriptor, release and verdict transfer, and checks that nothing is accepted while the logic is in reset and that ``desc_ready`` and ``release_ready`` rise in cycle ``R + 261``.
* Each reset is followed by a descriptor and a release offered in the first cycle after it, which must be taken in the first cycle that ready is high.
* Runs from a random start state use the simulator's random two-state start with the design under test randomized, so that the reset alone must bring every register to a known value.
* No transfer between clocks exists in functional operation, where every group runs on ``clk``. The transfers between stagger groups in shift are the scan chains, which never cross a group, and the reset stages, which the scan shift simulation covers.

Protocol models
---------------

``make model`` runs two Murphi models, compiled with -O2.

=======================  ==========================================================================================
model                    what it holds and checks
=======================  ==========================================================================================
reservation protocol     Two pipelines, message by message, each with one ingress entry (min and shared counters of limit one), one egress entry that both pipelines' cells meet on, a tracker of two entries, and crossbar FIFOs and input queues of one message. Checks that every descriptor gets one verdict in order, that counters equal charges minus credits, and that no wait cycle forms.
counter engine           One bank cycle by cycle, with four entries, a queue of three credits, counters up to two units and two credit ports. Checks that every lookup sees every earlier charge and credit, that a credit of the same cycle is applied after the lookup, and that the queue never overflows.
=======================  ==========================================================================================

Each model leaves out what the other covers or what adds states without a new order of events:

* The reservation model takes the counter engine as atomic, gives the egress entry one class, lets any waiting source win arbitration, returns crossbar credits at once, and leaves out every configuration but the egress threshold write.
* The counter engine model has one counter per entry in place of the two or three class fields, which are updated alike, and one unit per cell and credit.

Each counterexample that a model finds becomes a directed case of the ``bypass`` or ``backpressure`` run.

Own scripts
-----------

These cover what the sign-off command does not measure.

=======================  ==========================================================================================
script                   what it checks
=======================  ==========================================================================================
scan shift simulation    Shifts a pattern through every chain of the stitched netlists in shift mode, checks each chain's length and inversion against the chain definitions, and counts the scan flops clocked on each shift edge against 30%.
four-state simulation    Runs the top from all X through a reset and checks that no control output is unknown afterwards.
flat timing              Times the top with the partitions' netlists and parasitics in place of their views, in every mode at SS and FF.
IR at 1.25 times peak    Static drop of each level in func and shift at 1.25 times the peak power, against 0.5% for the partition and 2.5% for the top.
scan targets             16 chains per partition and 8 at the top, each within 10% of its level's mean, and no chain leaving its group.
floorplan targets        Utilization, macro orientation and keep-outs, pin sides, routing layers and channel widths of the placed design.
=======================  ==========================================================================================

Every script fails when it cannot run, and each is shown to fail once on a bad input before its result is relied on.

Sign-off
--------

The sign-off command runs the bench on the RTL and the netlists, coverage, mutants, equivalence, crossings, timing in every mode at the slow and fast corners, the layout checks, IR drop, DRC and LVS, for the partition and the top.
CI runs the bench, the lock check and the flow through global placement with an equivalence proof, and ``signoff run --early`` on both levels.

Status
------

Nothing listed here has been run on the complete design yet.
The results, and what failed or was left unchecked, are kept with the runs.
