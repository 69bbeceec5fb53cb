Rate banks 02: the least rate over 64 draws of the banks traffic
================================================================

The ``banks`` run of ``rate_banks_01`` gave 989 to 999 milli with the ingress entries in two banks at seeds 1 to 4.
Those are four draws, not a figure that such traffic gets, so we now state the least rate over 64 draws of the
traffic below, and ``make rate-bench`` holds every draw to it. No RTL change was made.

Traffic
-------

In every cycle ``c``:

* Every pipeline ``p`` offers a cell of size 1 with ``desc_valid`` high. Its ingress port is random over 16, and
  its group is ``port + 1`` or ``port + 5`` (mod 8) at random, so its ingress entry is in bank 1 or 3. Its
  destination is ``(p + c) mod 8`` and its egress entry is in bank ``c mod 4``.
* Every release link ``d`` offers the oldest accepted cell of source ``(d + c) mod 8``. A release that is not
  taken is offered again in that source's next turn.
* ``verdict_ready`` is high, the ingress entries, all egress entries of ports 0 to 14 and both pools are open, and
  every cell is accepted.

The release pools are filled with 128 cells of every source before the releases start. The releases then run for
600 cycles, and the rate is measured over the next 3,000. With one bank the groups are ``port[1:0]`` or
``port[1:0] + 4``.

Testbench fixes
---------------

The run of ``rate_banks_01`` left this traffic in several places, and ``45ab6ed`` fixes each of them:

* A cell held by ``desc_ready`` kept the destination and egress bank of its first offer cycle. It is now
  addressed anew in every offer cycle.
* Release link ``d`` took source ``d + c - 1`` in cycle ``c``, one cycle behind the cells.
* A release that was not taken stayed on its link in the next cycle, so that link fell out of the rotation.
* The pools were 64 cells deep in all when the releases started. A link without a cell of its source released
  another source's instead (34 such releases in the window at seed 2).
* The egress thresholds and the ingress pool size were left at their reset value of zero.
* A cell that was not accepted went unnoticed.

In the warm-up and the window the run now fails on a cell or release off the traffic, a cell that is not accepted,
and a link that runs out of cells. Each of the first two checks was seen to fire on a build with its fault put back
(release source ``d + c - 1``, and a held cell left at its first address).

.. code-block:: sh

   make rate-bench                        # seeds 1 to 64, four draws at a time
   make rate-bench RATE_FLOOR_2=989       # must fail

Results
-------

On RTL ``fc1c49a`` (unchanged at ``d9244b3``), testbench ``45ab6ed``. ``2 banks`` and ``1 bank`` are ``bank_rate_milli``,
``desc/release`` the lowest descriptor and release rates over the eight pipelines, and ``low`` the pipeline-cycles
with ``desc_ready`` low in the window.

   ====  =======  ============  ===  ======  ============  =====
   seed  2 banks  desc/release  low  1 bank  desc/release  low
   ====  =======  ============  ===  ======  ============  =====
   1     999      999/1000      7    587     634/587       8,262
   2     999      999/1000      3    599     640/599       8,472
   3     999      999/1000      2    591     629/591       8,398
   4     999      999/1000      4    600     643/600       8,311
   5     999      999/1000      4    599     637/599       8,409
   6     999      999/1000      4    604     634/604       8,523
   7     999      999/1000      3    600     643/600       8,276
   8     974      974/1000      608  603     637/603       8,374
   9     999      999/1000      2    610     639/610       8,439
   10    999      999/1000      1    603     644/603       8,263
   11    999      999/1000      3    601     625/601       8,532
   12    999      999/1000      5    616     641/616       8,408
   13    999      999/1000      3    601     638/601       8,271
   14    999      999/1000      4    599     629/599       8,417
   15    999      999/1000      2    598     637/598       8,280
   16    993      993/1000      130  605     639/605       8,319
   17    999      999/1000      4    578     638/578       8,288
   18    998      998/1000      13   590     630/590       8,464
   19    999      999/1000      6    562     634/562       8,221
   20    999      999/1000      2    605     641/605       8,363
   21    999      999/1000      2    607     636/607       8,467
   22    999      999/1000      4    602     641/602       8,417
   23    999      999/1000      5    581     638/581       8,431
   24    999      999/1000      3    599     644/599       8,354
   25    999      999/1000      4    594     636/594       8,422
   26    999      999/1000      3    595     632/595       8,330
   27    999      999/1000      6    598     636/598       8,349
   28    999      999/1000      4    602     635/602       8,387
   29    999      999/1000      3    599     635/599       8,379
   30    999      999/1000      4    592     628/592       8,384
   31    999      999/1000      3    583     637/583       8,190
   32    999      999/1000      2    599     639/599       8,284
   33    999      999/1000      7    595     633/595       8,490
   34    999      999/1000      4    603     639/603       8,315
   35    999      999/1000      4    588     634/588       8,351
   36    999      999/1000      3    610     633/610       8,497
   37    999      999/1000      7    573     642/573       8,384
   38    999      999/1000      2    581     643/581       8,358
   39    999      999/1000      2    597     630/597       8,502
   40    999      999/1000      5    585     642/585       8,290
   41    999      999/1000      7    600     641/600       8,420
   42    999      999/1000      4    596     642/596       8,240
   43    999      999/1000      2    590     638/590       8,446
   44    998      998/1000      4    598     639/598       8,372
   45    999      999/1000      4    601     642/601       8,268
   46    999      999/1000      7    609     635/609       8,393
   47    999      999/1000      5    594     634/594       8,468
   48    999      999/1000      4    606     646/606       8,285
   49    998      998/1000      8    596     640/596       8,344
   50    1000     1000/1000     0    603     629/603       8,366
   51    958      958/1000      983  602     637/602       8,350
   52    999      999/1000      3    595     631/595       8,445
   53    999      999/1000      2    599     637/599       8,442
   54    999      999/1000      1    606     635/606       8,480
   55    994      994/1000      122  598     632/598       8,475
   56    999      999/1000      3    608     645/608       8,407
   57    995      995/1000      87   586     643/586       8,347
   58    999      999/1000      3    594     644/594       8,378
   59    999      999/1000      4    604     630/604       8,479
   60    999      999/1000      1    592     635/592       8,422
   61    999      999/1000      1    600     644/600       8,257
   62    999      999/1000      3    593     635/593       8,338
   63    999      999/1000      4    609     639/609       8,414
   64    999      999/1000      4    598     638/598       8,392
   ====  =======  ============  ===  ======  ============  =====

