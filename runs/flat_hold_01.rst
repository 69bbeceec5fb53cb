Flat hold 01: input hold of the top against the flat reference
===============================================================

Flat timing on the outputs of ``top_signoff_02`` and ``pipe_signoff_05`` missed hold by 6.8 ps at FF in func and
capture, on the port ``scan_in[129]`` into the scan input of
``u_xbar_req.g_source[2].u_buffer.entry_data[5][21]``. Flat timing counts the top's port budgets from the register
nearest the mean clock arrival of the whole block. Nearly all registers lie inside the partitions (62,960 of
68,379), so the reference is a partition's register, while the top's own sign-off counts from the top's registers.

Cause
-----

The top's tree is balanced to the partitions at the slow corner, and at the fast corner the top's registers are
clocked later than the partitions'. Mean clock arrivals, midway between early and late, were read in the layout tool's timer on the
same flat netlists and parasitics (the timer reads these sessions within 0.3 ps of OpenSTA):

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - SS ps
     - FF ps
     - FF / SS
   * - partitions
     - 62,960
     - 633.7
     - 363.6
     - 0.574
   * - top
     - 5,419
     - 637.3
     - 379.7
     - 0.596
   * - top less partitions
     -
     - +3.6
     - +16.1
     -

The top's branches carry long wires, and wire delay hardly moves between the corners while cell delay nearly
halves. On the failing path at FF the reference's clock path (``u_pipe5``) has 80.6 ps of wire in 336.3 ps, and the
crossbar register's has 141.5 ps of wire in 424.3 ps. At SS in shift, whose reference is a register of
``u_pipe3`` on a branch of the same build, the two clock paths have 89.8 and 149.5 ps of wire and 495.0 and
551.5 ps of cells. The threshold flavour works the other way: the top's own stagger gates are RVT and
those ahead of the partitions SLVT, and the RVT gate loses 21 ps to the SLVT one at SS but only 9 ps at FF.

The miss was one endpoint at the edge of many. At FF in func, before the change (layout tool's timer, same session):

.. list-table::
   :header-rows: 1

   * - input ports
     - endpoints
     - worst hold ps
     - under 15 ps
   * - ``scan_in*``
     - 136
     - -7.1
     - 2
   * - ``thru_in*``
     - 512
     - +4.7
     - 38
   * - ``desc_data*``
     - 504
     - +66.9
     - 0
   * - ``release_data*``
     - 248
     - +49.4
     - 0

``rst_n`` keeps +130.5 ps. The next ends after the two scan inputs are the ``thru_in`` stage registers of
``u_thru_lower`` and ``u_thru_upper`` (+4.7 to +10 ps). The closest ends that are not port paths are scan inputs
between crossbar registers, from +7.7 ps, which the top's own sign-off sees alike.

Fix
---

The routed top gets an ECO ahead of the fillers (``PRE_FILLCELL_TCL``). ``flow/scripts/port_hold_reference.tcl``
reads the constraints again on extracted wires and takes the gap at the fast corner between the top's reference
register and the partitions' registers, the latter as the mean over every partition's four groups of pin arrival
and fast view insertion. The minimum input delays of the data and scan inputs are moved earlier by the gap and the
top's hold margin of 5 ps, and the routed repair pads and routes what falls short. The reset and test controls
are left out, since ``rst_n`` carries the thinnest setup in shift (about 1 ps at SS) and over 100 ps of hold.
The sign-off constraints and the flat check are unchanged.

.. code-block:: text

   port_hold_reference: fast corner, top reference 385.1 ps, partitions' mean 361.2 ps, gap 23.9 ps
   port_hold_reference: minimum input delay -28.9 ps on 1568 inputs
   [INFO RSZ-0046] Found 8 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 625 hold buffers.

Of the new hold buffers 570 are on ``thru_in`` paths, which the repair also padded where they met hold narrowly.
The top now holds 5,671 hold buffers (5.93 % of cell area, limit 10 %), and utilization is 84.74 % (84.70 %
before).

Only the final stage ran again (``make top-final`` at four threads, 4 min), on copies of the earlier stages of
``top_signoff_02``. The top's sign-off folder was made with ``signoff run signoff/adm_top.toml --only parasitics``
(19 min), which writes the netlist and SPEF that flat timing reads, and its slack with ``--only slack`` (21 min).
The final stage built again at the flow's eight threads on commit ``4f8c706`` gave the same DEF (sha256
``29b74513...``) and the same repair lines.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - flat hold at FF, func and capture
     - -6.8 ps
     - +6.5 ps (func, OpenSTA), +6.3 ps (layout tool's timer, func and capture)
   * - flat hold at FF, shift
     - +5.2 ps
     - +7.7 ps (layout tool's timer)
   * - flat setup at SS, func and capture / shift
     - +7.4 / +1.0 ps
     - +7.3 ps (layout tool's timer) / +0.8 ps (OpenSTA)
   * - flat hold at SS
     - +25.0 ps
     - +25.0 ps (shift, OpenSTA; all modes in the layout tool's timer)
   * - sign-off hold at FF, func and capture / shift
     - +6.4 / +5.2 ps
     - +7.7 / +7.7 ps
   * - sign-off setup at SS, func and capture / shift
     - +7.4 / +1.0 ps
     - +7.4 / +0.8 ps

The sign-off slack check passed all 54 items. The thinnest setup, ``rst_n`` into ``u_reset_pipe`` in shift at SS,
is the same path in flat timing and in sign-off. It keeps its cells and was not padded. It lost 0.2 ps in both,
most likely to the new wires near it, which was not traced further.

Not run
-------

- Flat timing in OpenSTA for capture and shift at FF, and for func and capture at SS (each session takes 15 to
  22 min). Their figures above are the layout tool's timer's, from the same check (``--sta``).
- The rest of the top's sign-off (timing audit, electrical, DRC, LVS, power, IR and the function checks) on this
  layout.
