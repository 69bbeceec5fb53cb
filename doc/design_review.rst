Creedite-ADM design review
==========================

The plan was reviewed twice before design work by reviewers who had no part in it and were given only the Creedite-ADM requirements and the plan.
They worked concrete cases through it and recomputed its budgets, and each finding below comes with the case that fails.
Findings R1 to R14 are from the first round and S1 to S6 from the second.
Every fix is in *Creedite-ADM plan* or *Creedite-ADM interface*, and the last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Lookups of entries X, Y, X in consecutive cycles. The second read of X falls in the cycle of the first one's write, the bank returns the old word, and a charge is lost. A credit drained just after a lookup of its entry loses the lookup's charge the same way.
     - high
     - Every read-modify-write compares its word with the updates still in flight (decide and write stages) and takes the newest. The memory wrapper's old-word behaviour is specified.
     - Murphi model of the counter engine, bench run ``bypass``
   * - R2
     - The bank was chosen by the priority group alone. Group-0 traffic over 16 ports put every lookup and credit in one bank, credits never drained, and a cycle model gave 0.54 to 0.68 admissions a cycle.
     - high
     - Bank is ``port[1:0] XOR group[1:0]`` (queue on egress). Credit queues of 16 slots per bank on ingress and 8 on egress, from the throughput runs.
     - bench runs ``classes`` and ``workload``, the latter at 8 and 16 ingress slots
   * - R3
     - Under a steady permutation every egress view is busy in every cycle, so an egress threshold write waiting for a free port cycle never gets one. Its in-order verdict blocks the tracker and ``desc_ready`` stays low.
     - high
     - The write travels on the request plane to the own egress view, flagged as a write, and takes an arbitration slot like a reservation. Its answer retires the verdict.
     - bench run ``config``, under permutation and hot-spot traffic
   * - R4
     - Three 20-bit ingress counters need 60 bits, and the ingress bank word has 46.
     - medium
     - Ingress word holds min 13, shared 20 and headroom 13 bits. Egress word holds min and shared, 20 bits each.
     - bench run ``saturation``
   * - R5
     - The loop from the transfer that takes a tracker entry to the one that reuses it was 19 cycles with registered counts. Depth 16 gave 16/19 = 842 milli.
     - high
     - Entry counted at the transfer and freed in its retirement cycle, loop 17 cycles. ``TRACKER_DEPTH`` stays 20, three entries over the loop for contention.
     - bench runs ``workload``, ``classes`` and ``contention``, and the head-of-line bench, on copies of the RTL at depths 16 to 20
   * - R6
     - Stagger gates with ``scan_en`` on their test pin pass ``clk`` to every group in shift, so every scan flop shifts on every core edge.
     - high
     - Stagger gates' test pins tied low. Only functional gates take the scan enable.
     - scan shift simulation, counting flops clocked per edge
   * - R7
     - With ``test_mode`` and ``scan_en`` held by case analysis in the flow, every stagger gate enable is a constant 1, and the kit's clock gate then passes no edge in the timer. No register behind a gate is clocked and repair sees nothing.
     - high
     - Each stagger enable comes from a controller register. The flow leaves ``test_mode`` and ``scan_en`` free, and only the sign-off modes apply case analysis.
     - CI flow through global placement, ``signoff run --early`` in every mode
   * - R8
     - With ``scan_en`` held in every mode its transitions are never timed. Freed in shift with 2.0 ns of input delay, it misses the next phase, 1.25 ns later, by 0.9 ns.
     - high
     - Case analysis 0 in func and 1 in shift, free in capture, where every group takes ``clk`` and the scan enable, scan input and gate test paths are timed at 1.25 ns.
     - capture-mode sign-off timing at SS and FF
   * - R9
     - Partition shift clocks made as generated copies of ``shift_ph0`` on ``clk_g1`` to ``clk_g3`` have no path from their master inside the partition.
     - medium
     - Each ``clk_gk`` gets its own 5 ns clock with waveform 1.25k to 1.25k + 0.625 ns. The top generates its shift clocks on the gate outputs.
     - ``signoff run --early`` of the partition in shift
   * - R10
     - The phase counter had no reset, so the tester could not know phase 0, and four-state simulation showed X on the group clocks.
     - medium
     - Controller registers cleared by ``rst_n`` and not scanned.
     - four-state simulation after reset
   * - R11
     - Pool size lowered to 800 while the shared use is 900 makes the difference wrap to about 1,048,549, and every shared check passes.
     - medium
     - Difference clamped at zero and the product at the counter maximum. The overrun bound is stated, and the pool size must leave room for it.
     - bench run ``pool``
   * - R12
     - Crossbar queues of 4 entries equal their credit loop, so one more register in the loop gives 4/5 = 800 milli.
     - medium
     - Source buffers and destination queues 6 deep against loops of 4 cycles, each loop written out cycle by cycle in the plan.
     - bench run ``contention`` (fixed permutation)
   * - R13
     - In shift the scan flop's D check and the macros' input checks stay timed, so a path from group k to group k+1 has 1.25 ns with 150 ps of uncertainty, 110 ps less than in func.
     - medium
     - Each view's banks and pipeline kept in one group. The remaining cross-group paths are closed in the flow.
     - shift-mode sign-off timing at SS
   * - R14
     - The macros alone give 18.4 mW a partition, about 2.5 W/mm2 at peak. A grid like the kit's reaches 1.9 to 2.1% at the top against its 2.0%, and 3.7 to 4.4% with point feeds at the bumps.
     - medium
     - Power derived in the plan. M8 and M9 straps sized from it, bumps feeding over their pad area. Split revisited before the RTL freeze if the top is still short.
     - own IR script at 1.25 times peak in func and shift, sign-off ``ir`` at both levels
   * - S1
     - Every source has one FIFO per plane. A request waiting for a busy destination holds the requests behind it to idle destinations, which lowers throughput under a hot spot.
     - medium
     - First left open, because queues per destination at every source would cost about 18,000 flops at the top. A first bench run then gave 453 milli on the workload, so each source now keeps its six messages in age order, any of which may leave, the oldest first for each destination. Fixed.
     - head-of-line bench, head-of-line cases of the unit bench of a crossbar plane
   * - S2
     - The scan enable could change while some group was still clocked, and the number of capture pulses was not fixed, so a capture could see a half-shifted state.
     - high
     - On every change of ``scan_en`` all groups stop for 8 cycles, shift starts with group 0, a shift frame always ends with group 3, and capture gives exactly two pulses to every group. The flops' scan enable changes only inside the stop.
     - unit bench of the test clock controller, scan shift simulation through every chain, four-state simulation
   * - S3
     - A credit queue with one free slot could receive a rollback and a remote credit in the same cycle and overflow.
     - high
     - Each bank has one queue per credit source, so a queue takes at most one credit a cycle. While any queue is full the view lowers its ready, holding every credit source and the lookup, and the queues drain.
     - bench run ``backpressure``, Murphi model of the counter engine
   * - S4
     - The overrun bound of 8 x 4 x largest charge left out the registers between a decision and the total and between the received sum and the limit.
     - medium
     - The plan counts the path register by register: 10 cycles, so at most 8 x 10 x 1023 = 81,840 units.
     - bench run ``pool``, which measures the overrun against the bound
   * - S5
     - Shift sign-off with ``scan_en`` held at 1 holds the functional clock gates' test pins at 1, so the timer passes no edge through them and the registers behind them are not timed in shift.
     - high
     - In shift the case analysis sits on the scan flops' SE pins, not on ``scan_en``.
     - shift-mode sign-off timing at SS and FF
   * - S6
     - A release named one class for both views and the answer carried no egress class, so a release could not credit the classes that were charged.
     - high
     - The answer carries the egress class, the verdict reports both classes, and the release carries both and credits exactly those.
     - bench run ``workload`` with the final counter check, Murphi model of the reservation protocol

