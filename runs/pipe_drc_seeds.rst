Partition DRC draws: windows over the memories
==============================================

The kit has no layout for the partition's four memory types. The partition's GDS carries their supply pin
rectangles and those signal pins that the routed wires cover, drawn into the memories' cells by
``flow/scripts/memory_pins_gds.py``. The sign-off DRC runs the deck on 36 of the die's 150 windows (10 columns by
15 lines of 9.245 x 9.939 um on the GDS outline), and the draw favours squares with many signal wires, so the
memories are seldom inside one. We drew further windows on the GDS built from commit ``90fb018`` (the RTL and flow
of ``89501a8``, GDS sha256 ``e877c8b8...``, the file that the whole run of this commit read), one seed at a time:

.. code-block:: sh

   signoff run signoff/adm_pipe.toml --only drc --seed N -j 2 --out OUT

The run names its windows only as files (``drc/windowN.gds``) and gives no boxes. ``checks/drc_windows`` places
each window's file on the grid of squares, reads the memories' outlines from the DEF and their pin edges (the
signal pins on M4 at the memory's left edge) from the kit's LEFs, and lists which runs covered each memory. Every
marker of each run's ``drc/violations.txt`` lies inside a square placed this way. The check fails on a folder with
no window files (``DRC-WINDOWS FAIL: .../drc: no window list (window*.gds)``), on a window file cut short and on a
run that read another GDS, each with exit 2.

.. list-table::
   :header-rows: 1

   * - seed
     - windows
     - memories inside
     - markers, judged / stock
     - verdict
     - minutes
   * - none (whole run)
     - 36 of 150
     - ingress thresholds
     - 0 / 28,296
     - pass
     - 43.6 (``-j 5``)
   * - 1
     - 36 of 150
     - none
     - 0 / 28,992
     - pass
     - 22.6
   * - 2
     - 36 of 150
     - ingress thresholds, egress banks 2 and 3 (both at the pin edge)
     - 0 / 27,761
     - pass
     - 22.6
   * - 3
     - 36 of 150
     - ingress thresholds (twice, once at the pin edge)
     - 30 (M4.S.2) / 29,412
     - FAIL
     - 22.4
   * - 4
     - 36 of 150
     - ingress thresholds
     - 0 / 28,062
     - pass
     - 20.6
   * - 5
     - 36 of 150
     - ingress thresholds
     - 0 / 28,723
     - pass
     - 22.1
   * - 6
     - 36 of 150
     - egress banks 2 and 3 (both at the pin edge, bank 3 in two windows)
     - 0 / 27,954
     - pass
     - 21.8

Stock markers are those of the rules that stock blocks break too (LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3,
M4.S.4, M4.S.5, V0.S.1, V2.M3.AUX.2, and one GATE.ACTIVE.S.4 at seeds 1, 2, 4 and 5). After the seven draws,
three of the ten memories have lain inside a window, and seven never have:

.. list-table::
   :header-rows: 1

   * - memory
     - type
     - inside a window at
     - pin edge inside at
   * - ingress thresholds
     - ``fakeram7_128x64``
     - whole run, seeds 2, 3, 4, 5
     - seed 3
   * - egress banks 2 and 3
     - ``fakeregfile_64x64``
     - seeds 2, 6
     - seeds 2, 6
   * - egress banks 0 and 1
     - ``fakeregfile_64x64``
     - never
     - never
   * - egress thresholds
     - ``fakeram7_256x32``
     - never
     - never
   * - ingress banks 0 to 3
     - ``fakeregfile_32x46``
     - never
     - never

The ingress banks and the egress threshold memory stand in column 9 at the die's right edge, and the egress banks
in column 0. Their squares hold few signal wires. Of the 252 windows drawn, 7 fell in column 0 and 6 in column 9,
against about 25 a column for an even draw, and none of those in column 9 reached a memory.

Seed 3 fails on the ingress threshold memory's pin edge (``fakeram7_128x64``, placed ``FN``, pins at x = 55.6 um):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1345 s
           fail rule/M4.S.2: 30 of 'Min. horizontal spacing between M4 : 40nm' at (55.55, 145.88) in adm_pipe,
           (55.58, 145.88) in adm_pipe, (55.58, 143.58) in adm_pipe and 27 more; stock blocks have none

The 30 markers are the two edges of 15 gaps of 24 nm between a signal pin square (55.576 to 55.600 um) and an M4
supply strap of the memory's cell that ends at 55.552 um on the same track. The LEFs of both ``fakeram7`` types
start their M4 supply straps 48 nm from the pin edge, 24 nm from the pin squares, where the ``fakeregfile`` types
start them at 96 nm. A space check of 40 nm on M4 inside each memory cell of this GDS (KLayout, not the deck) finds
31 such gaps in ``fakeram7_128x64`` and 17 in ``fakeram7_256x32``, and none in either ``fakeregfile``. The passing
draws on this GDS missed these pin edges, so the partition's DRC passes only by the draw. The gaps are of the
kind that ``top_signoff_01`` found in the memories' cells at the top level.

Not checked here: seven memories were never inside a window, so the deck has not seen the egress threshold
memory's pin edge, where the same 17 gaps are expected, nor any ingress bank. Seeds 7 to 12 were not run,
since each draw took 20.6 to 22.6 minutes at two threads. Markers were counted in the windows only, and no run
covered the whole die. The M4.S.2 gaps are not mended here.

Fix
---

The GDS script now draws a supply strap's end back to 40 nm from any signal pin in its track (``d8a3dc5``). It
shortened 34 straps of ``fakeram7_128x64`` and 19 of ``fakeram7_256x32`` by 16 nm, and none of the ``fakeregfile``
types. On the GDS rebuilt from the same routed database, a KLayout space check of 40 nm on M4 within 0.3 um of every
memory (our own diagnostic, not the deck) found 48 gaps across a vertical edge before and none after, and every
V3 and V4 cut over a memory still lands on M4. The deck's verdict on the new GDS is that of the release runs
(README), whose draws are listed there; the seeds above were not drawn again on it.

Draws on the mended GDS
-----------------------

We drew further windows on the partition's GDS built from ``d8a3dc5`` (sha256 ``d404bd89ef469a13...``, DEF
``722e7d317d8ad7da...``), the files that the release run ``pipe_release_01`` read, at the state of ``e9fa62b``.
Each seed ran alone with the command above at two threads, from seed 7 on. After each draw ``checks/drc_windows``
was run on every run made on this GDS, the release run included.

