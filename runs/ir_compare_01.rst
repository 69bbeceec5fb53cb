IR compare 01: the top's own IR check against sign-off's
=========================================================

Sign-off's ``ir`` check reads the top's static drop in func only, at 1.0 times the workload's power, and gives
one figure per rail. The own IR check reads func and shift at 1.25 times peak power. On the layout of
``top_release_01`` the two are compared here in func at 1.0 times, where both solve the same DEF and list the same
197,349 instance pins:

.. list-table::
   :header-rows: 1

   * - figure, func at 1.0 times
     - sign-off, ``top_release_01``
     - own check on its outputs (``build/signoff/own_rel``)
   * - power
     - 392.2 mW (partitions at 47.25 mW)
     - 219.0 mW (partitions at 25.6 mW)
   * - VDD, worst pin
     - 11.83 mV (1.88 %) at ``u_pipe2`` (265.8, 243.5)
     - 2.62 mV (0.42 %) at ``clkbuf_5_5__f__06284_`` (217.9, 299.4)
   * - VSS, worst pin
     - 10.98 mV (1.74 %) at ``u_pipe4`` (57.3, 82.6)
     - 3.12 mV (0.50 %) at ``clkbuf_leaf_43__06287_`` (10.6, 2.7)

The own check's recorded figures, 0.619 % (func) and 0.403 % (shift), are both the VSS rail at 1.25 times.
Sign-off has no shift figure to set against the second. Sign-off's worst pin is a partition's centre on both
rails. The own check's is a clock buffer in the channel between ``u_pipe1`` and ``u_pipe2`` (VDD) and one at the
die's south-west corner (VSS).

Method
------

The own check's solver session was run again outside the repository (``build/irgap``) on the same DEF, with one
of four inputs at a time replaced by what sign-off used, in all 16 combinations:

- P, power: sign-off's instance powers (each partition at 47.25 mW), taken from its ``ir`` scripts. The top's own
  cells agree with the own check's to the seventh digit (14.19 mW).
- R, resistance of M8 and M9: 0.401 ohm per square, sign-off's value, in place of the extraction rules' 0.336 and
  0.356. M1 to M7 and the grid's cut layers are the same in both (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8
  6.3 ohm a cut).
- S, sources: sign-off's feed points (eight 1.5 um squares 2 um apart on each of the two M9 straps under a pad,
  1,008 for VDD and 768 for VSS) in place of one 16 um square per pad.
- C, partition current: each partition's current put on its strap centres along its centre line, with the
  centres tied as one node, in place of a spread over the whole straps. The tie is an M4 bar of negligible
  resistance with a cut to every strap centre. It also takes V4 out of the top cells' stacks, which moves their
  worst pin by less than 4 %.

