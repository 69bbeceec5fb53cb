Creedite-ADM interface
======================

Creedite-ADM decides for every cell of the eight-pipeline switch whether it may take buffer space.
A cell is accepted only when the ingress view of its own pipeline and the egress view of its destination pipeline both accept it.
This document gives what is seen at the ports of the top (``adm_top``) and of the partition (``adm_pipe``), fully enough to verify from.
The plan gives the pipelines, sizes and floorplan behind it.

All ports are synchronous to the rising edge of ``clk``.
Counts and sizes are in buffer units.
A field written ``[a:b]`` is a bit range of the word named in its section, with bit 0 the least significant.

Top-level ports
---------------

Pipeline ``p`` (0 to 7) uses slice ``p`` of every per-pipeline bus.

=================  =====  =====  ==============================================================
port               dir    width  use
=================  =====  =====  ==============================================================
``clk``            in     1      core clock, 800 MHz
``rst_n``          in     1      reset, active low, synchronous to ``clk``
``test_mode``      in     1      0 in functional operation
``scan_en``        in     1      scan shift enable, read only while ``test_mode`` is 1
``scan_in``        in     136    chain inputs, bit ``16*p+c`` partition ``p`` chain ``c``, bit ``128+k`` top chain ``k``
``scan_out``       out    136    chain outputs, same map
``desc_valid``     in     8      descriptor link, bit ``p``
``desc_data``      in     512    descriptor of pipeline ``p`` in ``[64*p +: 64]``
``desc_ready``     out    8      descriptor link, bit ``p``
``verdict_valid``  out    8      verdict link, bit ``p``
``verdict_data``   out    128    verdict of pipeline ``p`` in ``[16*p +: 16]``
``verdict_ready``  in     8      verdict link, bit ``p``
``release_valid``  in     8      release link, bit ``p``
``release_data``   in     384    release of pipeline ``p`` in ``[48*p +: 48]``
``release_ready``  out    8      release link, bit ``p``
``thru_in``        in     512    through bus from the parser on the west
``thru_out``       out    512    through bus to the packet buffer on the east
=================  =====  =====  ==============================================================

The through bus is ``thru_out`` equal to ``thru_in`` two cycles earlier, in every cycle of functional operation.
Its registers have no reset and no enable, so it keeps passing data while ``rst_n`` is low.

Partition ports
---------------

Every partition input other than the clocks, ``test_mode``, ``scan_en`` and the chain ends is taken into a register at the pin, and every such output leaves from one.
The group column gives the stagger group whose clock (``clk_g0`` to ``clk_g3``) runs that pin register.
In functional operation all four group clocks are ``clk``.

==========================  =====  =====  =====  =========================================================
port                        dir    width  group  use
==========================  =====  =====  =====  =========================================================
``clk_g0`` to ``clk_g3``    in     1      k      group ``k`` clock from the test clock controller, one port each
``rst_n``                   in     1      3      reset, already two registers behind the top's pin
``pipe_id``                 in     3      2      static strap, this pipeline's number
``test_mode``               in     1
``scan_en``                 in     1             scan enable from the test clock controller
``scan_in``                 in     16     c/4    chain ``c`` on bit ``c``, chains ``4k`` to ``4k+3`` in group ``k``
``scan_out``                out    16     c/4    same map
``desc_valid``              in     1      0      descriptor link
``desc_data``               in     64     0
``desc_ready``              out    1      0
``verdict_valid``           out    1      2      verdict link
``verdict_data``            out    16     2
``verdict_ready``           in     1      2
``release_valid``           in     1      3      release link
``release_data``            in     48     3
``release_ready``           out    1      3
``req_out_valid``           out    1      3      request plane, this pipeline as source
``req_out_dst``             out    3      3      destination pipeline
``req_out_data``            out    24     3      request message
``req_out_credit``          in     1      3      one slot of this source's request buffer freed
``req_in_valid``            in     1      1      request plane, this pipeline as destination
``req_in_src``              in     3      1      source pipeline
``req_in_data``             in     24     1      request message
``req_in_credit``           out    1      1      one slot of the request input queue freed
``ans_out_valid``           out    1      3      answer to the source of a request
``ans_out_dst``             out    3      3      source pipeline of the request answered
``ans_out_data``            out    7      3      answer message
``ans_in_valid``            in     8      3      lane ``d`` carries an answer from destination ``d``
``ans_in_data``             in     56     3      lane ``d`` in ``[7*d +: 7]``
``crd_out_valid``           out    1      3      ingress credit to the source of a released cell
``crd_out_dst``             out    3      3      source pipeline of the released cell
``crd_out_data``            out    19     3      credit message
``crd_out_credit``          in     1      3      one slot of this pipeline's credit buffer freed
``crd_in_valid``            in     1      3      ingress credit for this pipeline
``crd_in_data``             in     19     3      credit message
``crd_in_credit``           out    1      3      one slot of the credit input queue freed
``occ_out``                 out    40     3      ``{egress shared total[19:0], ingress shared total[19:0]}``
``occ_in``                  in     46     3      ``{egress sum[22:0], ingress sum[22:0]}`` over the eight pipelines
==========================  =====  =====  =====  =========================================================

