Creedite-ADM plan
=================

Creedite-ADM is the buffer admission arbiter of the eight-pipeline switch.
For every cell it asks two views whether the cell may take buffer space: the ingress view of the pipeline where the cell arrives and the egress view of the pipeline where it will leave.
A cell is accepted only when both accept it, and a 48-bit release later credits both views when the cell departs.
The block is built in ASAP7 at an 800 MHz core clock, with full scan on four staggered shift clocks.

This plan is the specification together with its floorplan and clocking.
What is seen at the ports, with every format and rule, is in *Creedite-ADM interface*, and this plan does not repeat it.

Levels
------

==========  ==========  ==================================  ========================================================
level       module      instances                           contents
==========  ==========  ==================================  ========================================================
partition   adm_pipe    ``u_pipe0`` to ``u_pipe7``          intake, ingress view, tracker, configuration, release, egress view, crossbar ports, pool totals
top         adm_top     one                                 exchange crossbar, pool sum, through bus, test clock controller, reset pipeline
==========  ==========  ==================================  ========================================================

The partition is hardened once and placed eight times.
The top sees it through its LEF and Liberty views.

Block diagram
-------------

Each partition is a loop around its tracker.

* The descriptor intake takes a 64-bit descriptor per cycle, counts it against the tracker, and issues it to the ingress view. Configuration descriptors go to the configuration unit, and an ingress threshold write goes through the ingress view in the descriptor's own slot.
* The ingress view reads the threshold word and the counter word of entry ``{port, pg}``, classifies the cell, charges it, and returns the class to the tracker three cycles after the lookup.
* The tracker sends each cell that passed as a reservation on the request plane, collects the answers, and retires the entries in order into the verdict port. A rejected reservation sends a rollback to the ingress view at retirement.
* The request input queue feeds reservations from all sources, this pipeline included, to the egress view, which answers on the answer plane.
* The release unit splits each release into a local egress credit and an ingress credit on the credit plane, which the credit input queue of the source pipeline feeds to its ingress view.
* The two views keep shared totals, which leave on ``occ_out``. The sums come back on ``occ_in``.

The top holds the three crossbar planes at the middle of the spine, the pool sum beside them, the test clock controller with its 36 stagger gates, the reset pipeline, and the two register stages of the through bus, which has no other connection to the design.

Flow of a cell
--------------

The table follows one cell from its descriptor transfer at the partition pin (cycle 0) to its verdict, without contention.
The destination may be the same pipeline, and the path is the same.

======  ====================  ================================================================
cycle   where                 what happens
======  ====================  ================================================================
0       source pin            descriptor transfer
1       intake, ingress view  issue, tracker entry written, lookup taken (``a``), macro reads start
2       ingress view          threshold and counter words read, bypass select
3       ingress view          decide and charge (three-input add)
4       view and tracker      class returned, counter written, reservation sent
5       source pin            ``req_out_valid``
6       top                   source buffer, grant and accept, match registered
7       top                   message leaves the source buffer for the destination register
8       destination pin       ``req_in_valid``
9       egress view           lookup taken from the input queue
10, 11  egress view           read, bypass, decide and charge
12      egress view           answer out of the view
13      destination pin       ``ans_out_valid``
14      top                   answer lane register
15      source pin            ``ans_in_valid``
16      tracker               answer registered at the pin
17      tracker               entry complete, retirement
18      source pin            ``verdict_valid``
======  ====================  ================================================================

The reservation round trip, from the request at the source pin (cycle 5) to the answer in the tracker (cycle 17), is 12 cycles against the 15 allowed without contention.
A dropped cell retires in cycle 5 and shows its verdict in cycle 6.

Sizes and margins
-----------------

Instances and macros
~~~~~~~~~~~~~~~~~~~~

Logic cells are counted without macros, partitions, taps, fillers and decaps.
The final figures are those of the final netlists of main's layouts, runs ``pipe_signoff_08`` and ``top_signoff_06``.

==========  =========  =========  =======  ======  ==================================================
level       estimate   synthesis  final    macros  contents
==========  =========  =========  =======  ======  ==================================================
partition   25,000     35,886     42,494   10      views, credit queues, tracker, crossbar ports
top         15,000     41,672     62,918   0       crossbar planes, pool sum, through bus, controller
all         215,000    328,760    402,870  80      eight partitions and the top
==========  =========  =========  =======  ======  ==================================================

Synthesis is already 44% above the estimate in the partition and 2.8 times it at the top.
The credit queues are the largest storage of a partition, at about 100 cells a slot.
The ingress view has 16 slots per bank and the egress view 8 (see `Credit queues`_).
At these depths and ``TRACKER_DEPTH`` = 21 the partition has 7,860 flops.
It was 30,249 cells with 8 ingress slots, and each tracker entry costs about 100 cells, so no depth in range brings the partition near 25,000.
The top has 5,419 flops, and most of its excess is the crossbar's age-ordered source buffers, its second matching round, the second message a cycle on both planes and its registered match (see `Crossbar queues`_).

The layout adds the rest, which the estimates left out. The top's column is that of ``top_signoff_04``, the top before the controller's mend, whose 69,948 final cells the repair's additions below were counted on. The top of ``top_signoff_06`` ends at 62,918 cells with 3,832 hold buffers, and its other additions were not counted.

====================================================  =========  =========
cells                                                 partition  top
====================================================  =========  =========
synthesis                                             35,886     41,896
hold buffers                                          +2,769     +4,854
clock tree buffers                                    +829       +576
repair buffers and inverters (slew, fan-out, timing)  +2,472     +21,214
port buffers, chain ends included                     +388       +2,366
scan enable tree                                                 +175
tie cells, one per load                               +518       +54
logic restructured by repair, net                     -368       -1,187
final                                                 42,494     69,948
====================================================  =========  =========

