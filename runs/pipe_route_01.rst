Partition route 01: clock tree, global and detailed routing
===========================================================

The partition of RTL commit ``5bfaf59`` was taken from placement through the four group clock trees, global
routing, detailed routing and a routed repair, with ``make pipe-check pipe-cts pipe-global-route pipe-route
pipe-final`` at four threads. Figures come from the flow's timer on its own extraction, all modes at once with the
flow SDC, at the slow and fast corners.

First pass and cause
--------------------

The first pass on the committed flow ended at global route with 15 tracks of overflow on 14 gcell edges and
-11.0 ps of setup slack, and hold missed by 15.0 ps at the fast corner::

    overflow 15 tracks (M4 11, M2 4), tightest 105 % at (39.9, 124.3) um
    setup slow  scan_out[5]  -11.0 ps  (u_req_in.data_pin[1] QN drives the port, 184 ps slew)
    hold fast   verdict_ready -> u_tracker.verdict_data[*]  -15.0 ps (setup of the same path +12.3 ps)

- Every port path paid the tree's 5 % OCV twice, because port delays count from the mean register arrival with no
  common-path credit. The trees were about 300 ps long, driven from the spine edge of a 149 um block and padded to
  the 132 credit-queue clock gates, each of which the tree builder put behind its own buffer.
- All 152 nets over the tight edges belonged to the ingress engine's credit-queue logic, packed round the south-west
  corner of the ingress threshold macro.
- The scan output ports were driven straight from chain flops, and the scan input ports, which the RTL leaves
  unread, had no buffer at all.

Fixes in the next run
---------------------

- The scan stitch puts a BUFx4 at every scan input and behind the last flop of every chain.
- Clock gates are sized from ICGx1 to ICGx4 before the tree. The tree builder still puts a buffer behind every gate,
  but the larger gate drives it faster (about 20 ps shorter trees in one trial).
- Global placement aims its routability at 0.8 of the stock target, which swelled the crowded cells round the
  macro corner (0.9 left 6 tracks, 0.7 left 6, 0.8 left 3 before detailed routing, and 0 in the official run).
- Stacked macros abut or stand one wide-metal spacing apart; the first detailed route found three M4 spacing
  markers between egress banks 0.032 um apart.
- A routed repair that first puts back a buffer at any port that meets logic directly (``occ_in[31]``), keeps the
  flow's kept-out cells out, repairs with a 2 ps setup margin, and then makes a second hold pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - global route, first pass
     - global route, this run
     - routed and repaired
   * - WNS / TNS, slow
     - -11.0 / -30.9 ps
     - +0.9 / 0 ps
     - +0.4 / 0 ps
   * - WNS, fast
     - +91.9 ps
     - +90.1 ps
     - +94.0 ps
   * - hold WNS, slow / fast
     - -9.4 / -15.0 ps
     - -5.3 / -2.6 ps
     - +9.8 / +3.8 ps
   * - overflow
     - 15 tracks
     - 0
     - routed
   * - router DRC markers / antenna violations
     - not routed
     - not routed
     - 0 / 0
   * - hold buffers, share of cell area
     - 3,153, 3.8 %
     - 2,554, 3.1 %
     - 3,251, 3.9 %
   * - SLVT share of logic cells
     - 12.7 %
     - 12.2 %
     - 11.9 %
   * - instances / cell area
     - 44,785 / 6,620 um2
     - 44,345 / 6,572 um2
     - 45,042 / 6,626 um2
   * - mean tree latency g0 to g3, slow
     - 312 / 304 / 305 / 300 ps
     - 281 / 274 / 285 / 284 ps
     - 261 / 257 / 267 / 272 ps

The routed database is equivalent to the RTL (exit 0, 13 s), and the scan target and scan shift checks pass on it
(groups of 1,968, 1,951, 2,101 and 1,790 flops, 26.9 % of the scan flops on the largest shift edge).

A first run of sign-off's timing on a copy of an earlier routed database (``--only slack,electrical``) passed slack
and failed electrical on one port that met logic with no buffer (``occ_in[31]``), which the port-buffer step above
now mends. On the final routed and filled database both checks pass, setup by 0.16 ps and hold by 4.5 ps, in all
three modes at SS, TT and FF. Paths through the memory macros rest on their typical views and are
estimates.

Not run: sign-off as a whole (DRC and LVS decks, power, IR), the partition's views from the routed database, and
the top past placement.
