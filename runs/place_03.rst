Placement 03: both levels with 16 ingress credit slots
======================================================

RTL commit ``5bfaf59`` (ingress credit queues of 16 slots per bank, regrouped; crossbar with two matching rounds)
was placed at both levels with ``make pipe-check``, ``make syn-top`` and ``make top-check``, with ideal clocks and
placement parasitics, and checked with the early sign-off run and equivalence.

.. list-table::
   :header-rows: 1

   * - figure
     - adm_pipe
     - adm_top
     - target
   * - outline
     - 92.0 x 149.0 um
     - 426.4 x 326.2 um (0.765 high for 1 wide)
     - about 4:3, partitions at 54 %
   * - instances placed, all / logic cells
     - 40,559 / 38,109
     - 51,829 / 39,578 (top cells only)
     - 25,000 / 15,000 (estimates)
   * - utilization
     - 53.9 % at the floorplan, 59.9 % placed
     - 82.8 % (partitions counted as macros)
     - 54 %
   * - WNS / TNS, slow
     - +0.4 / 0 ps
     - +44.8 / 0 ps
     - no worse than -62 ps
   * - WNS, fast
     - +102.6 ps
     - +268.5 ps
     -
   * - SLVT share
     - 11.0 %
     - 23.7 %
     - at most 28 %
   * - scan chains
     - 16, 447 to 526 flops (8.4 % from the mean)
     - 8, 561 to 619 flops (5.9 %)
     - within 10 %
   * - scan flops per group, largest shift edge
     - 1,968 / 1,951 / 2,101 / 1,790, 26.9 %
     - about a quarter each, 26.4 %
     - at most 30 %
   * - early sign-off
     - PARTIAL, lock, placement, exceptions, constrained 26/26, sdc 32/32 pass
     - PARTIAL, exceptions, constrained 26/26, sdc 29/29 pass
     -
   * - equivalence with the RTL
     - equivalent (exit 0)
     - equivalent (exit 0)
     -

The worst partition path runs from the ingress threshold macro's read into the engine's limit offset
(``u_ing_view.u_engine.l2_offset_q[45]``). The 16 ingress slots added about 6,700 instances against ``place_02``.

After the partition's routing changes (``pipe_route_01``), the top placed again at -22.5 ps on paths that all start
at the ``test_mode`` port and run through the controller's scan enable into the partitions' ``scan_en`` pins. Those
paths exist only in the flow's all-modes SDC, since every sign-off mode fixes ``test_mode`` by case analysis; the
figure is inside the target but not yet mended.
