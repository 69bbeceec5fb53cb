Clock tree script 01: the arrival reading, and a rebuild of both levels with it
===============================================================================

The clock tree script (``flow/scripts/clock_trees.tcl``) reads the core clock's arrival at a sample of each group
port's sinks from the timer's ``report_arrival`` text, to balance the partition's group trees and to report their
latency at each stage. Its pattern also took ``---``, which the timer prints for an edge that does not reach a pin,
as a number; the sum then stopped the stage with a Tcl error. That happened in a trial with other constraints, and
not on main's layouts.

Change (``5dfe474``)
--------------------

Only a signed decimal counts as an arrival now. A sink whose report gives none is left out of the mean, and a
port with no arrival at any sampled sink stops the stage with its own message, as before.

``tests/cases/clock_trees_parse.tcl`` runs the script's ``::tree_latency`` in a plain Tcl shell, with the
database and timer commands stood in by stubs, on six cases: arrivals at every sink, negative and whole-number
arrivals, one sink that the edge does not reach, a sink with only its late arrival, no sink reached, and no core
clock in the report. It passes on the new script. On the script of ``e51956f`` it fails three of the six (the
three with ``---``, each with "can't use non-numeric string as operand"). CI runs it as the step
``clock_trees_parse``.

Rebuild
-------

The script is an input of each level's clock tree stage and of the stage reports, so the change reruns both
levels from the clock tree on. ``make top-final pipe-views`` in a fresh clone of ``5dfe474`` with an empty build
folder took 19 minutes (synthesis of both levels included). Every file that sign-off and the top read came out
byte for byte as in the build of main's layouts that the DRC draws read (``runs/drc_seeds_02.rst``):

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 16 digits, both builds
   * - partition final DEF
     - ``7d04dd36c8f448f8``
   * - partition final GDS (dates cleared)
     - ``4eeddd4f468673de``
   * - partition views: slow, fast, typical Liberty; LEF
     - ``e08a216862d6c2e1``, ``596ea513e2896854``, ``19901ce0dae96b9b``; ``7adef03e9e04b403``
   * - top final DEF
     - ``851575d1f06c1878``
   * - top final GDS (dates cleared)
     - ``4081f3c667bc92e3``

The layouts therefore did not change, and the sign-off runs of these layouts (``pipe_signoff_07``,
``top_signoff_04``, ``runs/make_signoff_02.rst``) and the DRC draws on them stand for ``5dfe474`` and later. No
sign-off run was made on this rebuild.