The scan flops take no cells of their own, because scan insertion swaps every flop for the kit's scan flop one for one. Scan adds only the 32 chain-end buffers of the partition (13 at the top) and the top's scan enable tree.
Final counts are 70% above the estimate in the partition and 4.7 times it at the top, where the final stage's hold against the flat reference (``runs/flat_hold_01.rst``) added 449 hold buffers.
The outline below is redone from each synthesis.

Macros of one partition, from the kit's LEF:

====================  ===================  =====  ==============  ===========
macro                 use                  count  size (um)       area (um2)
====================  ===================  =====  ==============  ===========
fakeregfile_32x46     ingress counters     4      6.08 x 16.80    408.6
fakeregfile_64x64     egress counters      4      8.36 x 28.00    936.3
fakeram7_128x64       ingress thresholds   1      16.72 x 21.60   361.2
fakeram7_256x32       egress thresholds    1      8.36 x 42.00    351.1
total                                      10                     2,057.2
====================  ===================  =====  ==============  ===========

Outline
~~~~~~~

At 0.13 um2 a cell, a partition holds 3,250 um2 of cells and 2,057 um2 of macros.
At 54% utilization that needs 9,828 um2, and the first cut took 78 by 130 um (10,140 um2), which leaves room for the macro halos.
The egress counter column is 4 x 28.0 = 112 um high, and the ingress counters with the egress threshold macro are 4 x 16.8 + 42.0 = 109.2 um, both within the 130 um height.

======================  =====================================================  ===========
dimension               derivation                                             um
======================  =====================================================  ===========
die width               4 partitions x 78 + 5 channels x 12                    372
die height              2 rows x 130 + spine 12 + 2 edge bands x 8             288
aspect                  288 / 372                                              0.77
channels                between partitions, and the west and east columns      12
======================  =====================================================  ===========

The top's power grid has no core ring, so the die has no margin outside the channels and the 8 um bands at the north and south edges.

When the partition area changes, its shape follows from the 4:3 die.
With a partition of width ``Wp`` and height ``Hp``, the die is ``4 Wp + 60`` um wide and ``2 Hp + 28`` um high, so 4:3 needs ``Hp = 1.5 Wp + 8.5``.
A partition whose cells and macros need an outline of ``A`` um2 at 54% is then ``Wp = (sqrt(72.25 + 6 A) - 8.5) / 3`` wide, which gives 78 by 126 um for the first cut and 97 by 154 um for 15,000 um2.
The height is never less than the taller macro column over a 16 um band for the port registers, which sets the first cut at about 130 um.
Widths are snapped up to 0.432 um and heights to 2.16 um, and the channels are rounded down to 11.664 um, so the die comes out a little wider than 4:3.

Pins against tracks
~~~~~~~~~~~~~~~~~~~

A partition has 440 signal pins, all on its spine edge on M5.

==============================  =====
ports                           pins
==============================  =====
clocks, reset, strap, test      10
scan chain ends                 32
descriptor link                 66
verdict link                    18
release link                    50
request plane out and in        58
answer plane out and in         75
credit plane out and in         45
pool totals out and in          86
total                           440
==============================  =====

M5 runs vertically at a 48 nm pitch, so the 78 um spine edge has 1,625 tracks.
With one free track beside each pin the pins take 880 of them (54%), and 46% of the 1,917 tracks of the current 92 um edge.
At the top the north edge carries the descriptor and verdict links (672 pins) and the south edge the release link (400 pins), with the chain ends split between them.
The 372 um edges of the first cut have 5,812 M7 tracks each, and the west and east edges carry the 512 bits of the through bus on 4,500 M6 tracks each.

Tracker depth
~~~~~~~~~~~~~

An entry is counted from the descriptor transfer and freed in its retirement cycle, and ``desc_ready`` follows one cycle later.

========  ===================================================
cycle     step of the tracker loop
========  ===================================================
0         descriptor transfer, entry counted
17        retirement (see `Flow of a cell`_)
17        count lowered, ``desc_ready`` computed from it
18        ``desc_ready`` high, a new transfer takes the entry
========  ===================================================

The loop is 18 cycles without contention, so 18 entries sustain one descriptor a cycle and 16 give 16/18 = 889 milli at best.
Each register added to the loop costs one entry.
Copies of the RTL with other depths were run through the top-level testbench and the head-of-line bench, with these rates in milli.
The testbench was an earlier version, in which a cell's destination was chosen when it was queued rather than when it was offered, and the crossbar still sent a message in the cycle of its match, so the loop was 17 cycles.

=====  ============  ========================  ===========================  ==================
depth  ``workload``  ``classes``, both phases  ``contention``, permutation  head-of-line bench
=====  ============  ========================  ===========================  ==================
20     1000          1000                      1000                         1000
19     1000          1000                      1000                         1000
18     1000          1000                      1000                         946
17     1000          1000                      1000                         900
16     940           940                       940                          853
=====  ============  ========================  ===========================  ==================

We keep ``TRACKER_DEPTH`` = 21.
With the one-cycle crossbar, traffic without contention needed 17, the head-of-line bench 19, and the burst pattern of the ``contention`` run 20, three entries over the loop for answers that contention delays.
The registered match (see `Crossbar queues`_) adds one cycle to the loop and one entry to each of these.
The burst pattern then holds 1000 at depth 21 and 22 and runs at 928 milli at 20, so it sets the floor at 21.

Crossbar queues
~~~~~~~~~~~~~~~

The source credit loop of the request and credit planes is 4 cycles and the destination input queue loop 5, and every queue on them is 6 deep (see `Crossbar credit loops`_).
The spare slots cover a grant lost to arbitration.
Answers are never held, because the tracker entry that takes an answer always exists.
Credits drain regardless of the other planes, and requests depend only on answers, so no cycle of waits can form.

A source keeps its six messages in age order, and any of them may leave, the oldest first for each destination.
A message waiting for a busy destination therefore does not hold messages to other destinations.
With a single FIFO per source that blocking held the ``workload`` run to 453 milli in a first run of the testbench, and the head-of-line bench fails with such a buffer.
The age-ordered buffer costs about 4,300 cells at the top, where queues per destination at every source would have cost about 18,000 flops.

