Creedite-ADM integration notes
==============================

Creedite-ADM (``adm_top``) goes to chip integration as one hard block of 428.112 by 326.16 um, with eight copies of the hardened partition ``adm_pipe`` (92.448 by 149.04 um) inside it.
These notes describe the layouts of main, signed off in runs ``pipe_signoff_08`` (``make signoff`` on commit ``034f7ad``) and ``top_signoff_06`` (commit ``1114bb1``, ``runs/make_signoff_03.rst``).
Release 1.0 (commit ``a7a66ad``, release runs ``pipe_release_02`` and ``top_release_01``) is the earlier layout, in which the partition carried no budget for the spread of its group clocks.
The figures in these notes come from the runs named beside them (see ``runs/index.rst``), on the RTL of commit ``fc1c49a``, whose test clock controller differs from that of release 1.0 (RTL ``5962199``).
The partition's layout is the routed layout of release 1.0 taken once more through the final stage, where a repair for the group clock spread budget adds 58 cells (see *Creedite-ADM plan*, Port budgets). The top was placed and routed again for the controller's mend.
The block is not signed off, and what is still open is listed at the end.
Formats and rules at the ports are in *Creedite-ADM interface*, and sizes and budgets are derived in *Creedite-ADM plan*.

Outline and pins
----------------

The partitions sit in two rows of four around a spine of 11.88 um, with channels and west and east columns of 11.664 um and bands of 8.1 um at the north and south edges.
The north row (``u_pipe0`` to ``u_pipe3``, from the west) is placed R0 at y = 169.02 um, and the south row (``u_pipe4`` to ``u_pipe7``) is placed MX at y = 8.1 um, so that every partition's pin edge faces the spine.
Partitions ``p`` and ``p + 4`` (``p`` from 0 to 3) share column ``p``, whose west edge is at x = 11.664 + 104.112 ``p`` um.

The block uses M1 to M7 for signals and M8 and M9 for power. Nothing may be routed over it.
The chip reaches the block's pins on M7 at the north and south edges and on M6 at the west and east edges.
Each pipeline's links sit over the column of its partitions, both rows side by side.
The spans below are pin centres along each edge, from the top's DEF of run ``top_signoff_06`` (``build/signoff/adm_top/layout/final.def``).

