Test mode budget 01: the paths from test_mode at the specification's 500 ps
===========================================================================

The port table of the plan gives ``test_mode`` 500 ps at the pin, as ``rst_n`` and ``scan_en``. Since the test
clock controller's mend (``fc1c49a``) a fall of ``test_mode`` must reach every stagger gate's enable and every
partition's scan enable within its cycle, and the top's constraints give ``test_mode`` 250 ps (``2f6396e``). Every
sign-off mode holds ``test_mode`` by case analysis, so only the own mode change timing check times these paths.
The check now takes the budget to judge (``--budget``), and ``make check-test-mode-budget`` runs it at SS with
40 % of the period on the outputs of ``pipe_signoff_08`` and ``top_signoff_06``, unchanged layouts.

.. code-block:: sh

   checks/mode_change_timing build/signoff/adm_pipe build/signoff/adm_top --out OUT --budget 0.4 --corners SS --fault-budget 0

Results
-------

.. list-table::
   :header-rows: 1

   * - ``test_mode`` at the pin
     - setup at SS, ps
     - endpoints missed
     - hold at SS, ps
   * - 250 ps (the constraints, ``runs/make_signoff_03.rst``)
     - +34.4
     - 0 of 69,554
     - +132.4
   * - 500 ps (the specification)
     - -215.6
     - 13,867 of 69,554
     - +132.4

.. code-block:: text

   test_mode's input delay 0.4 of the period
   session    setup ps  missed  hold ps  missed endpoints  result
   SS           -215.6   13867    132.4       0     69554  FAIL

Cause
-----

The worst path ends at the enable of ``u_tcc.u_gate_pipe3_g2``. The input delay counts from the core clock's
mean arrival at the registers, so the value is at the pin at 1200.3 ps, while the gate's clock arrives 315 ps after
the source, since the gates sit early on the tree. That leaves 294 ps from the pin to the enable, and the layout,
which was repaired against 250 ps, takes 509 ps through the port buffer and a chain of small inverters.

The worst partition path ends at ``u_pipe7``'s ingress threshold memory (-186.0 ps). The top takes 359 ps from the
port to the partition's ``test_mode`` pin, and the partition 411 ps from there, with three hold buffers for its
own zero minimum input delay. The partition keeps 500 ps of the cycle for its test input trees, which leaves the top
250 ps from a north-edge pin to the far partitions.

A layout can shorten the top's part, but the partitions' 500 ps and the gates' early clock stay, and the two top
layouts at 500 ps in ``runs/make_signoff_03.rst`` missed by 116.9 and 145.2 ps in the flow. No new layout was
run for it. The miss is listed as ``test_mode_budget`` in ``signoff/pending``, and the integration notes ask the
chip for 250 ps.

Not run
-------

The FF corner at 500 ps was not run, since the budget changes setup alone. A first run of the check was ended by
the kernel for lack of memory while DRC screens ran beside it, and the check reported it as failed (``sta ended
with -9``). It was run again alone.