Each cycle two rounds of grants and accepts match sources to destinations.
A source may send two messages in one cycle, to two different destinations, and every destination still takes at most one (parameter ``SOURCE_SPEEDUP`` of ``adm_xbar_plane``, 2 for both planes).

#. Every destination with a credit grants one of the sources that hold a message for it, round robin from the source after the one it last matched in this round. Every source that got grants accepts the first one in round-robin order from the destination after the one it last accepted. A source with two or more grants also accepts the last one in that order.
#. Destinations left unmatched grant again, from the same pointers, among the sources that still have room, and those sources accept in the same order as many grants as they have room for.
#. Every match is registered, and the matched source's oldest message for that destination leaves in the next cycle. Only first-round matches move the pointers, and a source moves its pointer to the first grant it accepted, which keeps the first round's fairness, so no waiting source is passed over for ever.

A source that sends two messages in one cycle frees two slots of its buffer, but its credit return to the partition carries one credit a cycle.
The second credit waits in a counter at the top and goes back in the next cycle in which the source has no other credit to return.
While that counter is not zero a credit is being returned, so it never holds more than five.

The second message a cycle is needed for traffic in which every source sends one message a cycle and sources still meet.
In the burst pattern of the ``contention`` run, pipelines 0, 1 and 2 meet destination 3 in the first cycle of every six, and destination 3 gets nothing in the next two.
The two sources that lose send their held reservation beside their new one while destination 3 is idle.
The run holds 1000 milli.
The pointers repeat the same order in every meeting, so the same pipeline always waits longest, and its tracker holds the 18 entries of its loop plus that wait until its input pauses. At a depth of 20 the run falls to 928 milli.
With one message a cycle per source the losing sources never catch up, and the run held 666 milli, whatever the tracker depth up to 32, the buffer depth or the matching.
Releases whose ingress credits meet at one source pipeline in the same pattern need the second message on the credit plane for the same reason.

With one round, three sources meeting one destination in lock step, with four destinations loaded exactly full, locked into a pattern of 750 milli, although a schedule at 1000 exists. The second round carries that pattern at 1000.
Two rounds are still not a maximum matching, and a third round does not fit the cycle.

The match and the transfer take one cycle each.
With both in one cycle the longest crossbar path ran from a buffer's registers through both rounds into the destination registers and the other buffers' compaction, about 55 cells, and routed along the spine it missed the clock by 212 ps.
The arbiters therefore read a count of entries per destination that each buffer keeps in registers, and they register their match.
In the next cycle each buffer removes the matched entries and compacts, and the plane moves the oldest entry of each matched source to the destination registers.
An entry that leaves in this cycle is not offered again, but the next one for the same destination is, so one source can send to one destination in consecutive cycles.
A destination's credit is counted off when its message leaves, and a grant already discounts the message leaving in its own cycle.
The source's credit goes back from the match, as before, because the matched entry is gone before a message sent with that credit can arrive.
Each buffer and the plane keep their own copy of the registered match, so the compaction runs from the buffer's stagger group alone.

The two messages of a source leave its buffer together.
Each buffer offers every destination the data of its oldest entry for that destination, which follows from the buffer's registers alone, and the buffer closes the gap by moving younger entries down one or two places.
With both planes at two messages a cycle and the registered match, the top synthesizes to 41,904 cells, and the longest crossbar path in synthesis, into a source buffer's registers, keeps 175 ps of slack at SS with ideal clocks.
Synthesis trades spare time for area, so that figure follows its aim more than the logic. Synthesized against the functional constraints and aimed at 80% of the period, the same RTL keeps 367 ps, where the one-cycle crossbar keeps 193 ps.
After placement every crossbar path of the top meets the clock, the closest by 111 ps.
The age-ordered buffer, the second round and the speedup were added after both design reviews, and they had a review of their own (see *Creedite-ADM design review*).

Credit queues
~~~~~~~~~~~~~

Each bank has one credit queue per credit source, so that no queue can receive two credits in one cycle.
The ingress view has a rollback queue and a remote-credit queue of half the slots in each bank, and the egress view one queue of all the slots.
The view's ready, shared by its lookups and every credit source, is low in any cycle that starts with a full queue.
Every bank then has its read port free and drains one slot, the full queue first, so ready is never low for more than two cycles in a row.
Credits to one entry and class merge into one slot, and a slot drains in round-robin order, so no credit waits longer than the queue's depth in drains.
The depth is the parameter ``CREDIT_QUEUE_DEPTH`` of each view, in slots per bank.
The ingress view has 16, in two queues of 8, and the egress view 8.
The first review's cycle model held uniform traffic at 998 to 999.7 milli with 8 slots, but the reject phase of the ``workload`` run, which puts a lookup, a rollback and a remote credit on every ingress view in every cycle, held only 806 milli with 8 ingress slots, and 1000 with 16.
The egress view takes only local releases, and 16 slots there changed none of the throughput figures.

Pool overrun
~~~~~~~~~~~~

=====  ===================================================
cycle  path of one shared charge into the dynamic limits
=====  ===================================================
a      lookup taken by the view
a+3    charge decided and written, shared total terms registered
a+4    shared total sum of the terms (split adder)
a+5    shared total register
a+6    ``occ_out`` pin register
a+9    ``occ_in``, three top stages after ``occ_out``
a+10   ``occ_in`` pin register, used by the lookup taken now
=====  ===================================================

A lookup taken in cycle ``a + 10`` is the first to see a charge of cycle ``a``, in every pipeline.
Charges of 10 cycles can therefore pass a limit that the sum would have closed, and the shared use of a view can exceed its pool size by at most 8 x 10 x 1023 = 81,840 units.
Each register added on this path adds 8 x 1023 = 8,184 units.
The pool size must be written at least that far below the buffer that it guards.

Pipelines
---------

Counter engine
~~~~~~~~~~~~~~