The top ties ``pipe_id`` of ``u_pipe<p>`` to ``p`` and wires slice ``p`` of each top-level link to it.

Links
-----

The descriptor, verdict and release links are valid/ready links.
A transfer takes place at every rising edge of ``clk`` at which valid and ready are both high.

* Ready never depends on valid or data in the same cycle, because it leaves from a register.
* The design never needs a sender to hold valid or data stable until a transfer, and it reads data only in the transfer cycle.
* ``verdict_valid`` stays high, with ``verdict_data`` unchanged, from the cycle it rises until the transfer.
* Ready can be high while valid is low.

The crossbar planes use credits instead of ready.
A sender may send one message in a cycle only while it holds a credit for the queue at the other end, and each credit return (a one-cycle pulse) gives back one slot.
Every queue on these planes is 6 deep, and every credit counter is 6 after reset.

Descriptor
----------

Bit 63 tells a cell from a configuration descriptor.
Bits ``[8:0]`` are the tag, which comes back unchanged in the verdict.

Cell descriptor (bit 63 is 0):

=========  ============  =================================================
bits       field         meaning
=========  ============  =================================================
[63]       kind          0
[62:60]    dst_pipe      destination pipeline, this pipeline included
[59:56]    dst_port      egress port
[55:52]    queue         egress queue
[51:48]    src_port      ingress port
[47:45]    pg            ingress priority group
[44:35]    size          charge, 0 to 1023
[34:9]                   ignored
[8:0]      tag
=========  ============  =================================================

Configuration descriptor (bit 63 is 1):

=========  ============  =================================================
bits       field         meaning
=========  ============  =================================================
[63]       kind          1
[62:60]    target        see the table below
[59:52]    index         egress entry ``{port, queue}``, or ingress entry ``{port, pg}`` in ``[58:52]`` with bit 59 ignored
[51:42]                  ignored
[41:10]    data          32 bits
[9]                      ignored
[8:0]      tag
=========  ============  =================================================

======  ================================================================================
target  action
======  ================================================================================
0       ``data`` goes into the staging register as the low half of an ingress threshold word
1       ingress threshold word ``index`` becomes ``{data, staging register}``
2       egress threshold word ``index`` becomes ``data``
3       ingress pool size becomes ``data[19:0]``
4       egress pool size becomes ``data[19:0]``
5 to 7  no operation
======  ================================================================================

The staging register is zero after reset and keeps its value after a target-1 write, so one low half can serve several words.
Every target, the no operations included, gets a verdict.

Verdict
-------

Every descriptor gets exactly one verdict, and verdicts leave in descriptor order.

=========  ============  ============================================================================
bits       field         meaning
=========  ============  ============================================================================
[15]       accept        1 for an accepted cell, else 0
[14:13]    in_class      ingress class charged: 0 min, 1 shared, 2 headroom, 3 none
[12]       eg_class      egress class charged: 0 min, 1 shared, 0 when the cell is not accepted
[11:10]    reason        0 accepted, 1 ingress drop, 2 egress reject, 3 configuration done
[9]        error         this pipeline's sticky error flag
[8:0]      tag           tag of the descriptor
=========  ============  ============================================================================

The fields take these values for each outcome.

=====================  ======  ========  ========  ======
outcome                accept  in_class  eg_class  reason
=====================  ======  ========  ========  ======
accepted               1       0 to 2    0 or 1    0
dropped at ingress     0       3         0         1
rejected at egress     0       0 to 2    0         2
configuration          0       3         0         3
=====================  ======  ========  ========  ======

