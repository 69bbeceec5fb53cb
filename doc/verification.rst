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
* ``thru_out`` must equal ``thru_in`` of two cycles earlier in every cycle with ``test_mode`` at 0, from power-up on, and ``thru_in`` takes new random values in the first eight cycles of every run.
* A watchdog ends a run that stops making progress.

Bench runs
----------

Each run is a plusarg of the one bench, and every run ends with ``BENCH PASS`` or fails.

==================  ================================================================================
run                 what it checks
==================  ================================================================================
``workload``        Every pipeline admits with remote reservations and releases in every cycle, then with egress rejects and rollbacks. Prints ``FIGURE throughput_milli``, the lowest of the three rates over the eight pipelines, which must be 1000, and gives the activity for power.
``classes``         One priority group over all 16 ports, so that the bank mapping spreads it (R2), then traffic spread over ports and queues with priority groups ``port + 1`` or ``port + 5``, whose ingress entries fall in two banks. Both rates must be 1000.
``contention``      A fixed permutation that keeps every egress view busy (R12), then three sources meeting one destination within admissible traffic (R5, X1, X2), once in every third cycle with the other destinations loaded full and once in bursts of one cycle in six within a rotating permutation. All three descriptor rates must be 1000.
``config``          Threshold and pool writes while every egress view is busy and while one destination is flooded, cells before and after each write checked against the old and new values (R3).
``saturation``      Every counter field filled to its largest value, then a credit below zero and the sticky error flag (R4). Shared cells of one pipeline in flight when its ingress pool is reached, which take the shared use past 1,048,575. Excess credits that wait in a credit queue while cells keep the bank busy, until a cell of their entry takes them up, on one entry 2051 credits of 1023, which stick the queue slot at all ones.
``pool``            Pool size written below the shared use while it grows, with the overrun against the bound, then the dynamic limit over the alpha codes (R11, S4). Before that, the drain order of the credit queues: a shared credit of 1000 waits in a bank while credits of other entries arrive in every cycle, and a cell of another pipeline that fits its dynamic limit only once the credit has left the ingress sum must be shared. Once in bank 3 of pipeline 0 (round robin in one queue), once as a rollback in bank 0 of pipeline 2 (rollback queue against remote-credit queue), and three times from reset in bank 1 of pipeline 6.
``bypass``          Lookups X, Y, X one cycle apart, a lookup meeting a credit of its entry, and a credit queue kept full (R1, S3). Then credits that wait while lookups keep their bank busy: eight rollbacks that fill a rollback queue while an entry whose word address differs from the last one in bit 3 only is looked up, a min and a shared credit of one entry that meet in the fifth slot of a queue, a remote-credit queue filled to its last slot and then taken up by a lookup, and an egress credit queue filled while reservations arrive in every cycle, so that they wait in the request input queue.
``backpressure``    Slow verdict links, then eight release links crediting one source pipeline, then every release link taking its cells in random order.
``reset``           Resets of the minimum length from a random start and in mid-traffic, with a transfer offered in the first cycle after each. ``desc_ready`` and ``release_ready`` must be low from cycle ``F + 4``.
``rules``           Size-0 cells, the no-operation targets, the staging register and the order of the classes.
``test_mode``       Three passes into test mode with traffic in flight, each with shift frames and capture and the reset that follows, then functional operation. No memory may be enabled at a shift edge (see `Mutants`_). Before the last reset, a fall of ``scan_en`` inside a stop window and a rise in the first capture cycle, with the group edges seen on ``thru_out``: none in a stop window, both capture edges, and the shift that follows in the phase of a shift started from halt.
``random``          Random thresholds near the traffic, random link stalls and releases.
==================  ================================================================================

In every run whose rate must be 1000, the pattern of reservations and releases is admissible for the crossbar (see *Creedite-ADM interface*, Throughput), so a rate below 1000 is a fault of the design. The ``classes`` run's second phase puts its ingress entries in two banks, which the design carries below full rate at some seeds, the listed miss of that section. The releases of the ``workload`` and ``classes`` runs credit a permutation of source pipelines in every cycle, on a rotation shared by all eight pipelines.

