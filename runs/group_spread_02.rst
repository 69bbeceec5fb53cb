Group clock spread 02: the partition's budget closed after routing
==================================================================

The top's tree delivers the four group clocks (``clk_g0`` to ``clk_g3``) with a spread of 5.6 to 6.2 ps at SS
and 3.2 to 3.5 ps at FF against a budget of 8 ps (``group_spread_01``). Until now the partition was signed off
with its four group clocks arriving together. This third attempt writes the 8 ps into every sign-off mode of
the partition and closes it on the routed layout of ``pipe_signoff_05`` in a repair of its own, ahead of the
fillers, instead of building the partition again with the budget (the second attempt lost 33.7 ps on the
``occ_out`` outputs after its placement and trees came out different).

Budget
------

Every clock takes 4 ps of source latency either side of the mean, early -4 ps and late +4 ps
(``sdc/adm_pipe_spread.sdc``, read after ``sdc/adm_pipe.sdc`` in func, shift and capture). A path between two
groups then loses the whole 8 ps, and a path within one group gets it back as common path pessimism, since both
ends share the group port. A port path counts from the reference register of ``at_mean_arrival``, whose clock
carries the window too, so it also loses all 8 ps. That is more than the top can cost it, but the timer gives
no other reading with a reference pin. The views are still written without the budget, because the top times
them against the real arrival at each group pin.

The first try put the latency on the four ports. Sign-off refuses that form::

    fail read/func: clk_g0, clk_g1, clk_g2 and 1 more: set a source latency on the clock, not on a pin or port

so the file sets it on the clocks, which pass the sdc check (32 of 32 items). On the layout of
``pipe_signoff_05`` both forms give the same slack at every endpoint under 20 ps (func at SS, shift at FF).

Where it binds
--------------

We first timed the layout of ``pipe_signoff_05`` (the database and parasitics of its release run
``pipe_release_01``, OpenSTA as sign-off runs it) with and without the budget, at SS and FF in all three
modes. Without it the figures equal that run's.
With it, 44 endpoints miss, and every one of them is the register behind an input port:

- setup, func and capture at SS: one endpoint, ``verdict_ready`` to ``u_tracker.skid_valid``, +3.9 to -4.1 ps
- hold, func and capture at FF: 31 endpoints, worst -6.0 ps (``scan_in[1]`` to ``u_ing_view.u_engine.class_q[1]``)
- hold, shift at FF: 43 endpoints, worst -6.3 ps (``release_data[21]`` to ``u_release.data_pin[4]``)

No path between registers misses and no output does. Shift at SS keeps +13.6 ps of setup and +0.3 ps of hold,
and func at SS +3.4 ps of hold. Most of the hold misses have over 20 ps of setup at SS. TT was not timed here.

Repair after routing
--------------------

The partition's final stage now starts with ``tools/spread_eco.tcl`` (``PRE_FILLCELL_TCL``), which reads the
budget over the routed constraints and repairs on extracted wires with 3 ps of margin for setup and hold. The
budget file and the script are inputs of the final stage alone, so only that stage runs again (about 3
minutes). Each version was judged by the timing group of sign-off (``--only timing -j 4``):

a. Repair alone, latency on the ports: all hold misses but two closed. ``verdict_ready`` fans out through
   one OR2 gate with 19 loads, to ``skid_valid`` (setup-critical) and to ``u_tracker.verdict_data[13]`` and
   ``[15]`` (hold-critical). The repair padded the hold of those two and could not win the setup of
   ``skid_valid`` back, which ended at -6.1 ps.
b. An input path that misses setup behind a net of 8 loads or more gets a copy of that net's driver for its
   own load. Two copies were made, of the OR2 gate for ``skid_valid`` and of an inverter of 31 loads for
   ``verdict_data``. ``skid_valid`` went to +8.1 ps and both ``verdict_data`` registers met hold, but
   ``scan_in[4]`` to ``u_egr_view.u_engine.g_bank[1].g_queue[0].u_queue.g_slot[3].amount[4]`` (scan input)
   kept -2.1 ps of hold in shift at FF, although it had 24.3 ps of setup at SS. Six rounds of the repair in
   place of three changed nothing.
c. An input path that still misses hold gets one buffer in front of its register, where its setup slack
   holds the buffer's delay at SS and the margin, and a last round of the repair routes it. With ``BUFx2`` in
   RVT the hold went to +9.1 ps and the setup at SS to -1.0 ps, so the buffer cost 25 ps at SS against 11 ps
   at FF.