For an egress reject, ``in_class`` names the class that was charged and then rolled back.

Release
-------

A release enters the pipeline where the cell leaves, which is the cell's ``dst_pipe``.

=========  ============  ===========================================================
bits       field         meaning
=========  ============  ===========================================================
[47:45]    src_pipe      pipeline that admitted the cell
[44:41]    src_port      ingress port
[40:38]    pg            ingress priority group
[37:36]    in_class      ingress class to credit: 0 min, 1 shared, 2 headroom, 3 none
[35]       eg_class      egress class to credit: 0 min, 1 shared
[34:31]    dst_port      egress port
[30:27]    queue         egress queue
[26:17]    size          credit, 0 to 1023
[16:0]                   ignored
=========  ============  ===========================================================

A release credits exactly the classes it names.
The egress counter ``eg_class`` of entry ``{dst_port, queue}`` is credited in the pipeline that takes the release.
The ingress counter ``in_class`` of entry ``{src_port, pg}`` is credited in pipeline ``src_pipe``, through the credit plane.
With ``in_class`` 3 the credit message is still sent on the credit plane, and the source pipeline ignores it.
The design does not check a release against earlier verdicts. A release that credits more than was charged sets the error flag (see `Counters`_).

Threshold words and pool sizes
------------------------------

Ingress threshold word, one per entry ``{port[3:0], pg[2:0]}`` (128 words of 64 bits):

=========  ===============  ==========================================================
bits       field            meaning
=========  ===============  ==========================================================
[12:0]     min_limit        limit of the min counter
[32:13]    shared_cap       static cap on the shared counter
[45:33]    headroom_limit   limit of the headroom counter
[46]       lossless         1 lets the entry use headroom
[50:47]    alpha            code ``a``, alpha is 2^(a-7)
[63:51]                     written as given, not used
=========  ===============  ==========================================================

Egress threshold word, one per entry ``{port[3:0], queue[3:0]}`` (256 words of 32 bits):

=========  ===============  ==========================================================
bits       field            meaning
=========  ===============  ==========================================================
[19:0]     min_limit        limit of the min counter
[23:20]    alpha            code ``a``, alpha is 2^(a-7)
[31:24]                     written as given, not used
=========  ===============  ==========================================================

Each pipeline has an ingress and an egress pool size, 20 bits each.
Thresholds, pool sizes and counters are zero after reset, so every cell of size above zero is dropped until its entry is configured.

Counter words
-------------

The counters are not readable at the ports. Their words are given because the final counters are compared with the reference model.

========  ===========  ====  ======================  ===================
view      counter      bits  position in the word    largest value
========  ===========  ====  ======================  ===================
ingress   min          13    [12:0]                  8191
ingress   shared       20    [32:13]                 1,048,575
ingress   headroom     13    [45:33]                 8191
egress    min          20    [19:0]                  1,048,575
egress    shared       20    [39:20]                 1,048,575
========  ===========  ====  ======================  ===================

The egress word is 64 bits and its bits ``[63:40]`` are written zero.

Admission rules
---------------

The dynamic limit of a view is computed from its own pool size ``P`` and the shared sum ``S`` of that view over the eight pipelines (see `Pool totals`_), with the alpha code ``a`` of the entry:

.. code-block:: text

   D = max(0, P - S)                  clamped at zero, S is 23 bits
   dyn_limit = min(2^20 - 1, (D << a) >> 7)

The ingress view classifies a cell of size ``s`` against the counters ``min``, ``shared`` and ``headroom`` of entry ``{src_port, pg}``, taking the first rule that holds:

#. min, if ``min + s <= min_limit``
#. shared, if ``shared + s <= min(dyn_limit, shared_cap)``
#. headroom, if ``lossless`` is 1 and ``headroom + s <= headroom_limit``
#. otherwise the cell is dropped

The egress view classifies a reservation of size ``s`` against entry ``{dst_port, queue}`` of pipeline ``dst_pipe``:

#. min, if ``min + s <= min_limit``
#. shared, if ``shared + s <= dyn_limit``
#. otherwise the reservation is rejected

