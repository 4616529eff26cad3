Stand-alone constraints of the gated design
===========================================

``make handoff`` stopped at the stand-alone constraints after run
signoff_clean_10: the writer (``scripts/handoff_sdc.tcl``) turns a cell
lookup by type into fixed names, and the top's func constraints now find
the AXI divider's gate by its instance, in a loop over the clock gate
cells, since every unit has gates of the same cell. The writer refused the
loop ("the stand-alone SDC still depends on the sign-off helper"). This
run changed the writer at commit ``bedd639`` and ran the hand-off's
constraint checks on the routed layouts of run signoff_clean_10 (the
clone of commit ``4f2d2bd``, with the writer and ``mk/handoff_sdc.mk`` of
``bedd639`` copied in for the run and taken out again).

The lookup
----------

The writer now also reads a lookup written as an empty list, ``set NAME
{}``, and a ``foreach`` over ``get_cells`` with a ``ref_name`` filter that
appends the cells it keeps. It checks that the list is set once, before
the loop, and that the cells found are of one type, and writes the lookup
as the cells found in the routed database:

.. code-block:: text

   # It is named by its instance in the routed database, a cell of type ICGx1_ASAP7_75t_R.
   set axi_gate [get_cells {u_axi_clock_gate.small_cell.u_cell}]

The shift constraints
---------------------

With the writer past the lookup, ``make handoff-sdc-check`` failed in
shift on three values of the top:

.. code-block:: text

   port-slacks FAIL: 3 differences or faults
     dd_tracker shift FF: scan_in[0] setup 3850.17 ps on the routed database, 3848.10 ps in the plain session
     dd_tracker shift FF: scan_in[6] setup 3807.71 ps on the routed database, 3805.13 ps in the plain session
     dd_tracker shift SS: scan_in[6] setup 3656.57 ps on the routed database, 3651.90 ps in the plain session

In releases 2.0 to 3.0 only ``test_mode`` held a gate's test pin at 1, and
the stand-alone shift constraints applied ``set_disable_timing`` to it in
place of the case analysis (run handoff_sdc_02). In release 4.0
``scan_en`` holds the test pin of every other gate at 1 (47 at the top and
90 in the partition), so the writer freed ``scan_en`` too. The scan flops'
``SE`` was then unknown, and OpenSTA took the worse of the cell's
conditional setup values at ``SI``: ``report_checks -from scan_in[6]`` at
SS gave a setup time of 15.17 ps for a falling ``SI`` in the plain session
against 8.09 ps with ``SE`` at 1 on the routed database, and the budget's
reference moved from a register behind a gate to one outside them.

The writer now keeps the case analysis on the port and adds a case
analysis of 0 on the gate pins that the port held at 1, which OpenSTA lets
stand over the port's constant:

.. code-block:: text

   set_case_analysis 1 [get_ports scan_en]
   # scan_en also holds the test pins of 47 clock gates at 1 in this mode. OpenSTA would then drop each gate's only arc
   # ...
   set_case_analysis 0 [get_pins {clockgate$_1/SE ... u_sample_ring.u_sram.u_macro_clock_gate.strong_cell.u_cell/SE}]

With ``SE`` at 0 and the enable free, neither conditional arc of the
gate is true under the constants, so the gate keeps its arc for the rising
edge, whose delay does not depend on ``SE``. In a plain session on the
top's netlist at SS, ``sta::pin_sim_logic_value`` read 0 at the AXI gate's
``SE``, ``report_disabled_edges`` listed no ``CLK`` to ``GCLK`` arc, and
``scan_in[6]`` read 3656.57 ps, the routed database's value.

Results
-------

On the routed layouts of run signoff_clean_10, with the writer of commit
``bedd639``:

.. code-block:: text

   make handoff-sdc-fault   (runs handoff-sdc and handoff-sdc-check first)
   handoff-sdc-fault: the comparison failed on all four faults, the check of timed paths on the held gate
   and the writer on its three faults

   make handoff-sdc-paths
   port-slacks PASS: 1716 ports and corners with a timed path on both sides or on neither, largest difference
   50.84 ps (dd_tracker shift SS scan_out[21] setup)

``make handoff`` at the release commit (run signoff_clean_11) ran
``make handoff-sdc-check`` again in its clean clone: each of the sets
1250, 1062 and shift read ``port-slacks PASS: 1716 ports and corners
within 2 ps, largest difference 0.00 ps``.

The writer's new fault is the top's func constraints with the line ``set
axi_gate {}`` taken out ("axi_gate is not set once to an empty list before
the loop", and no stand-alone file written). The held-gate fault now takes
the AXI gate's ``set_case_analysis 0`` line out of the stand-alone shift
constraints, which leaves ``SE`` at ``test_mode``'s 1; OpenSTA then times
no AXI port, and ``make handoff-sdc-paths`` fails on it as it did on the old
form. The largest difference in ``handoff-sdc-paths`` is on an output
budget, where OpenSTA reads more slack than the router (runs
handoff_sdc_01 and handoff_sdc_02); that check judges only whether a path
is timed.

The integration notes (*Integration of the delay-Doppler tracker*, section
*Stand-alone constraints*) say what an integrator's
OpenSTA session needs in shift.
