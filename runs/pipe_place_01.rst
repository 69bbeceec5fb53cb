Partition placement 01: first netlist
=====================================

The first synthesis of ``adm_pipe`` (RTL of 22:13, ``TRACKER_DEPTH`` 20, 16 credit-queue slots per bank) was taken
through floorplan, scan swap, grid, global placement, scan stitching and placement with repair, using
``make pipe-place`` at four threads. Timing is at the slow corner with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - target
   * - instances placed (taps and buffers included)
     - 48,724
     - 25,000
   * - outline
     - 116.2 x 129.6 um
     - about 78 x 130 um in the plan
   * - utilization (cells and macros over the core)
     - 60.4 %
     - 54 % at the floorplan
   * - WNS / TNS, slow corner
     - -24.5 ps / -894 ps
     - no worse than -62 ps
   * - WNS, fast corner
     - +114.7 ps
     -
   * - Vt mix
     - RVT 59.5 %, LVT 23.6 %, SLVT 16.9 %
     - SLVT at most 28 %
   * - scan chains
     - 16, of 116 to 851 flops
     - within 10 % of the mean

Cause
-----

The size and the chain spread have one source. The credit queues of the two views held 128 slots of about 100
cells each, so the views alone were 35,800 cells after synthesis, and they sat in stagger groups 0 and 1. Groups 0
and 1 then held 41 % and 40 % of the scan flops, against the 30 % that one shift edge may clock, and their chains
were seven times as long as those of group 3.

The worst path ran from the request input queue's count through the egress engine's credit-queue merge
(``u_req_in.u_queue.count[2]`` to ``u_egr_view.u_engine.l1_credit_q[11]``).

Fix
---

- Credit queues cut to 8 slots per bank (the design review's cycle model gives 998 to 999.7 milli at that depth under
  uniform traffic; the throughput run decides).
- Each credit queue gets a clock input of its own, so that queues can be placed in the stagger groups that hold
  the least logic, and the four groups come to about 25 % each.
- Credit and valid inputs registered before the engine's merge compare.

Not checked in this run: clock tree, routing, hold after a tree, and the top level.