d. The same with ``BUFx2`` in LVT: that path kept +1.1 ps of setup and +7.6 ps of hold, but the last round
   added hold buffers on ``ans_in_data[28]``, whose setup at SS fell from +13.8 ps to -0.006 ps. A further try
   left hold out of that round, which then gained too little, was undone and left the buffer's nets unrouted
   (the flow's final report stopped on two open nets, and that layout was not timed).
e. The buffers are placed and routed by ``follow_edits`` with no further repair (0 router violations).

The repair times the port paths against the reference registers that global routing chose, on estimated
wires, and sign-off chooses its own on the final layout. For ``verdict_ready`` in shift the two differ, and on
the layout of ``pipe_signoff_05`` the repair read ``verdict_data[13]`` at -9.1 ps of hold at SS, where sign-off
reads +0.3 ps. It therefore spends rounds on ends that sign-off passes, and leaves some that sign-off fails.
Reading the constraints again in the repair chose yet other registers, and 32 output ports then missed setup
in its own reading (worst ``scan_out[12]``, -19.1 ps), so the copies and buffers above are chosen by rule
instead.

Results
-------

Worst slack in ps from the timing group, all three modes. Capture equals func in every run.

.. list-table::
   :header-rows: 1

   * - layout
     - func SS setup
     - func FF hold
     - func TT hold
     - shift SS setup
     - shift FF hold
     - shift TT hold
   * - ``pipe_signoff_05``, no budget
     - +3.9
     - +2.0
     - +5.4
     - +21.6
     - +1.7
     - +4.9
   * - same layout, 8 ps budget (timer)
     - -4.1
     - -6.0
     - not timed
     - +13.6
     - -6.3
     - not timed
   * - a, repair alone
     - -6.1
     - -0.5
     - -0.1
     - +11.3
     - -1.6
     - -2.2
   * - b, driver copies
     - +1.5
     - +1.1
     - +2.7
     - +11.2
     - -2.1
     - +0.2
   * - c, RVT hold buffer
     - -1.0
     - +1.4
     - +2.7
     - +9.5
     - +0.6
     - +0.2
   * - d, LVT buffer, hold repaired again
     - -0.0
     - +1.4
     - +2.7
     - +9.5
     - +0.6
     - +0.2
   * - e, LVT buffer, routed alone
     - +1.5
     - +1.4
     - +2.7
     - +11.2
     - +0.6
     - +0.2
   * - f, as e at 8 threads
     - +1.5
     - +1.4
     - +2.7
     - +11.2
     - +0.6
     - +0.2

Layout e passes every check of sign-off's timing group (slack 54 of 54, sdc 32 of 32, clocks 24 of 24), with
the budget in all three modes. The early run on the placed partition passes with the new file too. It is thin:
setup keeps +1.5 ps at SS on ``ans_in_data[49]`` and hold +0.2 ps at TT in shift on ``verdict_data[13]``::

    PASS  slack        54 of 54 items passed, 641 s
    max 1.54 ans_data_pin[49]$_DFF_P_/D <- ans_in_data[49]
    min 0.16 u_tracker.verdict_data[13]$_DFFE_PP_/D <- verdict_ready

``skid_valid`` keeps +8.1 ps of setup at SS. The whole repair adds 58 cells to the partition's 42,446 (two
driver copies, 55 hold buffers of the repair and one of the rule) and resizes cells about 150 times. No path
between registers missed in any run.

The final stage of layouts a to e ran at 4 threads, where the partition's layouts are made at 8. Layout f is
the final stage again at 8 threads, on the routed layout of release 1.0 (``pipe_release_02``), as ``make
pipe-final`` builds it. The repair made the same two driver copies and the same hold buffer, and the router
reported no violation. Its timing group passes with the budget in all three modes (8 of 8 checks, in
``build/signoff/pipe_timing`` of that build), with the worst slack of every column equal to layout e's::

    PASS  slack        54 of 54 items passed, 749 s
    PASS  clocks       24 of 24 items passed, 2168 s
    PASS  sdc          32 of 32 items passed, 2169 s
    figures: period_ns=1.25 setup_slack_ns=0.001536 hold_slack_ns=0.000156 timed_endpoints=57791

Whole runs and the top
----------------------