Every draw ends with BENCH FAIL on its rate and on nothing else, except seed 50 with two banks, which reads 1000
and passes. The releases run at 1000 in every two-bank draw.

==============  ==========================  ======================  ==========================
ingress banks   draws at each figure        least (seed)            ``rate_banks_01``, seeds 1 to 4
==============  ==========================  ======================  ==========================
two             55 at 999, 3 at 998, one    958 (51)                999, 989, 999, 999
                each at 1000, 995, 994,
                993, 974 and 958
one             562 to 616                  562 (19)                604, 591, 594, 609
==============  ==========================  ======================  ==========================

At seeds 1 to 4 the fixed run reads 999, 999, 999, 999 with two banks and 587, 599, 591, 600 with one.
The least figures are 958 with the entries in two banks and 562 with them in one. They are the least of 64 draws,
and they are not a bound. The two-bank draws have a long tail: 974 was the least of seeds 1 to 32 and stood alone,
and 958 is the least of seeds 33 to 64 and stands alone again. A small change of the traffic's timing also moves a
draw between 999 and the tail. Seed 8 reads 999 when held cells keep their first address, and seed 51 reads 998
when in addition the release rotation runs one cycle late.

In the two-bank draws below 998 the eight pipelines lose the same number of cycles to within one. Counting in a
build with probes in the testbench (not committed), at seed 51 ``desc_ready`` falls for single cycles because the
intake's tracker count reaches ``TRACKER_DEPTH``, while the ingress view is not ready in at most one cycle of the
window in each pipeline and the request input queues never hold a message. The mean tracker count over the window is 19.06 at seed
51 and 18.0 at seed 1, so the reservation loop runs about one cycle longer in those draws and the 21 entries leave
none spare for it. Where that cycle is spent was not found.

``make rate-bench`` with ``RATE_FLOOR_2=989`` failed on two draws:

.. code-block:: text

   banks 2 seed 8: bank_rate_milli 974, release_rate_milli 1000, desc_ready_low_cycles 608, BENCH FAIL, FAIL, below 989
   banks 2 seed 51: bank_rate_milli 958, release_rate_milli 1000, desc_ready_low_cycles 983, BENCH FAIL, FAIL, below 989
   rate-bench: banks 2 least 958 (floor 989), banks 1 least 562 (floor 562), FAIL

With the settled floors (``RATE_FLOOR_2`` 958, ``RATE_FLOOR_1`` 562) it passed in 19 minutes 12 seconds, with
each draw's figures equal to those above:

.. code-block:: text

   rate-bench: banks 2 least 958 (floor 958), banks 1 least 562 (floor 562), PASS

A deeper tracker
----------------

A copy of the RTL with ``TRACKER_DEPTH`` at 24 in place of 21 (scratch build, not committed) ran the five two-bank
draws below 998 again:

==== ===================== =====================
seed 21 entries            24 entries
==== ===================== =====================
8    974 (608 low)         999 (7 low)
16   993 (130 low)         998 (8 low)
51   958 (983 low)         999 (8 low)
55   994 (122 low)         999 (5 low)
57   995 (87 low)          999 (3 low)
==== ===================== =====================

So the tail is the tracker's, and 24 entries, within the accepted 16 to 32, would lift these draws to the others'
999. That is a change of the partition's RTL and of both layouts, which was not made, and the other 59 draws were
not run at 24.

What this leaves
----------------

The specification's rate is still missed with the ingress entries in two banks and in one, and the miss stays in
``signoff/pending`` (``throughput_banks``). What was not run:

* No seed beyond 64. Because of the tail, more draws may give a figure below 958.
* ``+banks=4`` only at seed 2, where it reads 1000 with ``desc_ready`` never low.
* The other twelve runs only at their default seeds, where all pass on the same build, and the ``classes`` run
  at seeds 1 to 20, which reads as before: 995 milli in its uniform phase at seeds 8, 9 and 18 and 1000 at the
  others.
* The window's start state was not varied beyond the seed (pool depth 128 and a warm-up of 600 cycles only).
* Why the reservation loop is one cycle longer in the tail draws.