A class that is chosen is charged at once, which adds ``s`` to that counter.
The sums are compared at full width, so none of them wraps.
Because a counter is only charged when the sum stays within a limit of its own width, a charge never saturates.

A cell that passes the ingress view is charged there and sends a reservation to the egress view of ``dst_pipe``, its own pipeline included.
A reservation that is rejected causes a rollback (see `Rollbacks`_).
An accepted cell stays charged in both views until its release.

Counters
--------

Each view applies lookups (cell lookups, reservations and threshold writes) and credits (rollbacks and releases) to its counters in this order:

* A lookup sees every charge of earlier lookups and every credit that reached the view in an earlier cycle.
* A credit that reaches the view in the same cycle as a lookup of the same entry is applied after that lookup.
* Two credits that reach the ingress view in one cycle (a rollback and a remote release) are both applied. Their order does not change the result.
* A credit subtracts its size from the counter of its class. A credit that would take the counter below zero leaves it at zero and sets the pipeline's error flag.
* When a lookup takes up queued credits of its entry, the credits are applied first, saturating at zero, and the charge is added after them. A cell that meets an excess credit therefore leaves its counter at its own size, not at zero.
* A credit of size 0, or of class 3 (none), does nothing.

The error flag of a pipeline covers both of its views. It is cleared only by reset, and every verdict carries it.
The cycle in which it is set is free, because a credit can wait in its queue while lookups use the bank.
It is set in time for the verdict of any descriptor transferred 64 cycles or more after the release that carried the erroneous credit, when no other descriptor or release was transferred in any pipeline in between. A no-operation configuration descriptor reads it then.

Because credits to one counter add, applying a set of credits together or one at a time gives the same counter and the same error flag, provided no lookup of that entry falls between them.

Rollbacks
---------

When a reservation is rejected, the ingress charge of its cell is taken back.
The rollback credits the class named in the verdict's ``in_class`` of entry ``{src_port, pg}`` in the source pipeline by the cell's size.
It reaches the ingress view from a register in the cycle after the cell's tracker entry retires, which is the cycle in which its verdict first shows on ``verdict_valid`` unless the verdict port is held.
The register holds the rollback while the ingress view is not ready, and the next rejected cell does not retire until it has gone, so each pipeline makes at most one rollback a cycle.
Whether a later cell sees the rollback follows from the cycle of its own lookup (see `Latencies and order at the ports`_).

Configuration
-------------

A configuration descriptor takes a place in descriptor order like a cell.

* An ingress threshold write (target 1) and a staging write (target 0) are seen by every cell after them in descriptor order and by none before.
* An ingress pool size write (target 3) is seen by every cell after it in descriptor order and by none before.
* An egress pool size write (target 4) is seen by the reservations of every cell after it in descriptor order. Reservations of earlier cells, and those from other pipelines, may see either value.
* An egress threshold write (target 2) is sent through the request plane to this pipeline's own egress view and retires when its answer returns. Reservations from this pipeline to its own egress view that come before it in descriptor order see the old word, and those after it see the new one. The order against reservations from other pipelines is set by the arbiter and is free.
* Only one egress threshold write is in flight per pipeline. The descriptor intake holds a second one, and every descriptor behind it, until the own egress view has taken the first. The second write waits in that holding queue, so ``desc_ready`` falls after at most one more descriptor.

Verdict order and the tracker
-----------------------------

Every descriptor takes a tracker entry at its transfer.
Entries retire in descriptor order, at most one per cycle, and each retirement leads to exactly one verdict transfer, which comes later while ``verdict_ready`` is low.
A cell is complete at its answer, or at its ingress result when dropped there. An ingress threshold write is complete at its ingress result, an egress threshold write at its answer, and every other configuration at once. All of them still retire in order.
``TRACKER_DEPTH`` is a parameter of ``adm_pipe``, 16 to 32.
Because the pin register shows a transfer only a cycle later, the tracker reserves an entry for every cycle in which ``desc_ready`` is high.
``desc_ready`` is high in cycle ``n + 1`` when two counts are both met.
First, the descriptors transferred up to cycle ``n - 1``, plus one if ``desc_ready`` is high in cycle ``n``, less the entries retired up to cycle ``n``, are fewer than ``TRACKER_DEPTH``.
Second, on the same count the descriptors that wait in the intake's two-entry holding queue are fewer than two. Descriptors wait there while the ingress view is not ready.
With one entry free, ``desc_ready`` is therefore low for a cycle after a ready cycle without a transfer.
While ``verdict_ready`` is low, one more entry can retire into a holding register behind the verdict register, then nothing retires, the tracker fills, and ``desc_ready`` falls.
Up to ``TRACKER_DEPTH`` + 2 descriptors can therefore lie between their transfer and their verdict's transfer.