``make signoff`` then ran from a clean checkout of ``144b51e`` (the budget in, layout f), with an empty build
folder. The partition's layout came out byte for byte as layout f, and its whole run passed (``SIGNOFF PASS
adm_pipe: 28 passed``, 28 minutes at 10 threads), with setup +1.5 ps and hold +0.16 ps, IR 0.176 % and 0.254 %,
mutants 29 of 30 and 19 of 20.

The top was built again on the partition's new views, which differ from release 1.0's by at most 0.25 ps in the
group clock pins' insertion, and it came out a different layout. Its placement repair ended at +28.6 ps in the
flow's reading where release 1.0's ended at -59.5 ps, but its routed reading was -128.7 ps with a total of
-9,090 ps (release 1.0: -106.1 ps and -597 ps), and the route repair gave up on it::

    [INFO RCX-0910] Routed: setup slack -128.747, total -9089.520, hold slack -34.075, pins at or over limits 49.
    [INFO RCX-0970] The rounds end short of the target (setup), since setup is too far from its target for new wires to pay.

The top's sign-off run was stopped after its timing group, which failed on setup at SS in all three modes::

    FAIL  slack        51 of 54 items passed, 1020 s

.. list-table::
   :header-rows: 1

   * - mode at SS
     - worst setup
     - path
   * - func, capture
     - -110.7 ps (5 endpoints)
     - ``u_xbar_crd.g_source[1].u_buffer.dest_count[3][0]`` to ``u_xbar_crd.g_source[5].u_buffer.leaving[4]``
   * - shift
     - -24.6 ps
     - ``u_pipe2`` (``shift_ph3``) to ``u_xbar_req.g_source[2].u_buffer.entry_data[1][8]``

Hold passed at every corner (+7.2 ps at FF). The worst path runs between the crossbar registers of the top's clock
groups 1 and 3. Group 1 clocks its launch 91 ps later than group 3 clocks its capture, about as in release 1.0
(115 ps), but its data path took 1.24 ns against release 1.0's shorter one, through a few slow cells with long
wires (an ``AO21x1`` and an ``AO32x1`` each driving 15.7 fF at a slew of 0.2 ns).

A route repair that routes a round for any gain (``-all_gains`` and ``-more_rounds`` on the first call of
``tools/route_repair_top.tcl``), tried on the same top, brought the flow's reading from -128.7 ps to -45.6 ps
(total -214 ps), and the final stage read -46.6 ps. The flow's worst ends are the partitions' ``scan_en`` pins,
which its single constraint set leaves free and sign-off's modes hold by case analysis. Sign-off's timing group
on that layout (``--only timing -j 4``) passes, with the crossbar paths repaired::

    PASS  slack        54 of 54 items passed, 1260 s

.. list-table::
   :header-rows: 1

   * - top on the new views
     - setup SS, func and capture
     - setup SS, shift
     - hold FF
     - hold TT
   * - flow's route repair
     - -110.7
     - -24.6
     - +7.2
     - +12.7
   * - repair for any gain
     - +71.6
     - +86.2
     - +7.2
     - +12.8

Flat timing (``checks/flat_timing`` on the partition's whole run and the top's timing run) passes on that layout
in all three modes at SS and FF: setup +21.2 ps at SS in func and capture and +30.4 ps in shift, hold +24.1 ps at
SS and +7.2 ps at FF. The shift session at FF was first ended by the kernel for memory while another top's
sign-off ran beside it (that check failed), and passed alone afterwards (``--modes shift --corners FF``, hold
+7.2 ps). The group spread check on the same run passes, 5.9 to 6.3 ps at SS and 3.3 to 3.8 ps at FF against 8 ps.

The hook's change and the budget stand on branch ``trial/spread-budget-top``. The top's whole run (DRC, IR,
mutants, levels) was not run on that layout, nor was ``make signoff`` from a clean checkout, so main went back to
the flow of release 1.0 (``553d415``) and the row stays pending with these figures.

Not run
-------

On layouts a to e only the timing group of sign-off ran. Runs c and d were stopped after their slack figures,
before the constraint audits. The budget's reading on the layout of ``pipe_signoff_05`` was not timed at TT. The
top on the new views with the flow's route repair was stopped after its timing group failed, so its DRC, IR,
mutants and the project's own checks did not run on it. The top with the repair for any gain had its timing group,
flat timing and the group spread check only.