Head-of-line and unit benches
-----------------------------

These benches are smaller than the top-level testbench and check one structure each. Each ends with ``BENCH PASS`` or fails.

=====================  ===================  ===============================================================================================
bench                  make target          what it checks
=====================  ===================  ===============================================================================================
head-of-line           ``hol-bench``        The whole top. Pipeline 0 sends to destinations A, A, B, B and pipeline 1 to A, B, A, B, with no other traffic at A or B. Prints ``FIGURE hol_throughput_milli``, the lower descriptor rate of the two over 300 cycles, which must be 1000, and checks that every verdict comes in order and accepts its cell (S1).
test clock controller  ``unit-tcc``         The controller alone, from five start states of its registers and latches (zeros, ones, three random). Every group at every edge in func from power-up on and through reset, one group per shift edge with the scan enable high, the 8-cycle stop, a frame completed before capture, exactly two capture edges with the scan enable low, equal shift counts per group, a restarted stop window, and every group from the edge that ends the cycle in which ``test_mode`` falls (S2). ``test_mode`` rising in cycle ``T`` after functional operation with ``scan_en`` at 1: every group at the edge that ends ``T`` and none at ``T + 1``, then with ``scan_en`` at 0 no edge, and with ``scan_en`` at 1 group ``k``'s first shift edge at the end of ``T + 10 + k``.
bank rate              ``rate-bench``       The top-level testbench's ``banks`` run, with the traffic given in *Creedite-ADM interface*, Throughput, and the ingress entries in two banks and in one bank, at seeds 1 to 64. Each run fails on a cell that is not accepted, a cell or release off that traffic, or a link that runs out of cells. Prints ``FIGURE bank_rate_milli``, the lowest descriptor or release rate over 3,000 cycles, which the design misses. The target fails on a draw below the stated least rate (958 milli with two banks, 562 with one) or on any other mismatch. With the entries in four banks it reads 1000.
crossbar plane         ``unit-plane``       One plane with model partitions. Latency, the credit loops, hot-spot fairness, a permutation, stalls, random traffic with order per pair, and the head-of-line case with and without a permutation around it, which must run at 1000 for every source (S1). The three-to-one pattern of X1, uniform traffic and the rotating permutation print their rates without a pass mark.
=====================  ===================  ===============================================================================================

The head-of-line cases of both benches were seen to fail on a copy of the RTL whose source buffers let entries leave in order only, where one of the two sources ran at 666 milli.

Reset
-----

The design has one reset, so every reset test is a test of ``rst_n`` alone, and there is no second reset to combine it with.

* The ``reset`` run asserts ``rst_n`` for exactly 8 cycles at random points of mid-traffic, including every cycle of a descriptor, release and verdict transfer, and checks that nothing is accepted while the logic is in reset, that ``desc_ready`` and ``release_ready`` are low from cycle ``F + 4``, and that they rise in cycle ``R + 261``.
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

Coverage
--------

Sign-off's coverage check builds the bench with coverage and adds up the twelve runs.
At the top it counts every RTL module, and for the partition only the partition's modules, exercised where the partition stands in the top.
The check measures nothing while any run fails.
We ran it on the RTL of commit ``a64b20b``, once with the bench before the directed cases below and once with them:

=========  ============  ==================  ============  ==============
level      lines before  branches before     lines after   branches after
=========  ============  ==================  ============  ==============
top        901 of 905    317 of 326 (97.2%)  905 of 905    326 of 326
partition  578 of 578    237 of 244 (97.1%)  578 of 578    244 of 244
=========  ============  ==================  ============  ==============

Before the directed cases the runs missed these, all of which inputs can reach:

* The saturating branches of an excess credit that a lookup takes up from its credit queue (``adm_cnt_field``, ``adm_cnt_fit``, and the taken credit and the shared amount removed from the total in ``adm_cnt_engine``), and a queue slot whose merged credits overflow the amount field (``adm_credit_queue``).
* The shared total of a view held at 1,048,575 when cells in flight take the shared use past it (``adm_cnt_engine``).
* A change of ``scan_en`` inside a stop window and in the first capture cycle (``adm_test_clock``, top only).

The cases were added to the ``saturation`` and ``test_mode`` runs (see `Bench runs`_).
Each was seen to fail on a fault planted in a copy of the RTL, with every other run passing:

=================================================================  ==============
fault                                                              run that fails
=================================================================  ==============
merged credits wrap instead of sticking at all ones                ``saturation``
an excess credit taken up by a lookup not saturated at zero        ``saturation``
no restart on a change of ``scan_en`` in a stop window             ``test_mode``
no restart on a change of ``scan_en`` in the first capture cycle   ``test_mode``
=================================================================  ==============

With the bench as it was before these cases, the second fault passed all twelve runs, although the counterexample table above names ``saturation`` for it.
The new cases ran on the RTL only, in sign-off's bench and coverage jobs, and not yet on a netlist.
No code is excluded from coverage.
CI runs the coverage check together with the bench of both levels.
On the RTL of ``fc1c49a`` (runs ``pipe_signoff_08`` and ``top_signoff_06``) every line is covered, and 360 of 369 branches at the top and 265 of 272 in the partition. The arms not reached are one in nine modules, the one that holds the checks' reset counter at 8 (``rtl/adm_config.sv:65`` and the like), because no run keeps a level's reset low for more than eight of its clock edges.
The twelve runs took 9.6 s together in sign-off's bench job, against 8.9 s before the cases, and most of the difference is in ``saturation``. The job itself (96 s before, 107 s after, on a loaded machine) is mostly the build.

Mutants
-------

Sign-off's mutant check runs the twelve bench runs against mutants of the RTL, 30 drawn over all modules and 20 in control logic, and at least 26 and 14 of them must be caught.
The partition's mutants sit in ``u_pipe0``, because its bench is the top-level testbench.
The first runs left these survivors, on the RTL of commit ``63c11ac`` with the bench of that commit:

=========  =======================================================================  ====================================================
level      mutant                                                                   seen at the ports
=========  =======================================================================  ====================================================
partition  bit 3 of the lookup's word address stuck at 1 at the last rollback slot  a lookup takes up the rollback of another entry
partition  ``desc_ready`` no longer cleared by the reset pin register               ``desc_ready`` high in cycle ``F + 4``
partition  write clock of an ingress bank inverted                                  not seen, see below
partition  ingress threshold macro enabled in every cycle                           not seen, see below
partition  round-robin pointer of a remote-credit queue moved only without a drain  a credit in the first slot waits while others arrive
top        amount of the last slot of a remote-credit queue with bit 13 inverted    a lookup that takes that slot gets 8192 too many
top        second-round accept of crossbar source 5 on the credit plane             not reached, see below
top        memory enables not blocked in shift (three mutants, one in control)      not seen, see below
top        read pointer of pipeline 0's request input queue never advanced          a reservation read twice
top        bit 42 of the pool sum's reset value inverted                            not seen, see below
top        one slot counted wrong in the fill level of a remote-credit queue        a rollback waits while remote credits arrive
top        bit 2 of the drained slot lost in a queue's round-robin pointer          a credit waits while others arrive
top        class bit 0 of an incoming credit inverted at one slot's merge compare   a min and a shared credit of one entry merge
=========  =======================================================================  ====================================================

The cases added to the ``reset``, ``pool``, ``bypass`` and ``backpressure`` runs (see `Bench runs`_) answer them.
A credit that waits in a queue changes no counter, because a lookup of its entry takes it up, so the drain order shows only in the ingress sum, which a cell of another pipeline reads through its dynamic limit. The plan drains the fuller of a bank's two queues first, in turn when they are equal, and bounds a credit's wait by its queue's depth in drains, and the ``pool`` cases check both.
Every mutant was put by hand into a copy of the RTL, one at a time behind a switch, and the run that carries its case failed, while every run passed with no mutant switched on:

======================================================  ==========  ===============================================
mutant                                                  run         failure
======================================================  ==========  ===============================================
rollback taken up by a lookup of the neighbouring word  ``bypass``  error flag set without an over-credit
``desc_ready`` cleared one stage late                   ``reset``   ready high in cycle ``F + 4``
round-robin pointer moved only without a drain          ``pool``    probe cell dropped where only shared is allowed
bit 13 of the last slot's amount inverted               ``bypass``  error flag set without an over-credit
request input queue read pointer held                   ``bypass``  verdicts missing, traffic never drains
fill level of a remote-credit queue one off             ``pool``    probe cell dropped where only shared is allowed
bit 2 of the round-robin pointer lost                   ``pool``    probe cell dropped where only shared is allowed
class bit inverted in the merge compare                 ``bypass``  error flag set without an over-credit
threshold macro enabled in every cycle                  none        all twelve runs pass
second-round accept of source 5                         none        all twelve runs pass
======================================================  ==========  ===============================================

The memory enables in shift are now answered by a check of the requirement behind them: peak shift power counts every memory idle, so no macro may be enabled at a shift edge.
The bench opens a shift window once ``scan_en`` has been high for 12 cycles, since the controller starts shifting only after its stop window, and each memory model counts the enables it sees at its clock edges inside the window (``tb/adm_shift_window.sv``, a package that the first macro's model list brings in ahead of the models).
The ``test_mode`` run enters test mode three times with 200 cells per pipeline still offered, so that lookups, drains and counter writes are in flight when shifting starts, and fails on any count.
With a first form of the check, bound into the models, mutants 13, 24 and 104 of the top's last draw failed the run on a rebuilt copy of that draw's mutant model, and the run passed with no mutant on. With every 64x64 bank's block removed, 287 enables were counted at seed 1, all in the first frames of the three passes, and bank 3 of pipeline 2, where mutant 19 sits, took 2 of them (7 and 9 at seeds 2 and 3).
The bench may not bind into the design, which sign-off's design check rejects, so the window is a package variable that the models read.

These survivors remain, and no test was added for them:

* The pool sum's reset value is seen only while every partition is in reset or sweeping. The first lookup that reads the sum comes 261 cycles after reset.
* The inverted write clock writes the bank half a cycle early. Only a read of the word in its own write cycle could see that, and the view replaces that read with its bypass. A simulation without delays shows nothing else.
* The threshold macro enabled in every cycle only reads in cycles without a lookup, and the word it reads is used only in the cycle after a lookup.
* The second-round accept changes the matching only when source 5 holds one first-round grant, destination 7 and a lower one are both turned down in the first round by a source with three or more grants and then grant source 5 in the second, and source 5's accept pointer is at 7. Source 5 then sends three messages in one cycle. In a run of the plane alone, in a bench kept outside the repository, under saturated uniform random traffic this arose 3 times in 400,000 cycles, and the release storm of the ``backpressure`` run does not reach it.

With the cases in place, sign-off's check of the partition caught 29 of 30 mutants over all modules and 19 of 20 in control logic, against 27 and 18 before. The inverted write clock and the threshold macro's enable survive, and one more memory enable in shift was set aside by the check.
The cases add about 1 s to the twelve runs, most of it in ``pool`` (0.6 s) and ``bypass`` (0.3 s), and sign-off's bench job at the top gave 11.0 s for all twelve on a loaded machine.
The top's check in the release run (``top_release_01``, commit ``a7a66ad``) caught 27 of 30 mutants over all modules and 20 of 20 in control logic, against 25 and 19 before, with the draw unchanged. Mutants 19 and 24 (register file enables in shift) and 104 now fail ``test_mode``, and 16 and 91 hang in ``rules``. Mutant 13, the threshold macro's enable in shift, survived, although the bound form of the check counted 5 enables with it. Sign-off writes the macros' models in the order of their names, and at that commit the package came with the 32x46 register file's model, so the two single-port memories' models were read before it and their check was left out. A later commit (``cf9b5a2``) lists the package, guarded against a second definition, with every model, and with every threshold macro's block removed the run then counted 100 to 107 enables at seeds 1 to 3. In ``top_signoff_03`` (``make signoff`` on ``553d415``) mutant 13 was caught, and the top's check caught 28 of 30 and 20 of 20 with the draw unchanged. Mutants 17 and 20 change only values held during reset, as described below.

Sign-off
--------

The sign-off command runs the bench on the RTL and the netlists, coverage, mutants, equivalence, crossings, timing in every mode at the slow and fast corners, the layout checks, IR drop, DRC and LVS, for the partition and the top.
CI runs the lock check, the bench and coverage of both levels, the mutants drawn in the partition's modules, the four-state simulation, the head-of-line and unit benches, the flow of the partition through global placement with the scan targets, the scan shift simulation and an equivalence proof, the top's synthesis, and ``signoff run --early`` on both levels.

Status
------

``make model`` ran both models to the end at the sizes above with no error (445,192 and 452,854 states, 23 and 38 s on two threads), and each fault put into a copy of a model gave a counterexample.

The twelve bench runs were run on the RTL of commit ``fc1c49a`` in sign-off's bench job at both levels and in its gate-level jobs on both levels' synthesized and final netlists (runs ``pipe_signoff_08`` and ``top_signoff_06``).
Every run passes, and no verdict or counter differed from the model.
The head-of-line bench, both unit benches and the four-state simulation pass on the same RTL, and the ``banks`` run misses as stated in `Head-of-line and unit benches`_.

=============================  =========================  =====================
figure                         run                        sign-off's bench job
=============================  =========================  =====================
``throughput_milli``           ``workload``, both phases  1000
``single_class_milli``         ``classes``                1000
``uniform_milli``              ``classes``                1000
``permutation_milli``          ``contention``             1000
``three_to_one_milli``         ``contention``             1000
``three_to_one_burst_milli``   ``contention``             1000
``hol_throughput_milli``       head-of-line bench         1000 (not part of the job)
=============================  =========================  =====================

With one message a source a cycle the burst phase held 666 milli in the testbench runs (X2 in *Creedite-ADM design review*).
The pool overrun stays well inside the bound of *Creedite-ADM interface*, section Pool totals.
``uniform_milli`` falls to 995 at seeds 8, 9 and 18 of 1 to 20, from one lost cycle in its window, with its ingress entries in two banks (``runs/rate_banks_01.rst``).

The own scripts, run by ``checks/run_signoff`` on the outputs of ``pipe_signoff_08`` and ``top_signoff_06``, stand as follows (``runs/make_signoff_03.rst``):

* Scan targets and the scan shift simulation pass on the final netlists of the partition (16 chains) and of the whole top with the partition's netlist in all eight instances (136 chains, largest shift edge 26.6 %), and each planted fault is caught. The four-state simulation passes.
* IR drop at 1.25 times peak power passes at both levels: 0.270 % (func) and 0.068 % (shift) in the partition, 0.752 % and 0.478 % at the top, with the memories at the specification's figures.
* Both levels meet their hold buffer, SLVT and utilization targets (SLVT 13.4 % and 11.0 %).
* Flat timing across the hierarchy passes in every mode at SS and FF, and so do the paths from ``test_mode`` in the mode change timing check and the group clock spread against 8 ps.
* Equivalence with the RTL is proved by sign-off's own check at both levels, with the partitions compared at their pins.

Sign-off's mutant check stands in `Mutants`_ and coverage in `Coverage`_.
That the scan enable is 0 in functional operation before the first reset follows from the AND with ``test_mode`` in the controller, and no bench checks it.