Both views use one counter engine with four 1R1W banks.
The bank of an entry is ``port[1:0] XOR group[1:0]``, with the priority group on ingress and the queue on egress, and the word address is ``{port[3:2], group}``.
Traffic of one class over many ports thus spreads over all four banks.

==========  ======================================================================================
cycle       engine stage
==========  ======================================================================================
a           Lookup taken. Bank read issued. Every queued credit for the same entry, in every queue of the bank, is taken out and goes with the lookup. A bank with no lookup drains one credit instead.
a+1         Read word arrives. If the update now being written (stage a+3) or the one written last cycle (a+4) is to this word, its value replaces the read word.
a+2         Decide. The bypass takes the result of the update one stage ahead if it is to the same word. Counter minus credit plus charge (three-input add), compare with the limits, choose the class. A credit larger than the counter leaves the charge alone, because the credit saturates at zero before the charge is added.
a+3         Class out. Word written to its bank.
a+4         Written word held for the bypass, because the bank returns the old word for a read in its write cycle.
==========  ======================================================================================

The loop from the update register through the bypass select and the add back to the register is one cycle. Synthesis of the view alone at SS left it 440 ps of slack, before wires.
The bypass selects are one-hot and registered in the read stage, so only an AND-OR lies in the loop.
A drained credit takes the same stages, subtracting only.
The threshold word is read in the same cycle as the counter word, and the dynamic limit is ready in cycle ``a + 2``:

=====  ===========================================================
cycle  dynamic limit
=====  ===========================================================
a      pool size and sum sampled
a+1    ``max(0, P - S)`` registered, alpha code read with the threshold word
a+2    shifted by the alpha code and clamped at 2^20 - 1, compared in the decide stage
=====  ===========================================================

Ingress and egress pipelines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ============================================  ============================================
cycle       ingress (group 0)                             egress (group 1)
==========  ============================================  ============================================
pin         descriptor pin register                       request pin register
a           lookup from the intake or its holding queue   lookup from the input queue or its bypass
a+1         threshold and counter read                    threshold and counter read
a+2         decide                                        decide
a+3         class to the tracker                          answer to the answer pin register
a+4         reservation at the request pin                ``ans_out_valid``
==========  ============================================  ============================================

The intake has a two-entry holding queue behind its pin register, so ``desc_ready`` can stay registered while the view holds a lookup.
An ingress threshold write passes the ingress pipeline in the slot of its own descriptor.
An egress threshold write carries only its tracker index on the request plane, and its address and data wait in the configuration unit until the own egress view takes it.

Crossbar credit loops
~~~~~~~~~~~~~~~~~~~~~

Request and credit planes have the same two loops.

=====  ============================================  =============================================
cycle  source buffer loop                            destination input queue loop
=====  ============================================  =============================================
0      partition spends a credit, message sent       destination grant accepted, match registered
1      message at the crossbar input                 message leaves the source buffer, credit spent
2      matched, credit returned from the match       message at the destination pin
3      credit return at the partition pin            pin register, popped into the view
4      credit counted, spent again                   credit return at the crossbar
5                                                    credit counted, granted again
=====  ============================================  =============================================

Every counter starts at 6 after reset, and every queue is 6 deep.
A matched entry leaves its buffer in cycle 3 of the source loop, and a message sent with the returned credit arrives in cycle 5 at the earliest, so the buffer never holds more than 6.
In the request plane the credit of a second message sent in the same cycle returns one cycle later, or later still while the source sends a message in every cycle.
With the one-cycle crossbar the burst pattern held at most 3 messages in the buffer and 2 credits at the top, within the 6 credits.
The answer plane has two register stages and no credits.

Pool sum
~~~~~~~~

=====  ==================================================
cycle  pool sum in the spine
=====  ==================================================
0      totals on ``occ_out`` (partition pin registers)
1      captured in the spine
2      carry-save rows of the eight totals, low 8 bits added
3      final sums of 23 bits on ``occ_in`` at every partition
4      in every partition's ``occ_in`` pin register
=====  ==================================================

The sums are exact, because eight totals of 20 bits fit in 23 bits, and every partition gets them in the same cycle.
The middle stage reduces the eight totals to a sum row and a carry row and adds only their low 8 bits, and the last stage adds the high 15 bits with that carry, so that no stage has a carry longer than 15 bits.

Reset and sweep
~~~~~~~~~~~~~~~

``rst_n`` passes four stages to every register: two shared at the top and two in each partition, or two more at the top for the top's own registers.
The test clock controller has its own four stages on the free-running clock.
With ``F`` the first cycle of ``rst_n`` low and ``R`` the first cycle of ``rst_n`` high at the pin:

============  =========================================================
cycle         reset and sweep
============  =========================================================
F+1           first top stage
F+2           second top stage, at the partition pin
F+3           partition pin register
F+4           logic in reset, controller in reset, readies low
F+5           in test mode every group enabled again
R+4           logic leaves reset, sweep writes address 0 in every macro
R+259         sweep writes address 255 (egress thresholds)
R+260         views ready
R+261         ``desc_ready`` and ``release_ready`` high
============  =========================================================

The ingress macros and banks are done after 128 and 32 or 64 writes, and the egress threshold macro sets the sweep at 256.
The minimum reset length of 8 cycles is derived in *Creedite-ADM interface*, section Reset.

Test clock controller
~~~~~~~~~~~~~~~~~~~~~

The controller runs on ``clk``, which is never gated, and is not scanned.
It keeps a 2-bit phase, a mode (halt, stop, shift, capture), a stop count and a capture count, and one enable register for each of its 36 stagger gates (four for each partition and four for the top).
The gates' test pins are tied low. Each gate's enable is its register ORed with the inverse of ``test_mode``, so every gate passes ``clk`` while ``test_mode`` is 0, from the first edge after power-up, whatever the registers hold.
An enable set in one cycle passes the clock edge that ends that cycle.
The controller's sample of ``scan_en`` is held at 0 while ``test_mode`` is 0, so when ``test_mode`` rises with ``scan_en`` at 1, its first cycle at 1 is ``c`` below.

