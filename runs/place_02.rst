Placement 02: both levels on the balanced RTL
=============================================

Both levels were taken through placement from RTL commit ``311629a``, with ``make pipe-check``, ``make pipe-views``,
``make syn-top`` and ``make top-check`` at four threads. The flow SDC times all three modes at once, with scan flops
swapped in, clock gates in place, 5 % OCV (10 % on the macros) and ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - adm_pipe
     - adm_top
     - target
   * - outline
     - 86.4 x 140.4 um
     - 403.9 x 308.9 um (0.765 high for 1 wide)
     - about 4:3, partitions at 54 %
   * - instances placed, all / without taps
     - 33,817 / 31,565
     - 51,938 / 40,378 (top cells only)
     - 25,000 / 15,000 (estimates)
   * - utilization
     - 59.5 % placed, 54.0 % at the floorplan
     - 82.2 % (partitions counted as macros)
     - 54 % at the floorplan
   * - WNS / TNS, slow
     - +13.3 / 0 ps
     - +72.6 / 0 ps
     - no worse than -62 ps
   * - WNS, fast
     - +112.5 ps
     - +291.9 ps
     -
   * - SLVT share of logic cells
     - 8.0 %
     - 14.5 %
     - at most 28 %
   * - scan chains
     - 16, 394 to 448 flops (7.0 % from the mean)
     - 8, 561 to 619 flops (5.9 %)
     - within 10 %
   * - largest share of scan flops on one shift edge
     - 26.4 %
     - 26.4 % (group 1 of the top)
     - at most 30 %
   * - placed-design and floorplan-target checks
     - pass (9 of 9 targets)
     - pass (14 of 14 targets)
     -
   * - IR estimate at 1.25 times peak, the router's own grid analysis
     - 0.33 % VDD, 0.35 % VSS
     - 1.41 % VDD, 1.66 % VSS at the partition pins
     - 0.5 % and 2.5 %

What changed since ``pipe_place_01``
------------------------------------

- Credit queues of 8 slots per bank on their own clocks, placed in stagger groups 2 and 3. The partition fell from
  48,724 to 33,817 placed instances, and the four groups now hold 25.3, 25.1, 23.3 and 26.3 % of the scan flops.
- The partition outline follows its area so that the die stays near 4:3 (height about 1.5 times the width plus the
  spine and edge margins).
- A repair round after legalization. Before it, the top missed by 316 ps on the fan-out of the controller's scan
  enable register to 4,640 scan-enable pins.

Worst paths: in the partition, the egress threshold macro's read into the limit computation
(``u_egr_view.u_thresholds.u_macro`` to ``u_egr_view.u_engine.l2_offset_q[44]``, +13.3 ps); at the top, the crossbar's
source buffer into the destination data registers.

The instance counts are over the estimates. 11,488 of the top's cells are taps and about 16,000 are buffers on the
long wires of the crossbar, the through bus and the scan enable. The partition's count does not reach 25,000 at
any tracker depth in range (about 100 instances an entry).

Not run here: clock trees, routing, the deck checks and sign-off's own IR check. The IR figures are estimates from
the router's grid analysis with cells at an activity of 0.2, and the macros have a typical view only.
