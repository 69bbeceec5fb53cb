Top sign-off 01: the registered crossbar match
==============================================

The top was synthesized from RTL ``a7a6ab1`` and taken to a routed, filled GDS with ``make top-final`` at eight
threads (flow of commit ``62eff48``), on the views of the partition of run ``pipe_signoff_04``. Sign-off ran
every check but coverage and mutants in one run (``--only``, ``-j 4``, 95 min, 13.4 GB), started while the
partition's own run was still going. Coverage and mutants ran in runs of their own on the same RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_route_01`` (RTL ``c746436``)
     - ``top_signoff_01`` (RTL ``a7a6ab1``)
   * - WNS / TNS, slow (flow's extraction)
     - -212.2 ps / -301.6 ns
     - +9.0 ps / 0
   * - setup at sign-off, func and capture at SS
     - -210.2 ps
     - +6.3 ps
   * - setup at sign-off, shift at SS
     - -94.3 ps, 144 endpoints
     - -68.7 ps, 40 endpoints
   * - hold at sign-off, worst
     - -5.3 ps (TT and FF)
     - +7.9 ps (FF)
   * - instances, hold buffers
     - 78,776, 2,551
     - 75,573, 3,383
   * - SLVT share (flow's report)
     - 36.6 %
     - 7.8 %
   * - mutants, all and control
     - 25 of 30, 19 of 20
     - 26 of 30, 19 of 20 (pass)

Registering the match took the crossbar's paths from -210 ps to a pass, and the repair that had pushed cells to
SLVT is no longer needed. What still fails::

    fail setup/shift/SS -0.068739 ns (at least 0), release_data[326] to u_pipe6/release_data[38]; 40 of 13017 endpoints miss
    fail rule/M4.S.2 152 of 'Min. horizontal spacing between M4 : 40nm' at (275.44, 9.29) in adm_top ...
    fail rule/M4.W.5 116 of 'Min. horizontal width of M4 : 44nm' at (332.34, 88.20) in adm_top ...
    synth/test=classes fails from seed2: BENCH FAIL, after: MISMATCH cycle 1354: uniform_milli is 995, below 1000
    final/test=test_mode fails from seed1, seed2, seed3, ones: Assertion failed in adm_tb.dut.u_u_pipe0.u_config.taken_when_busy
    levels: adm_pipe no run of its own has judged this GDS

- Shift-mode ports. The functional inputs are timed from ``clk`` into the shift clocks in shift mode. The flow's
  constraints keep these clocks apart by clock groups, so repair never sees the paths. A flow-only change that puts
  the same port delays on ``clk`` reproduced sign-off's path in STA on the earlier layout (-94.6 ps against
  -94.3 ps). It has not been run through the flow.
- DRC. The 5,538 M4.W.3 markers of the earlier run, on grid vias that landed on empty memory cells, are gone now
  that the memories' cells carry their LEF pins. The new markers, at the places read, lie between those pin
  rectangles, where the kit's abstract puts a signal pin 24 nm from a supply strip. The deck ran on 284 of 1,419
  windows.
- Gate-level runs. The 2 ns tracker check of the earlier run is gone, and 21 of 24 runs pass. The ``classes`` miss
  also shows in RTL at seeds 2 and 6 (see ``pipe_signoff_04``). In ``test_mode``, the top's final netlist shifts
  scan data into the partitions' inputs, and a partition's configuration check, which holds only in functional
  operation, fires during the shift.
- IR drop read 0.38 % and 0.41 %, but the power counted was the top's own 13.4 mW, with no partition power, because
  the partition's run had not passed on this GDS (``levels``). That figure is not a result. The earlier run, with
  65.6 mW a partition, read 5.19 % and 5.75 %. A trial on the earlier layout, with the partitions at the
  specification's memory power plus 8.0 mW of logic and the bump array centred on the die, read 2.03 % and 1.92 %.

The clocks, sdc, constrained and exceptions checks, which timed out at an hour in the earlier run, passed with
``patience = 3`` (75 min). The project's own checks on these outputs were started after the run, and their
figures are in the README only where they finished.