In functional mode every enable is 1 in every cycle.
The scan enable that goes to every scan flop and functional clock gate is the controller's scan enable register ANDed with ``test_mode``.
The register has no defined value before the first reset, and the AND keeps every flop out of shift in functional operation from power-up on.

With ``c`` the first cycle of a new ``scan_en`` at the pin, the two test modes run as follows:

==========  ======  ==================================  ==========================================
cycle       mode    enables                             notes
==========  ======  ==================================  ==========================================
c                   unchanged                           pin value sampled
c+1         halt    all 0                               change seen, stop count loaded with 8
c+2 to c+9  stop    all 0                               scan enable of the flops changes in c+3
c+10        shift   group 0                             phase 0
c+11        shift   group 1                             phase 1
c+12        shift   group 2                             phase 2
c+13        shift   group 3                             phase 3, a change of ``scan_en`` is taken only here
==========  ======  ==================================  ==========================================

After a falling ``scan_en`` the stop is followed by capture instead:

==========  ========  ======================================
cycle       mode      enables
==========  ========  ======================================
c+2 to c+9  stop      all 0
c+10        capture   all 1, launch edge
c+11        capture   all 1, capture edge
c+12 on     halt      all 0 until ``scan_en`` changes
==========  ========  ======================================

A change of ``scan_en`` inside the stop window restarts the window.
When ``test_mode`` falls, every enable is 1 from the next cycle.
After shift and capture every register, the credit counters and crossbar buffers among them, holds scan data, so a return to functional operation must be followed by a reset of at least the minimum length (*Creedite-ADM interface*, Test modes at the ports).

Each shift edge clocks one group, about 25% of the scan flops against the 30% allowed.
The stop window keeps the scan enable from changing within 8 cycles of any group edge, so the flops never see it change between a launch and a capture.

Clocks and modes
----------------

================  =====================  ============================================  ============================================
mode              case analysis          top clocks                                    partition clocks
================  =====================  ============================================  ============================================
func              test_mode 0,           ``clk`` 1.25 ns                               ``clk`` 1.25 ns on ``clk_g0`` to ``clk_g3``
                  scan_en 0, at the
                  top also the SE pins
                  of the scan flops 0
shift             test_mode 1,           ``clk`` 1.25 ns at the controller,            ``shift_phk`` on ``clk_gk``, 5 ns,
                  SE pins of the         ``shift_ph0`` to ``shift_ph3`` generated      waveform 1.25k to 1.25k + 0.625 ns
                  scan flops 1           on the gate outputs, edges 1, 2 and 9
                                         shifted by 2k
capture           test_mode 1,           ``clk`` 1.25 ns                               ``clk`` 1.25 ns on ``clk_g0`` to ``clk_g3``
                  scan_en free
================  =====================  ============================================  ============================================

* In shift the case analysis sits on the SE pins of the scan flops and not on ``scan_en``. Holding the port at 1 would also hold the functional clock gates' test pins at 1, and the timer passes no edge through such a gate, which would leave the registers behind them unclocked.
* The flow's constraints leave ``test_mode`` and ``scan_en`` free and define every clock at once, so that repair sees the paths of all three modes. The core and shift clocks share the group clock ports as physically exclusive groups. At the top each gate output carries a copy of ``clk`` beside its shift clock, because a clock defined on a pin hides the clocks that reach it from upstream.
* At the top the scan flops take their scan enable from the controller and not from the ``scan_en`` port, so in func and shift the case analysis is put on their SE pins as well.
* Every sign-off mode holds ``test_mode`` by case analysis, so its paths are timed only by the flow's constraints and by the own mode change timing check. They carry a change only when the mode changes. When ``test_mode`` falls, every stagger gate's enable and every partition's scan enable must follow within that cycle, because the gates pass ``clk`` from the edge that ends it. The gates sit early on the clock tree, and the partitions hold 500 ps of the cycle for the scan enable's tree, so these paths need ``test_mode`` 250 ps after the edge at the pin, and the 500 ps of the port table is missed. The flow's constraints give ``test_mode`` 250 ps, and the OR of each gate's enable stands at its gate.
* Apart from the flow's clock groups, one timing exception is used. In shift the top's constraints set a setup false path from ``desc_valid``, ``desc_data``, ``verdict_ready``, ``release_valid``, ``release_data`` and ``thru_in``, because every scan flop takes its scan input there and no functional input reaches a captured value. Their hold stays timed, and the scan shift simulation drives these inputs with new random values in every cycle.
* In shift the scan flops' D checks and the macros' input checks are still timed. A functional path from group ``k`` to group ``k+1`` then has 1.25 ns with 150 ps of uncertainty, 110 ps less than in func. Each view's banks and pipeline are kept in one group, so such paths are few.
* In capture every group takes ``clk``, so the scan enable, scan input and clock gate test paths are timed at 1.25 ns, with the scan ports at 40% of the core period.

The stagger groups of a partition hold these units, with the scan flops of each in the final netlist of ``pipe_signoff_07``:

=====  ==========================================================================================================================================  =====  =====
group  units                                                                                                                                       flops  share
=====  ==========================================================================================================================================  =====  =====
0      descriptor intake, configuration unit, ingress view pipeline with its banks and threshold macro, rollback queue of bank 0                   1,968  25.0%
1      request input queue, egress view pipeline with its banks and threshold macro, egress queues of banks 0 and 1                                1,951  24.8%
2      tracker state and verdict port, rollback register, the other seven ingress credit queues                                                    2,112  26.9%
3      tracker entry payload, release unit, crossbar ports but the request input, pool totals, reset pin register, egress queues of banks 2 and 3  1,829  23.3%
=====  ==========================================================================================================================================  =====  =====

The credit queues hold a large share of a view's flops, so each queue has a clock input of its own and is placed in whichever group evens out the counts.
A queue never sits in the group just before its view's group, because in shift a path from group ``k`` to group ``k+1`` has only 1.25 ns and the queue-to-view paths are about 1.06 ns at SS.
Every group must hold 25% of the partition's flops within 2.5 points, so that each shift edge stays under 30% and the four chains of each group stay within 10% of the mean.

