Rate banks 01: the sustained rate with the ingress entries in two banks and in one
==================================================================================

The ingress view keeps its counters in four banks, and a lookup owns its bank's read port. A credit to another
entry of that bank drains only in a cycle without a lookup there, so traffic whose ingress entries fall in one or
two banks fills a remote-credit queue and stops the view. The ``classes`` run's uniform phase is back to priority
groups ``port + 1`` or ``port + 5`` (``ce7aba8``), which put its entries in banks 1 and 3, and the testbench's new
``banks`` run (``3c526f9``) measures the rate directly. No RTL change was made for it.

The ``banks`` run offers a cell of size 1 on every descriptor link in every cycle, from a random ingress port, to
destination ``p + c`` in offer cycle ``c``, with the egress entry in bank ``c mod 4``. Release link ``d`` takes a
cell of source ``d + c`` in cycle ``c``. Thresholds and pools are open, so every cell is accepted, and
``verdict_ready`` stays high. After 600 offered cells it measures 3,000 cycles.

.. code-block:: sh

   make rate-bench
   build/rate/obj/Vadm_tb +test=classes +seed=N        # N = 1 to 20, the same build

Results
-------

Both on RTL ``fc1c49a`` (the testbench of ``3c526f9``).

.. list-table::
   :header-rows: 1

   * - ingress banks
     - seed
     - ``bank_rate_milli``
     - lowest descriptor / release rate
     - ``desc_ready`` low, pipeline-cycles
   * - two (``port + 1`` or ``port + 5``)
     - 1, 2, 3, 4
     - 999, 989, 999, 999
     - 999/1000, 989/991, 999/1000, 999/1000
     - 4, 68, 6, 7
   * - one (``port[1:0]`` or ``port[1:0] + 4``)
     - 1, 2, 3, 4
     - 604, 591, 594, 609
     - 643/604, 648/591, 641/594, 631/609
     - 8,324, 8,285, 8,418, 8,507

Every run ends with BENCH FAIL on its rate, and on nothing else. With the entries in all four banks (``+banks=4``,
seeds 1 to 4, not part of the target) the run reads 1000 and ``desc_ready`` is never low, so neither the egress
side nor the release order limits it. With one bank the release links fall behind the descriptors, because the
ingress credits of the releases wait in the same bank.

The ``classes`` run reads ``single_class_milli`` 1000 at all seeds 1 to 20, and ``uniform_milli`` 1000 except at
seeds 8, 9 and 18, which read 995 and fail. Sign-off's bench job runs ``classes`` without a seed, where it reads 1000.

What this leaves
----------------

The specification's rate of one admission, one release and one rollback per cycle and pipeline is missed for
traffic whose ingress entries fall in one or two banks. Meeting it would take more read and write bandwidth per
bank than the one-read, one-write register files give (design review V3), which is a change of the partition's
architecture and layout and was not attempted. The miss stands in ``signoff/pending`` (``throughput_banks``), in
*Creedite-ADM interface*, Throughput, and in the integration notes. The ``banks`` run is not one of the sign-off's
twelve, since the bench holds twelve runs at most.
