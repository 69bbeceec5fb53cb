Threshold mix 01: where the top's SLVT cells come from
=======================================================

The top's SLVT share was 11.1 % on the layouts of release 1.0 and 25.0 % on main's (limit 28 %), and which step
made the difference had not been traced. ``make vt-stages`` (``checks/vt_stages``) reads each saved stage
database of a level and prints its logic cells by threshold, with the cells that each stage added and the cells
whose threshold it changed (same instance name, other master).

Runs
----

- main's layouts: ``make vt-stages`` in the rebuild of ``5dfe474`` (``runs/clock_trees_01.rst``), whose stage
  databases give main's final DEF;
- release 1.0: the same command on the stage databases of ``make signoff`` on ``553d415``
  (``runs/make_signoff_01.rst``), which rebuilt the layouts of release 1.0 exactly.

Main's layouts:

.. code-block:: text

   3_6_place_repair_timing    logic cells  59871  RVT  70.0 %  LVT  22.6 %  SLVT   7.4 %
   4_1_cts                    logic cells  61955  RVT  67.7 %  LVT  19.0 %  SLVT  13.4 %
       added 3073 (RVT 2652, LVT 181, SLVT 240), removed 989
       threshold changed: LVT to SLVT 3884, RVT to LVT 3204, LVT to RVT 1779, RVT to SLVT 1109, SLVT to LVT 1080, SLVT to RVT 120
   5_1_grt                    logic cells  61955  RVT  67.7 %  LVT  19.0 %  SLVT  13.4 %
       added 0 (RVT 0, LVT 0, SLVT 0), removed 0
       threshold changed: none
   5_2_route                  logic cells  69413  RVT  63.1 %  LVT  11.8 %  SLVT  25.2 %
       added 7458 (RVT 3862, LVT 0, SLVT 3596), removed 0
       threshold changed: LVT to SLVT 3720, RVT to SLVT 1884, RVT to LVT 160, SLVT to RVT 11, LVT to RVT 10, SLVT to LVT 4
   6_final                    logic cells  69884  RVT  63.3 %  LVT  11.7 %  SLVT  25.0 %
       added 471 (RVT 451, LVT 0, SLVT 20), removed 0
       threshold changed: RVT to SLVT 3, LVT to SLVT 1, LVT to RVT 1

Release 1.0:

.. code-block:: text

   3_6_place_repair_timing    logic cells  60407  RVT  69.3 %  LVT  23.5 %  SLVT   7.3 %
   4_1_cts                    logic cells  64067  RVT  67.5 %  LVT  21.0 %  SLVT  11.5 %
       added 7291 (RVT 5235, LVT 1077, SLVT 979), removed 3631
       threshold changed: RVT to LVT 3370, LVT to SLVT 2684, LVT to RVT 1597, RVT to SLVT 639, SLVT to LVT 518, SLVT to RVT 249
   5_1_grt                    logic cells  64067  RVT  67.5 %  LVT  21.0 %  SLVT  11.5 %
       added 0 (RVT 0, LVT 0, SLVT 0), removed 0
       threshold changed: none
   5_2_route                  logic cells  65872  RVT  68.4 %  LVT  20.4 %  SLVT  11.2 %
       added 1805 (RVT 1784, LVT 0, SLVT 21), removed 0
       threshold changed: LVT to SLVT 32, SLVT to RVT 30, LVT to SLVT 7, SLVT to LVT 1, RVT to LVT 1
   6_final                    logic cells  66498  RVT  68.7 %  LVT  20.2 %  SLVT  11.1 %
       added 626 (RVT 625, LVT 0, SLVT 1), removed 0
       threshold changed: none

Reading
-------

Up to global routing the two builds differ by two points of SLVT (13.4 % against 11.5 % after the tree's
repair). The difference lies in the routed stage: on release 1.0 it added 1,805 cells, nearly all RVT hold
buffers, and changed the threshold of 71 cells; on main it added 7,458 cells, 3,596 of them SLVT, and moved 5,604
existing cells to SLVT (3,720 from LVT, 1,884 from RVT). That stage's log (``5_2_route.log`` of ``make signoff`` on
``cfc21fc``) shows the route repair's first pass, which on main routes a round for any gain and may take extra
rounds. Its first round inserted 2,466 hold buffers and resized 178 cells. In its third round a rebuffering
step inserted 4,961 buffers at once, and the round was kept with the worst setup slack at -49.2 ps against
-38.0 ps before it and the total at -243.7 ps against -2,092.9 ps (the flow's readings after extraction).
The repair's lines count 197 resized cells in all, so most of the 5,604 threshold moves came with
a step whose lines do not count them; the log does not say which, and the rebuffering of the third round is the
likeliest, since no other step of the stage changed as many cells. The pass repairs against
the partition's views with the spread budget, on which the routed top started at -128.7 ps in the flow's reading
(``runs/group_spread_02.rst``).

The top's threshold hook (``flow/scripts/vt_top.tcl``) then found 25.2 %, under its own aim of 26 %, and swapped
nothing back. The share meets the specification's 28 %. A lower aim for the hook would move SLVT cells with
slack back to LVT on the routed top without new routing, but it changes the top's layout, so every top run and
DRC draw on it would have to be made again; it was not tried.