Throughput
----------

Every pipeline sustains one descriptor, one release and one rollback a cycle when the traffic is admissible for the crossbar and spread over the counter banks:

* In every cycle the reservations of the eight pipelines go to eight different destination pipelines, and the ingress credits of the eight releases go to eight different source pipelines, as in a permutation that may change from cycle to cycle.
* ``verdict_ready`` is high.
* The ingress entries of the cells fall evenly in the four banks of the ingress view, and their egress entries in those of the egress view. The bank of an entry is ``port[1:0] XOR pg[1:0]`` on ingress and ``port[1:0] XOR queue[1:0]`` on egress.

A lookup owns its bank's read port, and a credit to another entry of that bank drains only in a cycle without a lookup to the bank (see `Where requests meet`_).
With all the entries of a pipeline in one bank the credits wait behind the lookups, a credit queue fills, and the view stops taking lookups until it drains.
With the entries in two banks both read ports are about full.
The rate that such traffic gets is missed and is stated as the least of 64 random draws of the following traffic (testbench run ``banks`` at seeds 1 to 64).
It is not a bound, since the low draws stand alone.

* In every cycle ``c`` every pipeline ``p`` offers a cell of size 1 with a random ingress port of 16 and one of the pipeline's groups for that port at random. Its destination is (``p`` + ``c``) mod 8, and its egress entry lies in bank ``c`` mod 4.
* In every cycle ``c`` release link ``d`` offers a release of an earlier accepted cell of source (``d`` + ``c``) mod 8. A release that is not taken is offered again in that source's next turn.
* ``verdict_ready`` is high, thresholds and pools are open, and every cell is accepted. The release pools are filled first, and the rate is measured over 3,000 cycles.

=====================================================  ============================  ==============================
groups of port ``port``                                ingress banks                 least rate per pipeline
=====================================================  ============================  ==============================
(``port`` + 1) mod 8 or (``port`` + 5) mod 8           1 and 3                       958 milli (55 of 64 draws at 999)
``port`` mod 4 or ``port`` mod 4 + 4                   0                             562 milli, set by the releases
=====================================================  ============================  ==============================

In the two-bank draws below 998 milli ``desc_ready`` fell with the tracker full, while the ingress view stopped in at most one cycle per pipeline.
The reservation loop then ran about one cycle longer than in the other draws, and the tracker's 21 entries left none spare for it.

Two patterns in which three sources meet one destination are also carried at full rate, for reservations and for the ingress credits of releases alike:

* Steady. In cycle ``j`` of every three, pipelines 0, 1 and 2 send to 3 when ``j`` = 0, and otherwise pipeline ``p`` sends to 4 + (``p`` + ``j`` - 1) mod 3. Pipeline 3 sends to 7, pipeline 7 sends to 4 + ``j``, and pipelines 4, 5 and 6 send to 0, 1 and 2.
* Burst. Pipeline ``p`` sends to (``p`` + 1 + ``k``) mod 8, with ``k`` stepped every six cycles. In the first cycle of a step, pipelines 0, 1 and 2 all send to 3, and pipeline 3 then gets nothing for two cycles. The pipeline whose turn at 3 was taken sends, one a cycle, to the destinations of pipelines 0, 1 and 2 in that step other than 3.

Other bursts in which several sources meet one destination may be carried below full rate even when every destination receives at most one message a cycle over the burst, because the crossbar's matching of two rounds is not a maximum matching.
Traffic that offers one destination more than one message a cycle over time can't be carried at full rate by any crossbar, and the rate then follows the destination.

Pool totals
-----------

Each partition keeps the shared total of each of its views, the sum of the view's shared counters, and sends both on ``occ_out``.
A total is at most 2^20 - 1 and holds there if the sum is larger.
The charge of a lookup that the view takes in cycle ``a`` shows on ``occ_out`` from cycle ``a + 6``. A credit shows 6 cycles after the cycle in which it is drained into its counter or taken into a lookup.