=====  =====  ===================  ==========================================================================================
edge   layer  span (um)            ports, in order from the west or from the south
=====  =====  ===================  ==========================================================================================
north  M7     13.9 to 101.9        descriptor and verdict links of pipeline 0, the same of pipeline 4, ``scan_in`` and ``scan_out`` [15:0]
north  M7     118.0 to 206.0       as above for pipelines 1 and 5 and chains [31:16]
north  M7     210.6 to 217.6       ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` [131:128]
north  M7     222.1 to 310.1       as above for pipelines 2 and 6 and chains [47:32]
north  M7     326.2 to 414.2       as above for pipelines 3 and 7 and chains [63:48]
south  M7     14.0 to 101.8        release link of pipeline 0, the same of pipeline 4, ``scan_in`` and ``scan_out`` [79:64]
south  M7     118.1 to 205.9       as above for pipelines 1 and 5 and chains [95:80]
south  M7     210.7 to 217.4       ``scan_in`` and ``scan_out`` [135:132]
south  M7     222.2 to 310.0       as above for pipelines 2 and 6 and chains [111:96]
south  M7     326.4 to 414.1       as above for pipelines 3 and 7 and chains [127:112]
west   M6     2.3 to 154.8         ``thru_in[255:0]``
west   M6     161.1, 165.1         ``clk``, ``rst_n``
west   M6     171.3 to 323.9       ``thru_in[511:256]``
east   M6     2.3 to 154.8         ``thru_out[255:0]``
east   M6     171.3 to 323.9       ``thru_out[511:256]``
=====  =====  ===================  ==========================================================================================

Within a north column the descriptor link of a pipeline takes 66 pins and its verdict link 18, 0.448 um apart with an occasional step of 0.384 um.
The block has 2,372 signal pins, and its LEF gives VDD and VSS as its M9 straps.

The partition's 440 signal pins all lie on its spine edge (y = 0 in its own frame) on M5, 24 by 84 nm on the 48 nm track grid, from the partition's LEF that the top of ``top_signoff_06`` was routed with (``build/pnr/adm_pipe/views/adm_pipe.lef``).
Its VDD and VSS pins are its M5 straps, 0.216 um wide every 2.16 um over the full height, and the top joins them from its M8 straps.

===============  ===============================================================================================
x (um)           ports, from the partition's west edge, the same in both rows
===============  ===============================================================================================
2.1 to 12.2      ``release_valid``, ``release_data``, ``release_ready``
12.3 to 18.2     ``req_in_valid``, ``req_in_src``, ``req_in_data``, ``req_in_credit``
18.3 to 20.4     ``ans_out_valid``, ``ans_out_dst``, ``ans_out_data``
20.6 to 25.1     ``crd_out_valid``, ``crd_out_dst``, ``crd_out_data``, ``crd_out_credit``
25.2 to 42.3     ``occ_out``, ``occ_in``
42.5 to 43.2     ``clk_g1``, ``clk_g3``, ``rst_n``, ``pipe_id``
44.0 to 50.6     ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
50.7 to 50.9     ``clk_g2``, ``clk_g0``
51.0 to 60.5     ``crd_in_valid``, ``crd_in_data``, ``crd_in_credit``, ``req_out_valid``, ``req_out_dst``, ``req_out_data``, ``req_out_credit``
61.3 to 73.4     ``ans_in_valid``, ``ans_in_data``
73.5 to 77.2     ``verdict_valid``, ``verdict_data``, ``verdict_ready``
77.3 to 90.4     ``desc_valid``, ``desc_data``, ``desc_ready``
===============  ===============================================================================================

Port budgets
------------

Every link is registered inside the block, at the partition pin for the three links and in the west and east columns for the through bus.
The top's constraints give the outside these shares of the 1.25 ns core period:

=====================================================  =====================  ====================  ===============
ports                                                  kind                   delay at the pin      modes
=====================================================  =====================  ====================  ===============
``desc_valid``, ``desc_data``                          input                  500 ps                func, capture
``desc_ready``                                         output                 500 ps                func, capture
``verdict_valid``, ``verdict_data``                    output                 550 ps                func, capture
``verdict_ready``                                      input                  550 ps                func, capture
``release_valid``, ``release_data``                    input                  625 ps                func, capture
``release_ready``                                      output                 625 ps                func, capture
``thru_in``                                            input                  650 ps                func, capture
``thru_out``                                           output                 600 ps                func, capture
``rst_n``, ``scan_en``                                 input                  500 ps                all
``test_mode``                                          input                  250 ps (see below)    all
``scan_in``, ``scan_out`` at ``clk``                   input, output          500 ps                func, capture
``scan_in``, ``scan_out`` at ``shift_phk``             input, output          2.0 ns                shift
=====================================================  =====================  ====================  ===============

These budgets assume the following of the outside.

* An input delay is the time after the clock edge at which the outside's data reaches the pin, and an output delay is the time that the outside needs before the next edge. Every minimum delay is 0, so the outside holds its outputs until the edge.
* The edge is the one at the block's registers, taken at their mean clock arrival at SS. The chip's clock must therefore reach its own registers when ``clk`` reaches the block's, and the block's Liberty model carries that insertion delay from the ``clk`` pin.
* Inputs are driven by a ``BUFx2_ASAP7_75t_R``, and every output drives 5 fF.
* A chain end in shift is timed against the shift clock of its chain's group (see `Test protocol`_), 2.0 ns being 40% of the 5 ns period.
* In shift the functional inputs have no setup check, because every scan flop takes its scan input then. Their hold is still timed, and the scan shift simulation drives them with new random values in every core cycle.

The partition's budgets, derived from these, are in *Creedite-ADM plan*, Port budgets.

Clocks
------

``clk`` is the only clock the chip supplies, at 800 MHz in every mode.
It enters at the west end of the spine and runs ungated to the test clock controller (``u_tcc``), which makes every other clock from it.
The chip must not gate ``clk`` while ``test_mode`` is 1, because the controller counts on it.

===========  ================================  ==================================================
mode         chip sets                         clocks inside
===========  ================================  ==================================================
func         ``test_mode`` 0                   ``clk`` on every register
shift        ``test_mode`` 1, ``scan_en`` 1    ``shift_ph0`` to ``shift_ph3``, 200 MHz, 1.25 ns apart
capture      ``test_mode`` 1, ``scan_en`` 0    two pulses of ``clk`` on every register
===========  ================================  ==================================================

The controller has 36 stagger gates, the kit's clock gate with its test pin tied low, each enabled by a register of its own ORed with the inverse of ``test_mode``.
The 32 gates ahead of the partitions are SLVT cells (``ICGx4_ASAP7_75t_SL`` in the final netlist of ``top_signoff_06``), and the four of the top's own groups are RVT (``ICGx4_ASAP7_75t_R``).
A partition's four gates sit in the spine beside its clock pins and share a clock entry buffer of their own (``u_pipe<p>_clock_entry``).
Gate ``u_tcc.u_gate_pipe<p>_g<k>`` drives ``clk_g<k>`` of ``u_pipe<p>``, and ``u_tcc.u_gate_top_g<k>`` drives group ``k`` of the top's own registers.
In func and capture every gate passes ``clk``, and in shift the gates of group ``k`` pass one pulse in four, in phase ``k``.
The scan flops of the final netlists split over the groups as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 8 8

   * - group
     - partition units
     - top units
     - flops
     - top flops
   * - 0
     - descriptor intake, configuration unit, ingress view with its banks and threshold macro, rollback queue of bank 0
     - request plane arbiter and the buffers of sources 0 to 3, answer lanes
     - 1,968
     - 1,402
   * - 1
     - request input queue, egress view with its banks and threshold macro, egress credit queues of banks 0 and 1
     - credit plane arbiter and the buffers of sources 0 to 3, pool sum
     - 1,951
     - 1,454
   * - 2
     - tracker state and verdict port, rollback register, the other seven ingress credit queues
     - request plane buffers of sources 4 to 7, through bus bits 223 to 0
     - 2,112
     - 1,250
   * - 3
     - tracker entry payload, release unit, crossbar ports but the request input, pool totals, reset pin register, egress credit queues of banks 2 and 3
     - credit plane buffers of sources 4 to 7, through bus bits 511 to 224, the first two reset stages
     - 1,829
     - 1,260

The flop counts are those of the chain definitions traced from the final netlists of ``pipe_signoff_08`` and ``top_signoff_06`` (partition flops per partition).
The partition's pins are run by the groups given in *Creedite-ADM interface*, Partition ports.
The controller's own 53 registers are not scanned.

The partition's Liberty view gives each group clock pin its own insertion delay. In the func model at SS that the hand-off writes from ``pipe_signoff_08`` it is 273 to 278 ps early and 297 to 299 ps late for groups 0, 1 and 3 at the first table point, and 259 and 287 ps for group 2, which is thus about 17 ps (early) and 11 ps (late) below the mean of the others.
The top's clock tree balances every gate's branch against the latest one, counting the arrival at the partition pin plus that insertion, in steps of one buffer (about 20 ps).
The partition is signed off with a budget of 8 ps for the spread between its four group clocks, as source latency of -4 ps early and +4 ps late on every clock in every mode (see *Creedite-ADM plan*, Port budgets).
Its views leave the budget out, because the top times them against the real arrival at each group pin, so the top's layout must keep the spread at the partition's pins within 8 ps.
Each partition's four gates hang on its clock entry buffer, so the four group clocks share their path down to it, and the early and late delays of the gates themselves then set most of the spread.
The gates ahead of the partitions are SLVT for that reason. With RVT gates the spread at the partition pins was 9.8 to 10.4 ps at SS in the flow's extraction, and with SLVT gates it fell to 5.6 to 6.2 ps at SS and 3.2 to 3.5 ps at FF on the top rebuilt with them (``runs/group_spread_01.rst``).

The group spread check takes, for each partition, the latest late arrival of one group against the earliest early arrival of another at the registers, less the pessimism of their shared path, and holds it to 8 ps.
On the outputs of ``top_signoff_06`` it read these figures over the eight partitions:

======  ========================  ==============  ======
corner  mean arrivals apart       worst spread    budget
======  ========================  ==============  ======
SS      2.2 to 2.8 ps             5.7 to 6.3 ps   8 ps
FF      1.2 to 1.5 ps             3.2 to 3.6 ps   8 ps
======  ========================  ==============  ======

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, and it is the only reset.
It must be low for at least 8 cycles of ``clk``.
Every register with a reset enters reset 4 cycles after ``rst_n`` falls at the pin and leaves it 4 cycles after it rises, all in the same cycle.

* ``desc_ready`` and ``release_ready`` are low from the fourth cycle after ``rst_n`` falls. With ``F`` the first cycle of ``rst_n`` low at the pin, a release taken in cycles ``F`` to ``F + 3`` is lost. Verdicts still show up to cycle ``F + 4``, including that of a configuration that completes at once and was taken in cycle ``F``. Every descriptor whose verdict has not been transferred by the end of cycle ``F + 4`` is lost without a verdict.
* After reset the partitions clear their counters and thresholds in 256 cycles. With ``R`` the first cycle of ``rst_n`` high at the pin, ``desc_ready`` and ``release_ready`` rise in cycle ``R + 261``.
* Thresholds and pool sizes are zero after reset, so software must configure them before cells of nonzero size can be accepted.
* The through bus has no reset and keeps passing data during reset.
* Test mode starts and ends with a reset (see `Test protocol`_).

Power
-----

VDD and VSS each come from 16 um bumps on a 50 um pitch over the whole outline, centred on the die, VDD from (15, 15) um and VSS from (40, 40) um, which gives 63 VDD and 48 VSS bumps.
Each pad sits over a pair of 1.5 um M9 straps of its rail, and the pairs repeat every 10 um. M8 alternates 1.5 um VDD and VSS straps every 2.5 um and reaches every partition M5 strap that it crosses through a stack of 24 cuts a level.
The grid is derived in *Creedite-ADM plan*, Top power grid.
The block has no core ring and no pads of its own, and the chip supplies 0.63 V at the bumps.

The currents below are those of the own IR checks on the outputs of ``pipe_signoff_08`` and ``top_signoff_06``.
Peak functional power is that of the ``workload`` run, with each memory at 2.0 mW (1R1W) or 1.2 mW (single port).
Peak shift power has every scan flop and scan input at half a toggle per shift edge and the memories at 0.1 mW.
The memories' figures are the specification's, so every power, current and drop in this section is an estimate.

=====================  ==========  ==========  =============  ==========================
level and mode         power       current     1.25 x peak    1.25 x peak per bump
=====================  ==========  ==========  =============  ==========================
whole block, func      219.0 mW    348 mA      435 mA         6.9 mA VDD, 9.1 mA VSS
whole block, shift     85.7 mW     136 mA      170 mA         2.7 mA VDD, 3.5 mA VSS
one partition, func    25.6 mW     40.7 mA     50.8 mA
one partition, shift   8.6 mW      13.6 mA     17.0 mA
=====================  ==========  ==========  =============  ==========================

The drops of the two levels add, so the 3% of static IR drop per rail is shared between them.
Our own IR check runs at 1.25 times peak power in func and shift against 0.5% in the partition and 2.5% at the top.
Sign-off's check runs at 1.0 times the workload's power, so its limits are the same shares divided by 1.25, 0.4% and 2.0%.
The top's checks count each partition's power at the partition's supply pins, so they measure the top's share alone.

==========  ========================  ================================  ========================================================
level       own check, func           own check, shift                  sign-off
==========  ========================  ================================  ========================================================
partition   0.270% (VSS)              0.068% (VSS)                      0.176% (VDD), 0.254% (VSS) of 0.4% (``pipe_signoff_08``)
top         0.752% (VSS)              0.478% (VSS)                      1.88% (VDD), 1.74% (VSS) of 2.0% (``top_signoff_06``)
sum         1.02% of 3%               0.55% of 3%                       2.05% (VDD), 2.00% (VSS) of 2.4%
==========  ========================  ================================  ========================================================

The own check's figures come from ``checks/run_signoff`` on ``1114bb1``, on the outputs of ``pipe_signoff_08`` and ``top_signoff_06``, with each bump pad feeding only the M9 straps it covers (``runs/ir_compare_01.rst``). The top's VDD figures are 0.474% in func and 0.387% in shift.
On the release layouts the same check read 0.794% (VSS) and 0.585% (VDD) in func and 0.468% and 0.361% in shift at the top, with 219.0 and 84.5 mW for the whole block, and the same partition figures.
The maps ``runs/ir_LEVEL_MODE.png`` (``make ir-maps``) were made from the same outputs.
The top's sign-off figure counts each partition at 47.2 mW, the power of the partition's own sign-off run with the memories at their Liberty power, fed at one line across the partition's centre. Its basis is given in *Creedite-ADM plan*, Power and IR drop.

Hand-off views
--------------

``make handoff`` writes every view of both levels into ``build/handoff/<level>/`` from the final layouts and the last whole sign-off run of each level (``HANDOFF_SIGNOFF_adm_pipe`` and ``HANDOFF_SIGNOFF_adm_top``, by default ``build/signoff/adm_pipe`` and ``build/signoff/adm_top``).
It stops on any missing input, and it clears the level's folder first, so no view survives from another run.
The chain definitions and IR reports come from the own checks that ``make signoff`` runs, in ``build/signoff/own/``.
``make handoff-check`` then reads every LEF, Liberty and GDS that was handed off. It holds their pins to the RTL's ports by name and direction (440 at the partition, 2,372 at the top), each supply pin to its layer and each LEF's size to its GDS outline, and it fails on any view that it can't read.
It does not compare the LEF's pin shapes with the GDS, nor the models' arcs with flat timing.
``make handoff-check-faults`` shows that it fails on a removed pin, a renamed pin, a LEF one site too wide and truncated files.

=====================================  ================================================================================
file                                   content
=====================================  ================================================================================
``<level>.gds``                        final merged layout
``<level>.lef``                        abstract with pins, supply straps and obstructions
``<level>_func_{SS,TT,FF}.lib``        timing models of func
``<level>_shift_{SS,FF}.lib``          timing models of shift
``<level>.v``                          final netlist with scan
``<level>_physical.v``                 the same with taps, fillers, decaps and supply connections
``<level>_{SS,TT,FF}.spef``            parasitics of each corner
``<level>_{func,shift,capture}.sdc``   constraints of each mode
``chains/``                            chain definitions (see `Chain definitions`_)
``ir/``                                own IR check, summary and logs of func and shift
=====================================  ================================================================================

Layout and abstracts
~~~~~~~~~~~~~~~~~~~~

Each level's GDS is the flow's final merged stream, the file that the sign-off layout checks read.
The dates of its library and cell records are set to 1970-01-01, so that the same layout always gives the same file (from ``b86b493`` on; the GDS files of ``make signoff`` on ``cfc21fc`` still carry their dates of writing).
The top's holds the partition's layout as cell ``adm_pipe``, placed eight times.
The memories have no layout in the kit, so their cells carry only the pin shapes of the kit's LEF.
The outline is the die area on the boundary layer (235/0), and supply straps end up to 52 nm outside it, so the stream's bounding box is a little larger than the LEF size.
No seal ring, pad or chip-level fill is included.

Each LEF abstract is made from its level's final database, and the partition's is the file that the top was routed and signed off with.
Every routing layer up to the level's top signal layer is closed as obstruction, except a 1 um band at the edge that is drawn as it is, so that the pins stay reachable.
The top's supply pins keep only their M9 straps.
The abstracts give no antenna figures, no site and no symmetry.

Timing models
~~~~~~~~~~~~~

Each Liberty model is written by the layout tool from the sign-off run's final layout and that corner's parasitics, in a session that loads one corner only, because with several corners loaded the fast model took the slow corner's clock-to-output and hid hold misses.
The constraints are the level's SDC in the named mode without the driving cell, with propagated clocks.
The top's model reads the partition's model of the same mode and corner.
The models hold setup and hold checks against the clock pins, and clock-to-output arcs with early and late values. In shift the scan ports and ``scan_en`` have their arcs.
They leave out the following.

* Power, noise, the capture mode and shift at TT.
* The on-chip variation derates on the clock-to-output arcs. These arcs are cell delays at the integrating level, whose own cell derate is meant to cover them. That the top's timer applies its 0.95 and 1.05 to the partition's model was not checked. The setup and hold checks include the derates.
* The relation between the partition's four group clock pins, which the model treats as independent, and the stagger phases of shift. The integrating level applies its own shift clocks.

In the models that the hand-off writes from ``pipe_signoff_08`` and ``top_signoff_06``, clock to a rising ``desc_ready`` at the first table point is 393/419 ps (SS, early/late) and 214/226 ps (FF) in the partition's model, and 924/967 ps (SS) and 527/549 ps (FF) for ``desc_ready[0]`` in the top's.

Netlists, parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``<level>.v`` is the sign-off run's final netlist, without taps, fillers, decaps or supply pins.
``<level>_physical.v`` is written from the same layout with every cell and the VDD and VSS connections.
The top's netlists instantiate ``adm_pipe`` eight times and do not contain it, so ``adm_pipe.v`` is read with them.

The SPEF files are the sign-off run's parasitics at SS, TT and FF.
The kit has one extraction rule set, so the three files are one extraction and the corners differ only in their cell libraries.
The top's SPEF covers the top's nets up to the partition pins.

Each mode's SDC is the constraint set that the sign-off timer applied at SS, written out by it in full. It stands alone, in ns, with the port delays as numbers.
Each port delay refers to the clock pin of the register whose latency is nearest the mean at SS.
The files keep the driving cell, the 5 fF loads, the 5% OCV derates (10% on the memories) and the case analysis of each mode.
Sign-off picks other reference registers at FF, so the SS file serves every corner.

Test protocol
-------------

The block has full scan. Every flop is a scan flop, the controller's own registers aside, and the functional clock gates take the scan enable on their test pin.
There are 136 chains, 16 per partition (four per group) and 8 at the top (two per group), each with its own pin pair.

==============  =========================================  ==========================
chain           pins                                       stagger group
==============  =========================================  ==========================
partition p, c  ``scan_in[16*p+c]``, ``scan_out[16*p+c]``  ``c/4`` of partition ``p``
top k           ``scan_in[128+k]``, ``scan_out[128+k]``    ``k/2`` of the top
==============  =========================================  ==========================

No chain leaves its group or its level, so no shift path crosses a phase or a level boundary.
The tester drives ``clk`` at 1.25 ns throughout and holds ``test_mode`` at 1 while it tests.
The controller samples ``scan_en`` at every edge of ``clk`` while ``test_mode`` is 1, and it switches the scan enable of the flops only while every group is stopped.
With ``c`` the first cycle in which a new value of ``scan_en`` is at the pin:

==============================  ================================================================================
step                            cycles of ``clk``
==============================  ================================================================================
stop                            no group takes an edge at the ends of cycles ``c + 2`` to ``c + 9``
scan enable of the flops        takes the new value in cycle ``c + 3``
shift (``scan_en`` 1)           group ``k`` takes its edge at the end of cycle ``c + 10 + k + 4n``
capture (``scan_en`` 0)         every group takes an edge at the ends of cycles ``c + 10`` (launch) and ``c + 11`` (capture), then none
==============================  ================================================================================

* One shift frame is 4 core cycles, one edge for each group in the order 0, 1, 2, 3, so each chain moves one bit per frame (5 ns).
* A change of ``scan_en`` while shifting is taken at the end of the current frame, after group 3's edge. The table then holds with ``c`` the cycle before the one that ends with that edge, so every group takes the same number of shift edges.
* ``scan_en`` must keep its new value through cycle ``c + 9``. A change seen earlier starts the stop again, and one in cycle ``c + 9`` leaves capture with its launch edge alone.
* ``scan_in`` of a chain is sampled at its group's edges and ``scan_out`` changes just after them, within the 2.0 ns budgets above.
* The memories are disabled while the flops' scan enable is 1, and the link ports carry no transfers in test mode.

A test session runs as follows.

#. Set ``test_mode`` and ``scan_en`` to 1 and hold ``rst_n`` low for at least 8 cycles, from cycle ``F`` to cycle ``R - 1``. Every group takes ``clk`` from cycle ``F + 5`` to the end of cycle ``R + 4``, so every register is reset. The controller then takes ``scan_en`` at 1 as a change with ``c`` = ``R + 4``, so no group takes an edge at the ends of cycles ``R + 5`` to ``R + 13``, and group 0 takes the first shift edge at the end of cycle ``R + 14``.
#. Shift the first pattern in over ``L`` frames, ``L`` being the longest chain.
#. Change ``scan_en`` to 0 in the cycle before the last frame's group-3 edge, in cycle ``q - 1`` with the edge at the end of cycle ``q``. The launch and capture edges end cycles ``q + 9`` and ``q + 10``.
#. Change ``scan_en`` to 1 in cycle ``q + 9``. Group 0 takes the first shift edge of the next frame at the end of cycle ``q + 19``, which unloads this pattern while the next one goes in.
#. After the last unload set ``test_mode`` to 0. With ``T`` the first cycle of ``test_mode`` at 0, every group takes ``clk`` from the edge that ends cycle ``T``, and ``thru_out`` follows ``thru_in`` again from cycle ``T + 2``. Then apply a reset of at least 8 cycles before any functional traffic, because every register, the credit counters among them, holds scan data, and the RTL's checks are armed again only by that reset.

A pattern thus takes ``4 L + 18`` core cycles.
With the longest chain of 727 flops (a top chain in the final netlist of ``top_signoff_06``) that is 2,926 cycles, 3.66 us.

Chain definitions
-----------------

``make handoff`` copies each level's ``<level>_chain_definitions.tsv`` into ``chains/``.
The file is traced from the level's final netlist by ``checks/scan_chains``, through every repeater that repair added, and it is the file that the scan shift simulation read, so what is handed off is what was simulated.
The top's file holds all 136 chains, with the partition's cells as ``u_pipe<p>/<instance>``.
The file is tab-separated, with a comment header of lines starting with ``#``, then a line for every chain and a line for every cell.

.. code-block:: text

   chain  INDEX  SCAN_IN  SCAN_OUT  GROUP  SHIFT_CLOCK  LENGTH  INVERSIONS  UNLOAD
   cell   CHAIN  POSITION  INSTANCE  INVERSIONS

* ``INDEX`` is the port bit of ``SCAN_IN`` and ``SCAN_OUT``. ``GROUP`` is 0 to 3 and ``SHIFT_CLOCK`` is ``shift_ph<GROUP>``.
* Cells are listed in shift order, position 1 next to ``SCAN_IN``.
* ``INVERSIONS`` counts the inverting stages from ``SCAN_IN`` to a cell's QN, or to ``SCAN_OUT`` for the chain, inverters on the scan path included. The kit's scan flop (SDFH) has only QN, so every cell is one such stage.

The inversion rule follows from that count.
A pattern shifted in over ``LENGTH`` edges leaves at ``SCAN_OUT`` in the order it went in, complemented where the chain's ``INVERSIONS`` is odd (``UNLOAD`` ``inverted``) and unchanged where it is even (``same``).
The bit shifted in at edge ``n`` is at ``SCAN_OUT`` from edge ``n + LENGTH - 1`` to edge ``n + LENGTH``.
After a load, the QN of the cell at position ``p`` holds the bit shifted in ``p - 1`` edges before the last, inverted ``INVERSIONS`` times, and the bit the cell holds is the complement of its QN.

In the final netlists of ``pipe_signoff_08`` and ``top_signoff_06`` the partition's chains hold 457 to 528 cells, 7,860 in all, and four of them (4, 12, 13 and 14) unload inverted.
At the top the eight own chains hold 5,366 cells, the longest 727, and 38 of the 136 chains unload inverted.

Full rate and known limitations
-------------------------------

Every pipeline sustains one descriptor, one release and one rollback a cycle under these rules:

* In every cycle the reservations of the eight pipelines go to eight different destination pipelines, and the ingress credits of the eight releases go to eight different source pipelines, as in a permutation that may change from cycle to cycle. Bursts in which sources meet one destination are carried at full rate only in the patterns given in *Creedite-ADM interface*, Throughput.
* ``verdict_ready`` is high.
* Lookups and credits spread evenly over the four banks of each view. The bank of an entry is ``port[1:0] XOR pg[1:0]`` on ingress and ``port[1:0] XOR queue[1:0]`` on egress, and a credit drains only in a cycle in which no lookup uses its bank. Traffic whose entries cover the four banks evenly loads each bank's read port about half. With the ingress entries in two banks, as with priority groups ``port + 1`` or ``port + 5``, both read ports are about full. The testbench's ``banks`` run, which drives the traffic given in *Creedite-ADM interface*, Throughput, then reads at least 958 milli per pipeline over 64 draws (999 in 55 of them), and the ``classes`` run's uniform phase, which uses those groups, 995 milli at some seeds. In its lowest draws the tracker is full, not the view. With all the entries in one bank the credits wait behind the lookups, and the ``banks`` run reads at least 562 milli (``runs/rate_banks_02.rst``). The specification's rate of one admission, one release and one rollback a cycle is therefore missed for such traffic, and 958 and 562 milli are the least of the draws run, not bounds.

Known limitations:

* A credit can wait behind a bank's lookups for as long as every lookup hits one entry of that bank, and the shared totals stay high meanwhile (V3 in *Creedite-ADM design review*). It drains in the first cycle without a lookup to that bank. A drain forced by age would remove the wait, and it is not built.
* Main's layouts pass sign-off's whole runs at both levels (``pipe_signoff_08``, ``top_signoff_06``), as release 1.0 (``a7a66ad``) passed its release runs. In ``top_signoff_06`` the closest timing items are +16.1 ps of setup in func and capture at SS and +3.8 ps of hold at FF in shift, DRC finds no judged marker on 284 of 1,419 windows, and the top's mutants are caught 29 of 30 and 20 of 20 times. The block is still not signed off in full, because three rows of ``signoff/pending`` stay open: the sustained rate above, ``test_mode``'s budget at the pin below, and the top's DRC windows, which on the top's GDS have covered 79 of the block's 80 memories in seven draws (``runs/drc_seeds_04.rst``), while the partition's own draws have covered all 10 of its memories (``runs/drc_seeds_02.rst``).
* The partition's budget of 8 ps for the spread of its group clocks is taken whole from every one of its port paths (*Creedite-ADM plan*, Port budgets), so its port timing is thin. In ``pipe_signoff_08`` the closest items are +1.5 ps of setup at SS from ``ans_in_data[49]`` and +0.16 ps of hold at TT in shift from ``verdict_ready``, which sets the worst hold in every mode and corner. The top holds the spread within the same 8 ps (see `Clocks`_).
* Flat timing of the whole block, on the outputs of ``pipe_signoff_08`` and ``top_signoff_06``, passes in every mode at SS and FF, setup by 16.1 ps in func and capture and by 30.1 ps in shift at SS, and hold by 7.5 ps in func and capture and by 3.8 ps in shift at FF. Flat timing counts the port budgets from a partition's register, and the top's inputs are padded for hold against that reference in the final stage (``runs/flat_hold_01.rst``). An integrator that times the block flat sees these figures, and one that times it by its Liberty model sees sign-off's.
* ``test_mode`` is held by case analysis in every sign-off mode and in the models. Its paths, which must carry a fall within its cycle to every stagger gate and every partition's scan enable, are timed only by the flow's constraints and by the own mode change timing check. The specification gives ``test_mode`` 500 ps at the pin, as ``rst_n`` and ``scan_en``, and the design misses it: at 500 ps these paths fail by 215.6 ps at SS (``test_mode`` to ``u_tcc.u_gate_pipe3_g2``), and at 250 ps they pass (setup +34.4 ps at SS, hold +65.7 ps at FF), flat on the outputs of ``pipe_signoff_08`` and ``top_signoff_06``. The chip must therefore deliver ``test_mode`` within 250 ps of the edge.
* The block is larger than planned: 42,494 logic cells per partition and 62,918 at the top in the final netlists of ``pipe_signoff_08`` and ``top_signoff_06``, against estimates of 25,000 and 15,000 (*Creedite-ADM plan*, Instances and macros).
* The memories have typical timing views only, so every figure through them is an estimate and carries a 10% derate.