Scan
----

Every flop is a scan flop, the controller's own registers aside, and every functional clock gate takes the scan enable on its test pin.
The kit's scan flop has no asynchronous reset, which suits the synchronous resets used throughout.

==========  ======  ===============  ========================================================
level       chains  per group        rule
==========  ======  ===============  ========================================================
partition   16      4                each within 10% of the partition's mean chain length
top         8       2                each within 10% of the top's mean chain length
==========  ======  ===============  ========================================================

A chain never leaves its stagger group or its level, so no shift path crosses a phase and no chain joins the partitions to the top.
The chains are stitched by placement after the first global placement, and their definitions are written with the netlist.
A chain of ``L`` flops takes ``L`` edges of its group to load, 5 ns each, and the longest chain of the design sets the time of one pattern.
Balancing the groups within 10% of their mean flop count keeps each shift edge near 25% of the scan flops.

Port budgets
------------

Every partition pin is registered, so the partition keeps a fixed share of each cycle at each pin and the top gets the rest.
Budgets count from the mean clock arrival at the registers.

=====================================  ==========  ===============================================
partition ports                        max delay   partition keeps
=====================================  ==========  ===============================================
links, crossbar planes, pool, reset    1.000 ns    250 ps less 40 ps uncertainty, in and out
``scan_en``, ``test_mode``             0.750 ns    460 ps for the fan-out tree to every scan flop
chain ends at ``clk``                  1.000 ns    as the links
chain ends in shift                    3.000 ns    1.85 ns of the 5 ns period
=====================================  ==========  ===============================================

Every minimum delay is 0, so the partition's pin registers meet hold on their own.
The top's share follows from its own budgets:

=================  =========  =================================================  =========
link               top pin    top path                                           top keeps
=================  =========  =================================================  =========
descriptors        0.500 in   pin to partition input, which expects it by 1.000  0.500 ns
verdicts           0.550 out  partition output at 0.250, port needs it by 0.660  0.410 ns
releases           0.625 in   pin to partition input by 1.000                    0.375 ns
crossbar, pool     none       top register to partition pin by 1.000             1.000 ns
crossbar, pool     none       partition pin at 0.250 to top register by 1.210    0.960 ns
scan in, shift     2.000 in   pin to partition input by 3.000                    1.000 ns
scan out, shift    2.000 out  partition output at 2.000, port needs it by 2.850  0.850 ns
scan in, capture   0.500 in   pin to partition input by 1.000                    0.500 ns
scan out, capture  0.500 out  partition output at 0.250, port needs it by 0.710  0.460 ns
test_mode          0.500 in   pin to partition input by 0.750, stagger gates     0.250 ns
partition scan_en  none       controller register to partition input by 0.750    0.750 ns
through bus        0.650 in   top only, pin to first stage                       0.560 ns
through bus        0.600 out  top only, second stage to pin                      0.610 ns
=================  =========  =================================================  =========

The longest top wire runs from the north edge over a north partition and the spine to a south partition's pins, about 280 um on M7 with repeaters in the spine, within 0.5 ns.
The top balances the four ``clk_gk`` arrivals at each partition with its own registers, so the partition's insertion delay, read from its Liberty view, sets the top's tree.