The top sums the eight totals of each view and returns both sums on every partition's ``occ_in``:

.. code-block:: text

   occ_in[22:0]  at cycle t  =  sum over p of occ_out_p[19:0]  at cycle t - 3
   occ_in[45:23] at cycle t  =  sum over p of occ_out_p[39:20] at cycle t - 3

The sum therefore reaches the partition's pin register 4 cycles after the totals it was made from.
A lookup uses the sum that was on ``occ_in`` in the cycle before the view took it.
A charge is first seen by lookups that the views take 10 cycles later, in every pipeline.
In those 10 cycles each pipeline can charge 10 lookups shared on a stale sum, so the shared use of a view can pass its pool size by at most 8 x 10 x 1023 = 81,840 units.
The pool size must be set at least that far below the buffer that the view guards.

Latencies and order at the ports
--------------------------------

The counter rules above order lookups and credits by the cycle in which they reach their view.
The ports show those cycles only within bounds.
The table gives the latency of each step without contention, which is also its least latency.
A step with an entry under "held by" takes longer while that resource holds it.

=====================================  ========================================  =======  ===========================================
from                                   to                                        cycles   held by
=====================================  ========================================  =======  ===========================================
descriptor transfer                    its ingress lookup                        1        earlier descriptors, ingress view not ready
ingress lookup                         ``req_out_valid``                         4        request credits
``req_out_valid``                      ``req_in_valid`` at the destination       3        destination arbiter, input queue credits
``req_in_valid``                       egress lookup                             1        earlier requests, egress view not ready
egress lookup                          ``ans_out_valid``                         4
``ans_out_valid``                      ``ans_in_valid`` at the source            2
``ans_in_valid``                       retirement                                2        earlier entries, ``verdict_ready``
retirement                             ``verdict_valid``                         1        ``verdict_ready``
retirement                             rollback reaches the ingress view         1        ingress view not ready
release transfer                       egress credit reaches the egress view     2        earlier releases, view not ready, credit plane credits
release transfer                       ``crd_out_valid``                         2        as above
``crd_out_valid``                      ``crd_in_valid`` at the source pipeline   3        destination arbiter, input queue credits
``crd_in_valid``                       ingress credit reaches the ingress view   2        earlier credits, ingress view not ready
=====================================  ========================================  =======  ===========================================

From these, with ``t`` the cycle of a descriptor's transfer and ``v`` the cycle in which its verdict first shows on ``verdict_valid``:

==============================================  ================================================
event                                           cycle in which it reaches its view
==============================================  ================================================
ingress lookup, cell sent on                    from ``t + 1`` to ``v - 17``
ingress lookup, cell dropped                    from ``t + 1`` to ``v - 5``
egress lookup of the reservation                from ``t + 9`` to ``v - 9``
egress threshold write at the own egress view   from ``t + 7`` to ``v - 9``
rollback of a rejected cell                     from ``u + 2`` to ``v + 2``
egress credit of a release                      from ``r + 2``, with ``r`` the release transfer
ingress credit of a release                     from ``r + 7`` in pipeline ``src_pipe``
==============================================  ================================================

For the rollback, ``u`` is the cycle in which the verdict two places earlier in order was transferred.
While ``verdict_ready`` stays high and the ingress view is ready, the rollback reaches the view in exactly cycle ``v``.

Without contention a cell's verdict shows 18 cycles after its transfer, a dropped cell's 6 cycles after, an ingress threshold write's 6 cycles after, an egress threshold write's 16 cycles after, and that of a configuration which completes at once 4 cycles after.
An egress threshold write's request leaves on ``req_out_valid`` 3 cycles after its transfer, where a cell's leaves after 5.
Requests leave in descriptor order, and a cell or an ingress threshold write holds the requests behind it until its ingress result.
An egress threshold write that follows one of them therefore leaves up to 2 cycles later and shows its verdict up to 18 cycles after its transfer, 1 cycle less for each cycle without a transfer in between.
Where the intervals of a lookup and a credit of one entry do not overlap, their order is fixed by the rules in `Counters`_.
Where they overlap the order is free, and a testbench must accept the verdict that either order gives.
Once all traffic has stopped and the credit queues have drained (64 idle cycles), every counter equals the charges that the verdicts report minus the credits given, whatever the order was, provided that no credit exceeded its counter.