Crossbar change after the reviews
---------------------------------

After both reviews the crossbar's source FIFOs were replaced by age-ordered buffers, matched to the destinations by two grant-and-accept rounds a cycle, and the request plane later let a source send two messages a cycle (*Creedite-ADM plan*, Crossbar queues).
The first table below is our own analysis of the change, made while the change was made, in the form of the review table.
The changed plan then had a review of its own on the same terms as the first two, with only the requirements and the plan and no runs, and its findings are in the second table (`Review of the crossbar change`_).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - X1
     - Age-ordered buffers with one grant-and-accept round. Sources 0, 1, 2 and 7 load destinations 3 to 6 exactly full, with three sources meeting one destination in every third cycle. The round-robin pointers lock into a pattern of 750 milli, although a schedule at 1000 exists that keeps each source's order per destination.
     - high
     - A second round in the same cycle, in which destinations left unmatched grant among the sources that got no grant in the first round. Only first-round matches move the pointers, so the first round's fairness is kept.
     - bench run ``contention`` (steady three-to-one), unit bench of a crossbar plane (the same pattern, printed without a pass mark)
   * - X2
     - Burst contention. Every pipeline offers one reservation a cycle in a rotating permutation, and pipelines 0, 1 and 2 meet destination 3 in the first cycle of every six, after which destination 3 gets nothing for two cycles. A source sends one message a cycle, so the two losers of each meeting never have a spare cycle for their held reservation, whatever the matching. Their trackers fill and the burst runs at 666 milli. Tracker depths up to 32, buffers of 8, a maximum matching and oldest-first accept all stay below 1000.
     - high
     - The request plane lets a source send two messages a cycle to two different destinations (its first and last grant in round-robin order), and every destination still takes one. The second credit returns to the partition through a counter at the top one cycle later. The credit plane keeps one message a cycle per source.
     - bench run ``contention`` (burst phase at 1000 with at most 18 of 20 tracker entries in use), unit bench of a crossbar plane (burst pattern at 1000 for every source, and a source sending to two destinations released in one cycle)
   * - X3
     - Both grant-and-accept rounds, the removal of the matched entries and the data selection in one cycle. The routed top missed setup by 210.2 ps at SS in ``func`` and ``capture`` (run top_route_01) on about 55 cells from a source buffer's registers through both rounds into the destination registers, with the crossbar spread over the spine and the channels.
     - high
     - The match is registered: one cycle runs both rounds from per-destination entry counts kept in registers, the next removes the matched entries and loads their data into the destination registers, and the next match masks the entries that are leaving. A reservation and a credit take one cycle more across the top, so the tracker loop grows from 17 to 18 cycles and the tracker from 20 to 21 entries (at 20 the burst falls to 928 milli).
     - every bench run at both levels, the unit bench of a crossbar plane (latency 4), the checks of entry counts against entries and of leaving entries in the buffer, sign-off timing of the routed top