.. list-table::
   :header-rows: 1

   * - seed
     - windows
     - memories inside
     - markers, judged / stock
     - verdict
     - minutes
   * - none (``pipe_release_01``)
     - 36 of 150
     - ingress thresholds
     - 0 / 28,296
     - pass
     - 36.8 (``-j 6``)
   * - 7
     - 36 of 150
     - ingress thresholds, ingress banks 0 and 1 (both at the pin edge)
     - 0 / 27,155
     - pass
     - 21.5
   * - 8
     - 36 of 150
     - ingress thresholds (at the pin edge), egress bank 1 (at the pin edge)
     - 0 / 28,024
     - pass
     - 21.5
   * - 9
     - 36 of 150
     - ingress thresholds, ingress banks 0 and 1 (both at the pin edge)
     - 0 / 28,163
     - pass
     - 20.2
   * - 10
     - 36 of 150
     - ingress thresholds (three windows, one at the pin edge), ingress bank 1 (at the pin edge)
     - 0 / 27,620
     - pass
     - 20.1
   * - 11
     - 36 of 150
     - ingress thresholds
     - 0 / 28,146
     - pass
     - 20.7
   * - 12
     - 36 of 150
     - ingress thresholds (twice, once at the pin edge)
     - 0 / 28,757
     - pass
     - 20.9
   * - 13
     - 36 of 150
     - ingress thresholds
     - 0 / 28,564
     - pass
     - 21.7
   * - 14
     - 36 of 150
     - egress bank 2 (at the pin edge)
     - 0 / 28,117
     - pass
     - 20.9
   * - 15
     - 36 of 150
     - ingress thresholds
     - 0 / 28,290
     - pass
     - 24.1
   * - 16
     - 36 of 150
     - ingress thresholds (twice, once at the pin edge)
     - 0 / 27,989
     - pass
     - 21.9

No draw on this GDS has a judged marker. After the eleven draws, five of the ten memories have lain inside a
window, each also at its pin edge, and five never have:

.. list-table::
   :header-rows: 1

   * - memory
     - type
     - inside a window at
     - pin edge inside at
   * - ingress thresholds
     - ``fakeram7_128x64``
     - whole run, seeds 7 to 13, 15, 16
     - seeds 8, 10, 12, 16
   * - ingress banks 0 and 1
     - ``fakeregfile_32x46``
     - bank 0 at seeds 7, 9, bank 1 at seeds 7, 9, 10
     - the same
   * - egress bank 1
     - ``fakeregfile_64x64``
     - seed 8
     - seed 8
   * - egress bank 2
     - ``fakeregfile_64x64``
     - seed 14
     - seed 14
   * - egress banks 0 and 3
     - ``fakeregfile_64x64``
     - never
     - never
   * - egress thresholds
     - ``fakeram7_256x32``
     - never
     - never
   * - ingress banks 2 and 3
     - ``fakeregfile_32x46``
     - never
     - never

As on the earlier GDS, the edge columns are seldom drawn: of the 396 windows of these runs, 6 fell in column 0
and 14 in column 9, against about 40 a column for an even draw.

The mended straps leave one kind of stock marker at the ingress threshold memory's pin edge. Seed 8 found 26
M4.S.3 markers there (``Min. horizontal tip-to-tip spacing between two M4 on adjacent tracks : 40nm``), and seeds
10, 12 and 16 found 32, 8 and 8. They come in pairs at x = 55.552 and 55.576 um. A supply strap of the memory's
cell, 96 nm wide, still ends at 55.552 um where no signal pin shares its track, and the pin squares of the tracks
just above and below it start at 55.576 um, a tip-to-tip gap of 24 nm. The deck counts M4.S.3 among the rules that
stock blocks break, so the draws pass. The strap script was not changed here.

Coverage at the top
-------------------

The top's GDS holds the partition's cell eight times, so each of the 80 memories lies in one of the eight copies
(``u_pipe0`` to ``u_pipe7``, placed ``N`` in the upper row and ``FS`` in the lower). ``checks/drc_windows`` takes
the partition's DEF and GDS with ``--partition``, places the partition's memories in the partition's outline and
then through each instance into the top, and names them ``u_pipeN/<memory>`` (``make check-drc-windows-top``, run
folders in ``DRC_RUNS_TOP``). The partition's DEF is not an input of the top's run, so the check ties it to the
layout itself: the partition's cell, in its own GDS and in the top's, must place every memory of the DEF at the
DEF's box and no other memory. Each DEF or GDS file that a run read must be one of the files given, and the given
DEF and GDS must be among them. Window files are now read one at a time, since the top's run leaves 3.3 GB of
them.

The deck's zone is now taken as 0.601 um. In ``top_gds_01``, ``window22`` holds 241 via cuts whose left edge lies
at x = 100.161 um, 0.07 nm beyond the exact zone of its square (99.56093 + 0.6 um), because the deck puts the window
edges on the nanometre. The partition's listing of the release run is the same with either value.

On ``top_gds_01`` (284 of 1,419 windows, 0 judged and 323,420 stock markers) 53 of the 80 memories lay inside a
window, 29 of them at their pin edge. At most 64 shapes of a window's file lie off the square it is placed on. In
six windows over a memory, where the file holds mostly M4 straps that cross the square's edge, up to 85 % of them
also touch the next square. By the partition's own memories, taken over the eight copies:

.. list-table::
   :header-rows: 1

   * - memory
     - inside a window in
     - pin edge inside in
   * - ingress thresholds
     - every copy
     - every copy
   * - egress thresholds
     - ``u_pipe0`` to ``u_pipe4``, ``u_pipe6``, ``u_pipe7``
     - ``u_pipe1``, ``u_pipe3``, ``u_pipe4``, ``u_pipe6``
   * - egress bank 0
     - ``u_pipe1`` to ``u_pipe7``
     - ``u_pipe3``, ``u_pipe4``, ``u_pipe6``
   * - egress bank 1
     - ``u_pipe1``, ``u_pipe5``, ``u_pipe7``
     - none
   * - egress bank 2
     - ``u_pipe1``, ``u_pipe3`` to ``u_pipe5``, ``u_pipe7``
     - ``u_pipe1``, ``u_pipe4``, ``u_pipe7``
   * - egress bank 3
     - ``u_pipe1`` to ``u_pipe3``, ``u_pipe5``, ``u_pipe7``
     - ``u_pipe1``, ``u_pipe2``
   * - ingress bank 0
     - ``u_pipe0``, ``u_pipe2``, ``u_pipe4`` to ``u_pipe6``
     - the same five
   * - ingress bank 1
     - ``u_pipe0``, ``u_pipe2``, ``u_pipe4``, ``u_pipe6``, ``u_pipe7``
     - ``u_pipe0``, ``u_pipe7``
   * - ingress bank 2
     - ``u_pipe0``, ``u_pipe2``, ``u_pipe6``, ``u_pipe7``
     - ``u_pipe7``
   * - ingress bank 3
     - ``u_pipe0``, ``u_pipe2``, ``u_pipe4``, ``u_pipe6``
     - ``u_pipe6``