Where requests meet
-------------------

The table gives, for every resource that two requests can reach in one cycle, which one wins or that the order is free.

===============================  ========================================================================================
resource                         outcome
===============================  ========================================================================================
one counter entry                Lookups in the order taken, each seeing all earlier ones. A credit reaching the view in the same cycle as a lookup of the entry is applied after it. Two credits in one cycle are both applied, in either order with the same result.
one counter bank                 A lookup owns the bank's read port. Credits wait in the bank's credit queues and are applied in cycles with no lookup to the bank, or taken into a lookup of their own entry. Seen at the ports only as back-pressure.
threshold macro (ingress)        A threshold write uses the slot of its own descriptor, so it never meets a lookup.
threshold macro (egress)         A threshold write takes one reservation slot of the view, so it never meets a reservation.
bank macro, read and write       A read and a write of one address in one cycle return the old word. The view takes the newest value from its own pipeline instead, so this is not seen at the ports.
one crossbar destination         One message a cycle. In a first round each destination with a credit grants one source holding a message for it, round robin from the source after the one it last matched, and each source accepts the first of its grants, round robin from the destination after the one it last accepted, and also the last one in that order. In a second round in the same cycle, destinations left unmatched grant again among the sources that still have room for a second message. Only first-round matches move the round-robin pointers, so every waiting source is served in turn. Messages of one source to one destination keep their order. The order between sources is free.
one source buffer                Six messages in age order. Any of them may leave, the oldest first for each destination, so a message waiting for a busy destination does not hold those to other destinations. Two messages to two different destinations may leave in one cycle, and their arrival order at the two destinations is free. The source's credits still return one a cycle, the second one later.
answer lanes                     No contention, because each source has one lane from each destination and takes up to eight answers a cycle.
credit plane destination         As the request plane.
one tracker entry                Taken by one transfer, written by one answer, freed at retirement. An answer never waits.
the verdict port                 One verdict a cycle, in descriptor order.
a credit queue                   Each bank has one queue per credit source (ingress: rollbacks and remote credits, egress: releases), so a queue takes at most one credit a cycle. While any queue of a view is full, the view takes no lookup and no credit, and every bank drains. Credits to one entry and class in one queue merge into one slot.
one shared total                 A charge and a credit in one cycle both count.
the release unit                 A release is held until the egress view and the credit plane can both take it in one cycle. Releases keep their order.
pool size registers              Written in the slot of their own descriptor, so an ingress lookup never meets the write. An egress lookup in the write cycle uses the old value.
the request input queue          One request a cycle into the egress view, in arrival order. Threshold writes and reservations share it.
===============================  ========================================================================================

Reset
-----

``rst_n`` is the only reset, and the design has one clock domain in functional operation.
It passes four register stages on its way to every register with a reset: two at the top ahead of the partitions and two in each partition, with two matching stages for the top's own registers.
Every such register therefore enters and leaves reset in the same cycle.
The test clock controller delays ``rst_n`` by four stages of its own on the free-running ``clk`` and leaves reset in that cycle too.

A reset clears the descriptor, verdict and release links, the tracker, the credit queues, the crossbar buffers and queues, the credit counters (back to 6), the pool totals and sums, the pool sizes, the staging register and the error flags.
The threshold and counter memories are cleared by the sweep that follows.
The through bus is not reset.

With ``F`` the first cycle in which ``rst_n`` is low at the top pin, the logic is in reset from cycle ``F + 4``.
``desc_ready`` and ``release_ready`` are low from cycle ``F + 4``, so no transfer is taken while the logic behind the port is in reset.
A release taken in cycles ``F`` to ``F + 3`` is lost.
Verdicts still show up to cycle ``F + 4``, including that of a configuration that completes at once and was taken in cycle ``F``.
Every descriptor whose verdict has not been transferred by the end of cycle ``F + 4`` is lost without a verdict.
``verdict_valid`` is low from cycle ``F + 5`` until the first verdict after reset.

The minimum reset length is 8 cycles of ``clk`` with ``rst_n`` low at the pin.
It is set by test mode, where the first two reset stages at the top run on a stagger clock that the controller may have stopped.

