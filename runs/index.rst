Runs
====

One row a run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5 % OCV and the
specification's uncertainty, from the flow's own reports unless the record says otherwise. Hold is the worst hold
slack at the fast corner. Area is standard-cell area without macros or partitions.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - RTL commit
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - cell area um2
   * - ``pipe_place_01``
     - adm_pipe
     - before 9da5637 (working tree of 22:13)
     - placement
     - -24.5
     - -894
     - not read
     - not routed
     - not run
     - 7,046
   * - ``place_02``
     - adm_pipe
     - 311629a
     - placement
     - +13.3
     - 0
     - +0.6 (ideal clocks)
     - not routed
     - not run
     - 5,163
   * - ``place_02``
     - adm_top
     - 311629a
     - placement
     - +72.6
     - 0
     - +0.3 (ideal clocks)
     - not routed
     - not run
     - 5,502
   * - ``place_03``
     - adm_pipe
     - 5bfaf59
     - placement
     - +0.4
     - 0
     - +1.1 (ideal clocks)
     - not routed
     - not run
     - 6,162
   * - ``place_03``
     - adm_top
     - 5bfaf59
     - placement
     - +44.8
     - 0
     - +1.4 (ideal clocks)
     - not routed
     - not run
     - 5,497
   * - ``pipe_route_01``
     - adm_pipe
     - 5bfaf59
     - detailed route and routed repair
     - +0.4
     - 0
     - +3.8
     - 0 at global route
     - 0 (router's check)
     - 6,626
   * - ``pipe_signoff_01``
     - adm_pipe
     - 5bfaf59
     - whole sign-off (FAIL: ir, structure, gatesim, coverage, mutants, bench)
     - +0.16 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 0 at global route
     - 0 (sign-off's drc and routing)
     - 6,571
   * - ``pipe_signoff_02``
     - adm_pipe
     - a64b20b
     - whole sign-off (FAIL: slack), then the input trim (slack PASS)
     - -2.8, then +1.5 (sign-off)
     - -6.1, then 0
     - +6.9, then +3.8 (sign-off)
     - 1 track before detailed routing
     - 0 (sign-off's drc and routing)
     - 6,605
   * - ``pipe_signoff_03``
     - adm_pipe
     - c746436
     - whole sign-off, SIGNOFF PASS
     - +1.5 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 1 track before detailed routing
     - 0 (sign-off's drc and routing)
     - 6,550
   * - ``top_route_01``
     - adm_top
     - 5bfaf59
     - detailed route, GDS
     - +47.8
     - 0
     - +10.4
     - on reserved capacity only
     - 0 (router's check)
     - 5,729
   * - ``top_route_01``
     - adm_top
     - c746436
     - detailed route, GDS, sign-off
     - -212.2, -210.2 (sign-off)
     - -301,564
     - +5.1, -5.3 (sign-off)
     - on reserved capacity only
     - 0 (router's check)
     - 8,086
   * - ``pipe_signoff_04``
     - adm_pipe
     - a7a6ab1
     - whole sign-off (FAIL: gate-level classes run at seed 2)
     - +3.9 (sign-off)
     - 0
     - +1.7 (sign-off)
     - 5 tracks of reserved capacity, no edge short
     - 0 on the windows drawn (sign-off's drc and routing)
     - 6,585
   * - ``top_signoff_01``
     - adm_top
     - a7a6ab1
     - detailed route, GDS, sign-off without coverage and mutants (FAIL)
     - +9.0, +6.3 in func and -68.7 in shift (sign-off)
     - 0 (flow)
     - +8.5, +7.9 (sign-off)
     - 206 tracks of reserved capacity, no edge short
     - 0 (router's check), 268 deck markers in memory cells
     - 7,442
   * - ``pipe_signoff_05``
     - adm_pipe
     - 5962199
     - whole sign-off, SIGNOFF PASS (layout of ``pipe_signoff_04``, new GDS)
     - +3.9 (sign-off)
     - 0
     - +1.7 (sign-off)
     - 5 tracks of reserved capacity, no edge short
     - 0 on the windows drawn (sign-off's drc and routing)
     - 6,585
   * - ``pipe_drc_seeds``
     - adm_pipe
     - 90fb018
     - DRC alone, seeds 1 to 6 and the whole run's draw
     - not run
     - not run
     - not run
     - not read
     - 30 M4.S.2 at seed 3 (a memory's pin edge), 0 at the other six draws
     - not read
   * - ``pipe_drc_seeds`` (mended GDS)
     - adm_pipe
     - 5962199
     - DRC alone on the GDS of ``d8a3dc5``, seeds 7 to 16
     - not run
     - not run
     - not run
     - not read
     - 0 judged in each of ten draws of 36 of 150 windows
     - not read
   * - ``group_spread_01``
     - adm_top, adm_pipe
     - 5962199
     - top rebuilt to GDS with SLVT stagger gates; partition budget trials to routing
     - -26.7 (flow, test_mode only); partition with 8 ps budget -33.7
     - -52.9; -1,549
     - +7.7; +0.1
     - 334 tracks of reserved capacity, no edge short
     - 0 (router's check)
     - 7,692
   * - ``top_signoff_02``
     - adm_top
     - 5962199
     - whole sign-off (FAIL: mutants, DRC)
     - +7.4 in func and capture, +1.0 in shift (sign-off)
     - 0
     - +5.2 (sign-off)
     - 334 tracks of reserved capacity, no edge short
     - 136 M4.S.2 at fakeram7 pin edges (284 of 1,419 windows)
     - 7,692
   * - ``pipe_release_01``
     - adm_pipe
     - 5962199
     - release run on the mended GDS, SIGNOFF PASS
     - +3.9 (sign-off)
     - 0
     - +1.7 (sign-off)
     - 5 tracks of reserved capacity, no edge short
     - 0 on 36 of 150 windows
     - 6,585
   * - ``top_gds_01``
     - adm_top
     - 5962199
     - DRC and LVS alone on the GDS merged with the mended partition, both pass
     - not run
     - not run
     - not run
     - not read
     - 0 (284 of 1,419 windows)
     - 7,692
   * - ``flat_hold_01``
     - adm_top
     - 5962199
     - final stage again with input hold against the flat reference, sign-off slack only, flat timing passes (see record)
     - +7.4 in func and capture, +0.8 in shift (sign-off)
     - 0
     - +7.7 (sign-off)
     - not read
     - not run
     - 7,743
   * - ``pipe_release_02``
     - adm_pipe
     - 5962199
     - release run of release 1.0 (``a7a66ad``), SIGNOFF PASS (``runs/release_1_0.rst``)
     - +3.9 (sign-off)
     - 0
     - +1.7 (sign-off)
     - 5 tracks of reserved capacity, no edge short
     - 0 on 36 of 150 windows
     - 6,585
   * - ``top_release_01``
     - adm_top
     - 5962199
     - release run of release 1.0 (``a7a66ad``), SIGNOFF PASS (``runs/release_1_0.rst``)
     - +7.4 in func and capture, +0.8 in shift (sign-off)
     - 0
     - +7.7 (sign-off)
     - not read
     - 0 on 284 of 1,419 windows
     - 7,743
   * - ``group_spread_02``
     - adm_pipe
     - 5962199
     - final stage again on the routed layout of ``pipe_signoff_05``, with the 8 ps spread budget and its repair; sign-off timing alone, slack passes
     - +1.5 (sign-off, with the budget)
     - 0
     - +0.2 at TT in shift, +0.6 at FF (sign-off, with the budget)
     - not read
     - 0 (router's check)
     - 6,590 (flow's design area, +5 um2)
   * - ``group_spread_02`` (top)
     - adm_top
     - 5962199
     - the top built again to GDS on the views of the partition with the spread budget, with the flow's route repair and with a repair for any gain; sign-off timing, flat timing and group spread only
     - -110.7 (sign-off); +71.6 with the repair for any gain
     - -9,356; -224 (flow, final stage)
     - +7.2 (sign-off, both)
     - 362 tracks of reserved capacity, no edge short
     - not run
     - not read
   * - ``ir_compare_01``
     - adm_top
     - 5962199
     - the own IR check against sign-off's on the outputs of ``top_release_01``; bump pads corrected
     - not run
     - not run
     - not run
     - not read
     - not run
     - not read
   * - ``pipe_drc_seeds`` (seeds 17, 29, 52)
     - adm_pipe
     - 5962199
     - DRC alone on the GDS of release 1.0, seeds 17, 29 and 52; on the layout of ``e5f18af``, 54 draws screened and seven run
     - not run
     - not run
     - not run
     - not read
     - 0 judged in every draw run; every memory inside a window
     - not read
   * - ``pipe_signoff_06``
     - adm_pipe
     - 5962199
     - ``make signoff`` from a clean checkout of ``553d415``, whole run, SIGNOFF PASS (``runs/make_signoff_01.rst``)
     - +3.9 (sign-off)
     - 0
     - +1.7 (sign-off)
     - not read
     - 0 on 36 of 150 windows
     - 6,585
   * - ``top_signoff_03``
     - adm_top
     - 5962199
     - the same, second level, SIGNOFF PASS, layout of release 1.0 rebuilt exactly
     - +7.4 in func and capture, +0.8 in shift (sign-off)
     - 0
     - +7.7 (sign-off)
     - not read
     - 0 on 284 of 1,419 windows
     - 7,743
   * - ``pipe_signoff_07``
     - adm_pipe
     - 5962199
     - ``make signoff`` from a clean checkout of ``cfc21fc``, group clock spread budget of 8 ps, whole run, SIGNOFF PASS (``runs/make_signoff_02.rst``)
     - +1.5 (sign-off)
     - 0
     - +0.2 (sign-off, shift at TT)
     - not read
     - 0 on 36 of 150 windows
     - 6,590
   * - ``top_signoff_04``
     - adm_top
     - 5962199
     - the same, second level, top route repair for any gain, SIGNOFF PASS
     - +71.6 in func and capture, +86.2 in shift (sign-off)
     - 0
     - +7.2 (sign-off)
     - not read
     - 0 on 284 of 1,419 windows
     - 8,226
   * - ``drc_seeds_02``
     - both
     - 5962199
     - DRC alone on main's GDS (dates cleared, ``b86b493``), partition seeds 17, 20, 21, 29, 36 and 52, top seeds 10, 8 and 12
     - not run
     - not run
     - not run
     - not read
     - 0 judged in every draw; all ten partition memories inside a window at their pin edge; 71 of the top's 80 in seeds 10, 8 and 12
     - not read
   * - ``clock_trees_01``
     - both
     - 5962199
     - both levels rebuilt to GDS and views in a fresh clone of ``5dfe474`` (the clock tree script's arrival reading mended); every final DEF, GDS and view equal byte for byte to main's, no sign-off run
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - ``vt_stages_01``
     - adm_top
     - 5962199
     - threshold mix of each saved stage of the top, main's layouts and those of release 1.0: main's routed stage brings SLVT from 13.4 % to 25.2 %
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - ``drc_seeds_03``
     - adm_top
     - 5962199
     - DRC alone on main's GDS (dates cleared), top seeds 11, 31, 14, 33 and 71, chosen from 34 screened draws; listed with seeds 10, 8 and 12
     - not run
     - not run
     - not run
     - not read
     - 0 judged in every draw; 79 of the top's 80 memories inside a window, 64 at their pin edge; ingress bank 2 of ``u_pipe5`` never
     - not read
   * - ``rate_banks_01``
     - both
     - fc1c49a
     - testbench only: the ``banks`` run with the ingress entries in two banks and in one, seeds 1 to 4, and ``classes`` at seeds 1 to 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``make_signoff_03`` (top layouts 1 and 2)
     - adm_top
     - fc1c49a
     - the top laid out for the controller's mend, before ``test_mode``'s 250 ps: layout 1 as is, layout 2 with the gates' enable logic at their gates; flow's final reading
     - -116.9 / -145.2
     - -18,123 / -23,011
     - not read
     - not read
     - not run
     - not read
   * - ``pipe_signoff_08``
     - adm_pipe
     - fc1c49a
     - sign-off, whole (``make signoff`` on ``034f7ad``); the partition's layout unchanged since ``pipe_signoff_07``
     - +1.5 (sign-off)
     - 0
     - +0.16 (shift, TT)
     - 0
     - 0 judged, 36 of 150 windows
     - 6,589.7
   * - ``top_signoff_05``
     - adm_top
     - fc1c49a
     - sign-off, whole (``make signoff`` on ``034f7ad``), layout 3 (``2f6396e``): SIGNOFF FAIL on one routing cut spacing marker
     - +17.2 (sign-off)
     - 0
     - +3.8 (shift, FF)
     - 0
     - 1 cut spacing marker (routing check); 0 judged, 284 of 1,419 windows
     - 7,501.7
   * - ``top_signoff_06``
     - adm_top
     - fc1c49a
     - sign-off, whole, at ``1114bb1`` (layout 3 with the routing check and ECO): SIGNOFF PASS
     - +16.1 (sign-off)
     - 0
     - +3.8 (shift, FF)
     - 0
     - 0 judged, 284 of 1,419 windows; 54 of 80 memories inside a window
     - 7,501.7
   * - ``test_mode_budget_01``
     - both
     - fc1c49a
     - own check only: the paths from ``test_mode`` flat at SS with the specification's 500 ps at the pin, on the outputs of ``pipe_signoff_08`` and ``top_signoff_06``
     - -215.6 (flat, at 500 ps)
     - not read
     - +132.4 (SS)
     - not run
     - not run
     - not read
   * - ``rate_banks_02``
     - both
     - fc1c49a
     - testbench only: the ``banks`` run on its stated traffic at seeds 1 to 64, with two banks and with one, and ``classes`` at seeds 1 to 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``drc_seeds_04``
     - adm_top
     - fc1c49a
     - DRC alone on the final GDS of ``top_signoff_06``, seeds 11, 12, 10, 14, 31 and 87, chosen from 16 screened draws
     - not run
     - not run
     - not run
     - not read
     - 0 judged in every draw; 79 of the top's 80 memories inside a window with sign-off's draw, 69 at their pin edge; ingress bank 2 of ``u_pipe5`` never
     - not read