The 27 memories never inside a window are the egress banks of ``u_pipe0``, the ingress banks of ``u_pipe1`` and
``u_pipe3``, egress banks 1 and 2 of ``u_pipe2``, egress bank 1 of ``u_pipe3``, egress banks 1 and 3 and ingress
bank 2 of ``u_pipe4``, the egress thresholds and ingress banks 1 to 3 of ``u_pipe5``, egress banks 1 to 3 of
``u_pipe6`` and ingress banks 0 and 3 of ``u_pipe7``, so the check fails at the top too (exit 1). The deck did see
the egress threshold memory's pin edge on the mended GDS, in four copies, with no M4.S.2 marker. The stock
markers over the memories are the top's via rules over them (V5.M6.AUX.2, V6.M7.AUX.2, V7.M8.AUX.2), two M5.S.5, and
M4.S.3 at the pin edges of both ``fakeram7`` types, 2 to 27 a window.

The check fails with exit 2 on a partition DEF whose memories differ from its GDS (the ingress threshold memory
moved by 20 nm: ``the memories of cell adm_pipe differ from the DEF's, first at ('fakeram7_128x64', (38.9, 127.44,
55.62, 149.04))``), on the top's DEF without ``--partition`` (``no fakeram7_*, fakeregfile_* or partition
component``) and on a run that read another top DEF or GDS (``top_signoff_02``: ``the run read another GDS than
build/pnr/adm_top/final/adm_top.gds``). The partition's failure on a run folder without window files is kept.

``top_gds_01`` itself no longer matches the top's files. The top's DEF and GDS were rebuilt after we listed it,
with the partitions placed as before, and ``make check-drc-windows-top`` on that run now stops with ``the run read
another DEF than build/pnr/adm_top/final/adm_top.def``. The listing above was made on the files
that ``top_gds_01`` read (top DEF ``78b28121...``, GDS ``4e565928...``), by the change before its last edits, which
added the test of the top's own copy of the partition cell and the default top cell and leave the listing alone.
Coverage of the rebuilt top needs a new DRC run of the top, which was not made here.

Not checked here: five of the partition's ten memories have never been inside a window of a partition draw on the
mended GDS, among them the egress threshold memory, whose pin edge the deck saw only at the top. Each draw took 20.1
to 24.1 minutes at two threads, so draws ran until the time set aside for them ended. Markers were counted in the
windows only, and no run covered the whole die. The first draw of seed 15 was stopped from outside after 13
minutes and left no report, and seed 15 was drawn again.

Draws on the layout of ``e5f18af``
----------------------------------

The partition was built again at ``e5f18af``, whose final stage repairs the group clock spread, at the flow's eight
threads (GDS sha256 ``a30fd023456aa767...``, DEF ``7d04dd36c8f448f8...``). The die, the GDS outline and the boxes
of the ten memories are those of the mended GDS, so the 150 squares and the memories in them are unchanged. We
drew windows on this layout with the command above at two threads, in a clone at ``e5f18af``.

A seed draws the same squares on both layouts. Seeds 7 to 16 and the release run's draw placed their 36 windows on
exactly the squares they used on the mended GDS (three of them in another order), and drew the same memories.

Each seed was screened on its draw before it was run to the end. A run writes its 36 window files 1.3 to 3.0
minutes after it starts, before the deck runs on them. Once the deck's first command file appeared, we paused the
run and placed its window files on the squares with the functions of ``checks/drc_windows`` (a scratch script,
not in the repository). Then:

- a run whose windows held only memories already inside a window of a seed run fully on this layout (or running)
  was stopped after its draw,
- a run that added a memory was resumed and ran to the end.

Seed 36 added a memory while seed 29 held the one full run allowed beside the top's sign-off, so it was stopped
after its draw and run again from the start when seed 29 ended. It drew the same windows again. For all seven full runs
the check below placed the windows on the squares found by the screen, in the same order. We tried 54 draws, in
the order seeds 17 to 40, seeds 7 to 16, the release run's draw and seeds 41 to 59. Screening ended at seed 59,
after seed 52 had added the last memory.