Review of the crossbar change
-----------------------------

The review worked the crossbar's cases through cycle by cycle and found order per source and destination, fairness, both credit loops, deadlock between the planes, reset and the boundary budgets sound.
It recomputed the plan's pin, outline, power and pool figures and found them in agreement.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - The credit plane sent one message a cycle per source. Releases at pipelines 0, 1 and 2 whose ingress credits meet at pipeline 3 in the burst pattern leave two losers that never catch up, as in X2, so releases fall below one a cycle.
     - high
     - The credit plane takes the same second message a cycle as the request plane.
     - unit bench of a crossbar plane (burst pattern at 1000 for every source with two messages a cycle), bench run ``contention``
   * - V2
     - The plan said the burst keeps at most 18 tracker entries in use and no reservation waits more than two cycles, yet the run falls to 928 milli at a depth of 19. The pointers repeat the same order in every meeting, so one pipeline always waits longest and its tracker holds 17 entries plus that wait.
     - medium
     - The plan now gives the measured averages, names the rule and the 928 milli at a depth of 19. A testbench check of the largest occupancy per pipeline is not written.
     - bench run ``contention``, depth table in *Creedite-ADM plan*, Tracker depth
   * - V3
     - Outside the change. A bank's read port serves lookups and credit drains. With every lookup on one entry, credits to another entry of the same bank merge into one slot that never fills, so they wait, and the shared totals stay high, for as long as the lookups last.
     - medium
     - None in this design. The waiting credits drain in the first cycle without a lookup to that bank. *Creedite-ADM interface*, Throughput, states the rate of traffic whose entries fall in one or two banks, which misses the specification's rate. A forced drain by age would remove the wait. Open.
     - testbench run ``banks`` (``make rate-bench``), which measures the rate with the entries in two banks and in one
   * - V4
     - The plan did not say that a reset must follow test mode, and a credit counter left at 7 by scan would overwrite a buffer slot.
     - low
     - Already required in *Creedite-ADM interface*, Test modes at the ports, and now stated in the plan. The crossbar checks of the RTL hold only from the first reset after test mode.
     - bench run ``test_mode`` (a reset follows test mode)
   * - V5
     - The plan's cell counts at the top predate the speedup.
     - low
     - Updated from the synthesis of the changed RTL.
     - *Creedite-ADM plan*, Instances and macros