* In functional operation every stagger gate passes ``clk``, and a reset of one cycle reaches every register.
* In test mode the controller takes the reset in cycle ``F + 4`` and enables every group from cycle ``F + 5``, whatever its state was. The first reset stage must then still see ``rst_n`` low at the edge that ends cycle ``F + 5``, which needs 6 cycles.
* The remaining stages pass the reset on while every group runs, because the controller keeps every group enabled until it leaves reset itself, in the same cycle as the rest of the logic.
* 8 cycles leave a margin of 2 over the 6.

After reset each partition writes zero to every counter word and threshold word (the sweep).
The sweep takes 256 cycles, set by the egress threshold memory, and every view holds its ready low until it ends.
With ``R`` the first cycle in which ``rst_n`` is high at the top pin:

=====================  ==========================================================================
port                   first transfer
=====================  ==========================================================================
``desc_ready``         high from cycle ``R + 261``
``release_ready``      high from cycle ``R + 261``
``verdict_valid``      with the first verdict, no earlier than cycle ``R + 265``
crossbar planes        no message before the first descriptor or release is taken
=====================  ==========================================================================

A sender may hold valid high from the first cycle after reset, and the transfer then takes place in cycle ``R + 261``.
Every reset, however long, is followed by the whole sweep.

Test modes at the ports
-----------------------

=========  ===========  =========  ===========================================================
mode       test_mode    scan_en    what the ports do
=========  ===========  =========  ===========================================================
func       0            any        as above, ``scan_en`` is not read
shift      1            1          every chain shifts one bit per 4 cycles of ``clk``, group ``k`` in phase ``k``
capture    1            0          every group takes two pulses of ``clk``, then stops
=========  ===========  =========  ===========================================================

``clk`` runs at its functional period in every mode, and the test clock controller makes the group clocks from it.
The controller samples ``scan_en`` in every cycle of test mode, and holds the sample at 0 while ``test_mode`` is 0.
The scan enable of every scan flop and every functional clock gate is a register of the controller ANDed with ``test_mode``. The register changes only while every group is stopped.
While ``test_mode`` is 0 that scan enable is 0 and every group takes every edge of ``clk``, from power-up on and before the first reset.
With ``c`` the first cycle in which a new value of ``scan_en`` is at the pin:

=================================  ============================================================================
step                               cycles of ``clk``
=================================  ============================================================================
stop window                        no group edge at the ends of cycles ``c + 2`` to ``c + 9``
scan enable of the flops changes   in cycle ``c + 3``
shift (``scan_en`` 1)              group ``k`` takes an edge at the end of cycle ``c + 10 + k + 4n``, for n = 0, 1, ...
capture (``scan_en`` 0)            every group takes an edge at the ends of cycles ``c + 10`` and ``c + 11``, and none after
=================================  ============================================================================

* While shifting, a change of ``scan_en`` is acted on at the end of the current frame, after group 3 has taken its edge, so every group takes the same number of shift edges. The table then holds with ``c`` taken as the cycle before the one that ends with that last edge of group 3.
* Once capture is over, every group stays stopped until ``scan_en`` changes again. A rising ``scan_en`` then starts the next shift after another stop window.
* A change of ``scan_en`` inside a stop window starts the window again from that change.
* When ``test_mode`` rises in cycle ``T``, every group still takes the edge that ends cycle ``T``. Then ``scan_en`` at 1 starts a stop window and shift, with ``c`` = ``T`` whatever ``scan_en`` was in functional operation, and ``scan_en`` at 0 leaves every group stopped.
* When ``test_mode`` falls in cycle ``T``, every group takes ``clk`` from the edge that ends cycle ``T``, and ``thru_out`` follows ``thru_in`` again from cycle ``T + 2``.
* ``scan_in`` of a chain is sampled at the edges of its group, and ``scan_out`` changes just after them. Its budget is 40% of the 5 ns shift period, counted from that group's edge.
* Chain ``c`` of partition ``p`` is in stagger group ``c/4`` of that partition. Top chain ``k`` is in top group ``k/2``. No chain leaves its group or its level.
* The scan flop has an inverting output, so a chain can invert its data. The chain definitions give each chain's length and inversion.
* The memories are disabled while ``test_mode`` and the flops' scan enable are both 1.
* In test mode the link ports carry no transfers, and their values come from the scan state.
* ``test_mode`` must be 0 in functional operation, and a return to functional operation must be followed by a reset.