.. list-table::
   :header-rows: 1

   * - seed
     - windows
     - memories inside
     - markers, judged / stock
     - verdict
     - minutes
   * - 17
     - 36 of 150
     - ingress thresholds, egress bank 0 (at the pin edge), egress bank 1
     - 0 / 28,736
     - pass
     - 23.8
   * - 19
     - 36 of 150
     - ingress thresholds (at the pin edge), egress bank 3 (at the pin edge)
     - 0 / 28,328
     - pass
     - 19.9
   * - 20
     - 36 of 150
     - ingress thresholds (at the pin edge), egress banks 1 and 2 (both at the pin edge)
     - 0 / 27,633
     - pass
     - 20.3
   * - 21
     - 36 of 150
     - ingress thresholds (twice, once at the pin edge), egress bank 3, ingress bank 1 (both at the pin edge)
     - 0 / 27,527
     - pass
     - 20.4
   * - 29
     - 36 of 150
     - ingress thresholds (twice, once at the pin edge), egress bank 3, egress thresholds, ingress bank 3 (all
       three at the pin edge)
     - 0 / 26,913
     - pass
     - 20.7
   * - 36
     - 36 of 150
     - ingress thresholds, ingress bank 0, egress bank 2 (both at the pin edge)
     - 0 / 27,628
     - pass
     - 22.9
   * - 52
     - 36 of 150
     - ingress thresholds, ingress banks 2 and 3 (all three at the pin edge)
     - 0 / 27,747
     - pass
     - 20.8

The minutes are those of the report's drc check. They include the pause for the screen, under a minute, except
at seed 36. The other 47 draws were stopped after their draw, because each held only memories that a full run
already held:

.. list-table::
   :header-rows: 1

   * - memories inside the draw
     - seeds stopped after their draw
   * - none
     - 43, 45, 54
   * - ingress thresholds
     - 11, 12, 13, 15, 16, 18, 24, 27, 28, 30, 31, 33, 35, 38, 41, 42, 46, 47, 50, 51, 55, 57, release run's draw
   * - ingress thresholds, ingress bank 1
     - 10
   * - ingress thresholds, ingress banks 0 and 1
     - 7, 9, 58
   * - ingress thresholds, egress bank 1
     - 8, 37, 48
   * - ingress thresholds, egress bank 2
     - 32, 44
   * - ingress thresholds, egress bank 3
     - 23, 39, 53
   * - ingress thresholds, egress banks 2 and 3
     - 25, 26
   * - ingress thresholds, egress banks 0 and 2
     - 34
   * - ingress thresholds, ingress banks 0 and 1, egress bank 0
     - 56
   * - egress bank 1
     - 49
   * - egress bank 2
     - 14
   * - egress bank 3
     - 22
   * - egress banks 1 and 2
     - 40
   * - egress bank 3, ingress bank 0
     - 59

The window listing over the seven full runs, with this layout's DEF and GDS, passes:

.. code-block:: text

   $ checks/drc_windows seed17 seed19 seed20 seed21 seed29 seed36 seed52 \
       --def build/pnr/adm_pipe/final/adm_pipe.def --gds build/pnr/adm_pipe/final/adm_pipe.gds
   DRC-WINDOWS PASS: 10 of 10 memories under a window in 7 runs, 10 at their pin edge

On the mended GDS's DEF and GDS it refuses the same runs (``the run read another DEF than
.../adm_pipe.def``, exit 2).

.. list-table::
   :header-rows: 1

   * - memory
     - type
     - inside a window at
     - pin edge inside at
   * - ingress thresholds
     - ``fakeram7_128x64``
     - every full run
     - seeds 19, 20, 21, 29, 52
   * - egress bank 0
     - ``fakeregfile_64x64``
     - seed 17
     - seed 17
   * - egress bank 1
     - ``fakeregfile_64x64``
     - seeds 17, 20
     - seed 20
   * - egress bank 2
     - ``fakeregfile_64x64``
     - seeds 20, 36
     - the same
   * - egress bank 3
     - ``fakeregfile_64x64``
     - seeds 19, 21, 29
     - the same
   * - egress thresholds
     - ``fakeram7_256x32``
     - seed 29
     - seed 29
   * - ingress bank 0
     - ``fakeregfile_32x46``
     - seed 36
     - seed 36
   * - ingress bank 1
     - ``fakeregfile_32x46``
     - seed 21
     - seed 21
   * - ingress bank 2
     - ``fakeregfile_32x46``
     - seed 52
     - seed 52
   * - ingress bank 3
     - ``fakeregfile_32x46``
     - seeds 29, 52
     - the same

