Partition sign-off 04: the partition at 21 tracker entries
==========================================================

The partition was rebuilt from RTL ``a7a6ab1`` (registered crossbar match, ``TRACKER_DEPTH`` = 21, checks armed by a
reset of the minimum length) with the flow of commit ``62eff48``, at eight threads, and signed off as a whole with
``signoff run signoff/adm_pipe.toml -j 4 --record`` (30.5 min, 5.5 GB). The memories' cells of its GDS now carry the
pin rectangles of the kit's LEFs (``flow/scripts/memory_pins_gds.py``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``pipe_signoff_03`` (RTL ``c746436``)
     - ``pipe_signoff_04`` (RTL ``a7a6ab1``)
   * - setup, worst of all modes at SS
     - +1.5 ps
     - +3.9 ps
   * - hold, worst at FF
     - +3.8 ps
     - +1.7 ps
   * - synthesis cells
     - 35,869
     - 35,886
   * - flow's routed report: instances, hold buffers, SLVT
     - 42,889 placed cells
     - 44,803, 3,293 (3.9 % of cell area), 12.2 %
   * - power at the workload
     - 65.6 mW
     - 65.6 mW
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL on gatesim only (26 checks passed)

The one failure is the gate-level ``classes`` run at seed 2, on both netlists::

    synth/test=classes fails from seed2: BENCH FAIL, after: MISMATCH cycle 1354: uniform_milli is 995, below 1000

The RTL bench gives the same figure at seeds 2 and 6 and 1000 at seeds 1, 3, 4, 5 and 7, so the gate-level netlist
is not at fault. The uniform phase loses one cycle in its window. Copies of the RTL at 22 and 23 tracker entries,
outside the repository, read the same 995 at seeds 2 and 6 and 1000 at the other eight of seeds 1 to 10, so the
tracker's depth is not the limit. The lost cycle is still to be found, in the crossbar's collisions or in the
bench's release pattern. It is listed in ``signoff/pending``.

DRC passed on the 36 of 150 windows that the run drew. The top's run later found markers between the kit's pin
rectangles inside the memories' cells (``top_signoff_01``), which these windows did not reach.