The partition carries a budget of 8 ps for the spread between its four group clocks.
Every clock takes 4 ps of source latency either side of its mean arrival, -4 ps early and +4 ps late, in every sign-off mode (``sdc/adm_pipe_spread.sdc``, read after the partition's own constraints).

* A path between two groups loses the whole 8 ps.
* A path within one group gets the window back as common path pessimism, because both of its ends share the group port.
* A port path counts from a reference register whose clock carries the window too, so it also loses all 8 ps. That is more than the top's spread can cost it, but the timer gives no other reading against a reference pin.

The views leave the budget out, because the top times them against the real arrival at each group pin.

The budget has to cover the spread that the top's tree leaves at the partition pins at SS, the worse corner, and every picosecond of it is taken from each port path of the partition, which closes last.
The group spread check holds the top to 8 ps, and the partition takes the same figure, so both levels time one window.
With SLVT stagger gates on a clock entry buffer of their own, the top's tree leaves 5.7 to 6.3 ps at SS and 3.2 to 3.6 ps at FF over the eight partitions (group spread check on ``top_signoff_06``).
That leaves the top about 1.7 ps of the 8 ps, and the partition's closest port path still keeps +1.5 ps of setup at SS (``ans_in_data[49]`` in ``pipe_signoff_08``).

The budget is closed on the routed partition by a repair of its own ahead of the fillers, which reads the same file.
An input path that misses setup behind a net of 8 loads or more gets a copy of that net's driver, and one that still misses hold gets a buffer in front of its register.
On the routed layout of release 1.0 this made two driver copies and 56 hold buffers.

Two earlier budgets were given as source latency on the four group ports, and both missed on port paths (``runs/group_spread_01.rst``).
A spread of 10 ps closed only to -0.24 ps of setup and to -2.3 and -3.2 ps of hold at FF.
A spread of 8 ps, with the partition built again, gave -33.7 ps after routing on 157 output ports, whose registers came out on late leaves of the tree while the port delays count from a reference register near the mean.
The third attempt, the latency on the clocks with the repair after routing, passed the partition (``runs/group_spread_02.rst``).
The top built on the partition's new views then missed setup at SS by 110.7 ps on crossbar paths, and it met its timing once its first route repair pass routed a round for any gain.

Power and IR drop
-----------------

The macros count 2.0 mW each (1R1W) and 1.2 mW (single-port), or 18.4 mW a partition.
The logic is estimated at 5 to 8 mW a partition and about 12 mW at the top, of which the through bus with half its bits toggling is about 5 mW.

=========================  ===============  ================  =============
case                       partitions       top               total
=========================  ===============  ================  =============
peak functional            8 x 24.9 mW      12 mW             211 mW
1.25 x peak functional                                        264 mW
peak shift                 8 x 5.9 mW       9 mW              56 mW
1.25 x peak shift                                             70 mW
=========================  ===============  ================  =============

The shift figure takes the 80 macros at 0.1 mW and the logic at the functional figure scaled by 0.25 for the 200 MHz edge rate and by 3 for the activity of 50% against about 15%.
Both figures are estimates, replaced by the power of the workload's and of the shift simulation's activity once a layout exists.
Over the partition area the peak functional density is about 2.5 W/mm2.

The own IR checks on the outputs of ``pipe_signoff_08`` and ``top_signoff_06`` measured these, with each cell's power at the ``workload`` run's activity at SS on extracted parasitics and the memories at the figures above, so they remain estimates:

=========================  ====================================  ================  =============
case                       each partition                        top's own cells   total
=========================  ====================================  ================  =============
peak functional            25.6 mW, of which 7.2 mW logic        14.2 mW           219.0 mW
peak shift                 8.6 mW                                17.0 mW           85.7 mW
=========================  ====================================  ================  =============

A partition is one load to the top's grid, and both IR checks of the top take its power from the partition's own result.
Our own check counts each partition at its own figures above.
Sign-off counts each partition at the power of the partition's own sign-off run, with its cells at the workload's activity and its memories at the power of their Liberty views.
In runs ``pipe_signoff_03`` and ``pipe_signoff_04`` the specification's 18.4 mW was still added to the memories' Liberty power, so each partition counted 65.6 mW, of which 58.4 mW was memories. With that the top's drop read 5.19% (VDD) and 5.75% (VSS) in run ``top_route_01``.
The limits now leave the memories at their Liberty power alone. In the power report of ``pipe_signoff_07`` that is 40.0 mW for the ten memories against the specification's 18.4 mW, so each partition counts 47.2 mW at sign-off, 7.2 mW of it logic.
The kit's memories have abstract views, and their power is only what their Liberty views state, so every power and IR figure of either level is an estimate.
A trial with each partition at 26.4 mW, the specification's 18.4 mW plus 8.0 mW of logic, and the bump array centred on the die read 2.03% (VDD) and 1.92% (VSS) on an earlier layout of the top.

The drops of the two levels add, so the 3% at 1.25 times peak is split:

=========  ==================  ====================  ==========================
level      own IR script       sign-off at 1.0 x     at 0.63 V, sign-off share
=========  ==================  ====================  ==========================
partition  0.5% at 1.25 x      0.4%                  2.5 mV
top        2.5% at 1.25 x      2.0%                  12.6 mV
sum        3.0%                2.4%
=========  ==================  ====================  ==========================

Sign-off runs at 1.0 times the workload's power, so its limits are the script's divided by 1.25.
At 1.25 times peak the die draws about 420 mA at 0.63 V.
The bump array at a 50 um pitch gives 35 bumps per rail over the outline, about 12 mA each.
At this density a grid like the kit's reaches the top's share only if each bump feeds the straps over its whole pad, so the M8 and M9 straps are sized from these figures well above the stock grid, and the split is revisited before the RTL freeze if the top is still short.
With straps of 1.6 um the first estimate of the top's drop was 2.2 to 2.4%, close to its 2.5%. With 2.0 um it was 1.8 to 2.0%, and the estimate on a placement is lower still (see `Floorplan`_).

Top power grid
~~~~~~~~~~~~~~

M8 and M9 carry supply only, so their width is set by the layers' rules alone.
The technology LEF limits a strap to 2.0 um (MAXWIDTH), and the grid generator refuses a wider one.
The KLayout deck's M8.W.5 and M9.W.5 state the same 2.0 um, although their check as written flags only shapes wider than 4 um.
A strap of 1.0 um or more needs 1.0 um to its neighbour (the LEF's spacing table and the deck's M8.S.8 and M9.S.8).
A layer of straps of width ``w`` with 1.0 um gaps is therefore ``w / (w + 1.0)`` metal, at most 67% at 2.0 um.
The bumps fix the M9 lattice: each rail needs a strap under the centre of each of its bumps, and the VSS bumps sit 25 um off the VDD bumps, so the pattern repeats every 10 um.
One 2.0 um strap a rail in 10 um gives 40% of the layer, and two straps a rail need ``4 w + 4.0 <= 10``, so ``w = 1.5`` um and 60%.
M9 therefore has a pair of 1.5 um straps a rail every 10 um, 2.5 um apart, each pair centred under its rail's bumps.
M8 runs across the bump lattice, so it alternates single 1.5 um VDD and VSS straps every 2.5 um, also 60%, and every partition strap meets a strap of its own rail every 5 um.

The bump array is centred on the die (VDD from 15 um, VSS from 40 um, in both directions), and each 16 um pad feeds its two M9 straps along its whole length.
Sign-off feeds each partition along its centre line, where its current enters the partition's M5 straps.
The VDD bump rows lie 17.6 and 21.5 um from the centre lines of the two partition rows and the VSS rows 3.5 and 7.4 um, so the M8 lattice is placed with a VDD strap within 0.6 um of both centre lines.

Each partition strap is joined to every M8 strap that crosses it by a stack of 24 cuts a level (8 rows of 3).
The M6 landing of a stack may be at most 640 nm tall (M6.W.2), which holds 8 rows of cuts at the V6 pitch of 78 nm (600 nm).
Over the partitions these landings take about 11 of every 39 M6 tracks (28%) and, as before, about 9 of every 34 M7 tracks (26%) under the partition straps.
That leaves about 3,300 M6 tracks over the two partition rows for the through bus (512) and the crossbar, and the top's global route, made again for main's layout, leaves no gcell edge short of tracks. Run ``top_signoff_04`` finds no router violation.
The top's own M5 straps in the spine and channels keep stacks of 2 rows, since their cells draw little and the crossbar needs the spine's M6 tracks.

======================================================  ================  ================
sign-off ``ir``, partitions at 47.2 mW                  VDD               VSS
======================================================  ================  ================
2.0 um straps, 2-row stacks, bumps from 25 um, trial    3.75% (23.6 mV)   4.15% (26.1 mV)
this grid, run ``top_signoff_06``                       1.88% (11.8 mV)   1.74% (11.0 mV)
======================================================  ================  ================

Both rows are estimates, because the partitions' 47.2 mW rests on the memories' Liberty power.

Floorplan
---------

This is the first cut, redone from each complete synthesis by the floorplan scripts, which derive the outline from the netlist.

* In the first cut the die is 372 by 288 um. Two rows of four partitions, each 78 by 130 um, sit on either side of a 12 um spine. Channels between partitions are 12 um, and so are the columns at the west and east edges.
* Every partition pin is on the spine edge, on M5. The north row is placed R0 and the south row MX, so both face the spine. Signals from the far edge of the die reach a partition over the other row on M7.
* In a partition the egress counter banks form a column on the west side, and the ingress counter banks with the egress threshold macro a column on the east side, pins facing the logic. The ingress threshold macro sits at the outer edge between the columns.
* The spine holds the crossbar and pool sum at its middle, so that no partition is more than about 190 um from it, and the stagger gates and answer lanes along its length.
* The west column holds the first through-bus stage and the east column the second. The bus crosses the partitions on M6 with repeaters in the channels, and the crossbar also uses M6 and M7 over the partitions.
* Partitions use M1 to M5 with their supply pins on M5 straps. The top routes signals up to M7 and carries power on M8 and M9 from the bumps, with the VSS array offset by half a pitch.

The placement of both levels from RTL commit ``5bfaf59`` (run ``place_03``) gave these figures, on placement parasitics and ideal clocks.

===========================================  ==================================  ==================================
figure                                       partition                           top
===========================================  ==================================  ==================================
outline                                      92.0 by 149.0 um                    426.4 by 326.2 um (0.765)
utilization                                  53.9% at floorplan, 59.9% placed    82.8%, partitions as macros
logic cells                                  38,109                              39,578 (top only)
worst setup slack at SS, all modes           +0.4 ps                             +44.8 ps
SLVT share of logic cells                    11.0%                               23.7%
scan chains                                  16 of 447 to 526 flops (8.4%)       8 of 561 to 619 flops (5.9%)
largest share of scan flops on one edge      26.9%                               not reported
===========================================  ==================================  ==================================

The partition's tightest path at placement runs from the ingress threshold macro's read data into the limit computation of the decide stage.
The top's runs from the ``test_mode`` port to the far partition.

The partition was then placed again from the same RTL, with the placer's routability target lowered and buffers at the scan ports, and taken through clock tree synthesis, global routing and detailed routing (run ``pipe_route_01``).
Timing is from the router's own extraction, with the flow's constraints of all three modes at once, and the macros have typical views only.

===================================  ============  ============  ==============  ==============
figure                               placed        clock tree    global route    detailed route
===================================  ============  ============  ==============  ==============
instances                            41,180        43,902        44,345          45,258
worst setup slack at SS              +25.6 ps      0.0 ps        +0.9 ps         +0.4 ps
worst hold slack at SS, FF           +12.1, +1.5   -4.4, -2.7    -5.3, -2.6      +9.2, +3.4
hold buffers, share of cell area     23 cells      2.6%          3.1%            3.8%
SLVT share of logic cells            13.2%         11.0%         12.2%           11.9%
mean tree latency, groups 0 to 3                   266 to 279    274 to 285      257 to 272 ps
overflow, DRC, antennas                                          0               0, 0
===================================  ============  ============  ==============  ==============

With the views of this partition the top was placed again, and its worst setup slack fell to -22.5 ps.
Every failing path starts at the ``test_mode`` port and runs through the controller's AND into the scan enable tree.
``test_mode`` is held by case analysis in every sign-off mode, so these paths exist only in the flow's constraints, which leave it free.
Both levels were then taken through clock tree synthesis and routing to a filled GDS and signed off as a whole, the partition in run ``pipe_signoff_05`` (the routed database of ``pipe_signoff_04``) and the top in run ``top_signoff_02``. Release 1.0 (``a7a66ad``) added the top's input hold against the flat reference. Main adds the partition's group clock spread budget with its repair after routing, the top's route repair for any gain, and the test clock controller's mend with the top laid out again for it, and its runs ``pipe_signoff_08`` and ``top_signoff_06`` give the figures below.
Slack is sign-off's, the worst of the three modes, and every path through a memory is an estimate, because the memories have typical timing views only.

===========================================  ==================================  ==================================
figure                                       partition                           top
===========================================  ==================================  ==================================
outline                                      92.448 by 149.04 um                 428.112 by 326.16 um
logic cells                                  42,494                              62,918
cell area of the logic cells                 6,590 um2                           7,502 um2
utilization, taps and macros included        63.2%                               84.6%, partitions as macros
worst setup slack, sign-off                  +1.5 ps (func and capture, SS)      +16.1 ps (func and capture, SS)
worst hold slack, sign-off                   +0.16 ps (shift, TT)                +3.8 ps (shift, FF)
hold buffers, share of cell area             2,769, 3.3%                         3,832, 4.1%
SLVT share of logic cells                    13.4%                               11.0%
===========================================  ==================================  ==================================

In the flow's own extraction the top's worst setup slack is +3.8 ps, on a path from the ``test_mode`` port to a stagger gate, and the final stage's repair leaves hold at +7.5 ps.
The cell counts, areas and shares are those of the own layout targets check on the same databases.

The final picture of the top in the README shows the partitions, the crossbar (green), the through bus (yellow), the test clock controller (cyan) and the pool sum (magenta), with wires and straps hidden.

The first IR estimates were made on the placement of run ``place_02``.
There the router's own grid analysis gave 0.33% (VDD) and 0.35% (VSS) in the partition and 1.41% and 1.66% at the top's partition pins, at 1.25 times peak.
The top's estimate treats each partition's supply pins as lumped nodes. The final layouts are checked in `Power and IR drop`_.