Two memories were reached only at a window's edge. Seed 29's window on column 9, line 8 (y 79.489 to 89.428 um)
holds the top 2.35 um of the egress threshold memory (y 39.84 to 81.84 um) and 1.8 um of its pin edge. Seed 52's
window on line 9 (y 89.428 to 99.367 um) holds the lowest 0.73 um of ingress bank 2 (y 98.64 to 115.44 um) and
0.63 um of its pin edge. Of the 1,944 windows of the 54 draws, these are the only two in column 9 between lines 4
and 11, so the rest of both memories has never been under a window. Columns 0 and 9 got 65 and 60 windows, against about 194 a column for an even draw.

No draw on this layout has a judged marker. The stock markers on a memory are all M4.S.3 at the pin edges of the
two ``fakeram7`` types. At the ingress threshold memory there were 8 (seed 19), 26 (seeds 20 and 52) and 32
(seeds 21 and 29), in the adjacent-track pairs described above. At the egress threshold memory (placed ``N``, pin
edge at x = 84.088 um) seed 29 found one pair, at x = 84.112 um (y 81.264 to 81.288) and x = 84.136 um (y 81.312
to 81.336). In the GDS an M4 supply strap of the memory's cell (x 84.136 to 92.4 um, y 81.312 to 81.408) ends
48 nm from the pin edge, and the pin square on the track below it (x 84.088 to 84.112 um, y 81.264 to 81.288) is
met by a routed wire of adm_pipe, so the two tips are 24 nm apart. This is the pattern of the ingress threshold
memory, mirrored. No marker lies on a ``fakeregfile`` memory.

The top's release run ``top_release_01`` read the mended partition GDS, not this layout. Its listing, made as
``make check-drc-windows-top`` makes it (284 of 1,419 windows, 0 judged and 323,289 stock markers), gives the
figures of ``top_gds_01``: 53 of the 80 memories inside a window, 29 at their pin edge, the same 27 never, and every memory
of the partition inside a window in at least one copy. The egress threshold memory's pin edge is inside in
``u_pipe1``, ``u_pipe3``, ``u_pipe4`` and ``u_pipe6``.

Not checked here: the 47 draws stopped after their draw were not run through the deck, so their windows' markers
are unknown. Most of the egress threshold memory and of ingress bank 2 has not been under a window. Markers were
counted in the windows only, and no run covered the whole die. The top has not been drawn with this layout of the
partition.

Seeds 17, 29 and 52 on the mended GDS
-------------------------------------

Main went back to the mended GDS of release 1.0 (``553d415``), and a seed draws the same squares on both layouts,
so the three seeds that added the missing memories above were run on the mended GDS (sha256
``d404bd89ef469a13...``, DEF ``722e7d317d8ad7da...``, the inputs named in each run's report) with the same command,
two at a time at two threads. Each ran through the deck, and none was screened or stopped.

.. list-table::
   :header-rows: 1

   * - seed
     - windows
     - judged / stock markers
     - memories inside
     - minutes
   * - 17
     - 36 of 150
     - 0 / 28,721
     - egress banks 0 and 1, ingress thresholds
     - 22
   * - 29
     - 36 of 150
     - 0 / 26,913
     - egress bank 3, egress thresholds, ingress bank 3, ingress thresholds
     - 22
   * - 52
     - 36 of 150
     - 0 / 27,744
     - ingress banks 2 and 3, ingress thresholds
     - 21

Over the release run and seeds 7 to 17, 29 and 52, the listing passes:

.. code-block:: text

   $ checks/drc_windows build/signoff/adm_pipe seed7 ... seed16 seed17 seed29 seed52
   DRC-WINDOWS PASS: 10 of 10 memories under a window in 14 runs, 10 at their pin edge

Every draw passed the deck with no judged marker. The stock markers on the memories are the M4.S.3 pairs at the
threshold memories' pin edges described above (33, 83 and 70 M4.S.3 markers in all of the three draws). Seed 52 also holds one GATE.ACTIVE.S.4 marker, a stock rule, away from the memories. As on the
other layout, egress thresholds and ingress bank 2 were reached only at a window's edge (2.35 um and 0.73 um of
the memory), so most of those two memories has still not been under a window.