With all four the own solver gives 11.52 mV at ``u_pipe2`` (VDD) and 10.18 mV at ``u_pipe4`` (VSS), the same
pins as sign-off, and its map of the top's cells follows sign-off's (correlation 1.000 for VDD and 0.996 for VSS
over the top's pins). A cause's share below is its contribution averaged over the 24 orders in which the four
can be applied, so the shares add up to the whole gap.

.. list-table::
   :header-rows: 1

   * - cause, worst pin, func at 1.0 times
     - VDD mV
     - VSS mV
   * - own check
     - 2.62
     - 3.12
   * - C, partition current on the centre line
     - +4.85 (53 % of the gap)
     - +2.24 (28 %)
   * - P, partitions at 47.25 mW in place of 25.6 mW
     - +2.57 (28 %)
     - +2.77 (35 %)
   * - S, pads fed on their two straps only
     - +1.10 (12 %)
     - +1.70 (22 %)
   * - R, M8 and M9 at 0.401 ohm per square
     - +0.39 (4 %)
     - +0.36 (5 %)
   * - not explained
     - +0.31 (3 %)
     - +0.80 (10 %)
   * - sign-off, ``top_release_01``
     - 11.83
     - 10.98

Causes
------

- Partition current. In sign-off's current map the 75.0 mA of a partition enter the top's grid at the 43 strap
  centres of each rail on the partition's centre line (243.54 um in the north row, 82.62 um in the south row),
  shared unevenly between the straps (1.2 to 2.8 mA), as from one node. The stacks within 5 um of the line carry
  55 mA at ``u_pipe2``. The own solver spreads a partition's current evenly over all nodes of its straps, so at
  ``u_pipe2`` those stacks carry 2.3 of its 40.7 mA. On the centre line the drop is largely the partition's own M5
  straps between the centre and the nearest stacks of the rail. The VDD stacks lie 0.3 um from the line and the
  VSS stacks 1.9 and 2.8 um, so M5 carries half of the VSS drop there (table below).
- Power. The memories' Liberty power (40.0 mW for ten) in place of the specification's 18.4 mW makes each
  partition 1.85 times heavier. With the current spread over the straps this moves the own check's worst pin by
  only 0.2 mV (VDD) and 1.1 mV (VSS), because that pin is a top cell whose drop lies mostly in its own rails. It
  counts fully once the current sits on the centre line.
- Sources. The own check gives the solver each 16 um pad as a square, and the solver feeds every M9 shape that
  the square touches. The inner straps of the two neighbouring pairs of the rail end exactly at the pad's edge
  (pad centre plus and minus 8.0 um), so each pad fed four straps where it covers two. This is a fault of the own
  check (see Fix).
- M8 and M9. Sign-off takes the M7 value for both layers, the own check the extraction rules', so sign-off's are
  19 % and 13 % higher.

What is left, 0.31 mV (VDD) and 0.80 mV (VSS), lies in how each solver meshes the grid. Sign-off builds 1.38
million resistors per rail and the own solver 0.62 million, and they place the M5 nodes of a stack's landing
differently: the centre node lies 0.30 um (VDD) and 1.88 um (VSS) from the nearest stack node in sign-off's mesh,
and 0.11 um and 1.69 um in the own solver's. Neither solver lets us change this, so it was not tested further.

Drop at fixed pins
------------------

.. list-table::
   :header-rows: 1

   * - pin
     - sign-off
     - own check
     - own solver with P, R, S and C
   * - ``u_pipe2`` centre, VDD
     - 11.83 mV
     - 0.83 mV
     - 11.52 mV
   * - ``rebuffer3440`` (209.5, 242.7), VDD, sign-off's worst top cell
     - 6.69 mV
     - 1.42 mV
     - 6.74 mV
   * - ``clkbuf_5_5__f__06284_``, VDD, the own check's worst
     - 2.29 mV
     - 2.62 mV
     - 2.78 mV
   * - ``u_pipe4`` centre, VSS
     - 10.98 mV
     - 1.87 mV
     - 10.18 mV
   * - ``clkbuf_leaf_43__06287_``, VSS, the own check's worst
     - 3.35 mV
     - 3.12 mV
     - 3.28 mV

At the own check's worst pins the two tools agree within 15 %. The gap is the partitions' centres.

Neither tool reports a drop per layer. We took each layer's share from the own solver, with that layer's
resistance 10 % up and 10 % down in turn (64 runs). Because a static drop scales with the resistances, the shares
add up to the drop within 2 %.

.. list-table::
   :header-rows: 1

   * - layers
     - own check, VDD worst (2.62 mV)
     - own check, VSS worst (3.12 mV)
     - P, R, S and C, ``u_pipe2`` VDD (11.52 mV)
     - P, R, S and C, ``u_pipe4`` VSS (10.18 mV)
   * - M1 to M4, V1 to V4 (cell rails and their stacks)
     - 70 %
     - 21 %
     - 0 %
     - 0 %
   * - M5
     - 7 %
     - 14 %
     - 25 %
     - 51 %
   * - V5 to V7, M6, M7 (stacks to M8)
     - 13 %
     - 13 %
     - 10 %
     - 10 %
   * - M8
     - 0 %
     - 23 %
     - 18 %
     - 19 %
   * - V8
     - 1 %
     - 4 %
     - 4 %
     - 3 %
   * - M9
     - 9 %
     - 26 %
     - 44 %
     - 17 %

Fix
---

The own check now passes each pad to the solver 10 nm smaller, so that a strap which only meets the pad's edge is
not fed, and it fails on a pad that covers no shape of its rail's top layer. The solver still feeds the grid from
such a pad, without a warning, and the committed check passed with the first VDD pad at x = -100 um and gave the
same figures. ``make check-ir-drop-faults`` now also runs the top with that pad and must fail on it. On the
outputs of ``top_release_01``:

.. list-table::
   :header-rows: 1

   * - own check, top, 1.25 times peak
     - committed
     - pads fixed
   * - func, VDD / VSS
     - 0.520 / 0.619 %
     - 0.585 / 0.794 %
   * - shift, VDD / VSS
     - 0.335 / 0.403 %
     - 0.361 / 0.468 %
   * - partition, func / shift (VSS)
     - 0.270 / 0.068 %
     - 0.270 / 0.068 %

The partition has no pads and is unchanged. The top stays well within its 2.5 %.

We kept the own check's spread of a partition's current over its straps. The partition's cells and memories draw
along the whole straps, so the spread is nearer the layout, and sign-off's figure stays the pessimistic one.

Not done
--------

- No sign-off run. The comparison read the outputs of ``top_release_01``.
- The meshing difference was not isolated, and shift has no sign-off figure to compare with.
- The corrected check's figures were then taken into the README, the integration notes and the IR maps in
  ``runs/`` from ``make signoff``'s run on ``553d415`` (``runs/make_signoff_01.rst``), which gave the figures above.
