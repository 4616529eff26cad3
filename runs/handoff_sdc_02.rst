Timed paths of the stand-alone constraints in OpenSTA
=====================================================

In run handoff_sdc_01, OpenSTA 3.1.0 as the plain timer found no path on
the AXI ports and on ``scan_in[7]`` and ``scan_out[7]`` in shift, where the
router timed them all. Counted on release 1.1's layouts, these are 111
``axi_*`` data ports. ``axi_aclk`` is a clock, and ``axi_araddr[1:0]`` and
``axi_awaddr[1:0]`` reach no register, so they have no path in either
timer. This run found the cause, changed the stand-alone shift constraints
of the top and added a check that OpenSTA times the same ports as the
router.

Cause
-----

In shift the committed constraints hold ``test_mode`` at 1, and with it
the test pin ``SE`` of the AXI clock gate ``u_axi_clock_gate.u_cell``. The
kit's model of ``ICGx1_ASAP7_75t_R`` has three arcs from ``CLK`` to
``GCLK``. Two carry a condition and pass only the falling edge. The third
has no condition and is the only one that passes the rising edge. OpenSTA
disables an arc without a condition once a conditional arc between the
same pins is true under the constants, and ``ENA+(!ENA*SE)`` is true when
``SE`` is 1, whatever ``ENA`` does. ``report_disabled_edges`` and
``report_edges`` in OpenSTA at SS, on the netlist with the old stand-alone
shift constraints, show it.

.. code-block:: text

   u_axi_clock_gate.u_cell CLK GCLK constant SE=1
   u_axi_clock_gate.u_cell CLK GCLK when: !ENA*!SE constant SE=1

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 40.06:43.92
     v -> v 35.82:39.11
   CLK -> GCLK combinational
     Disabled by constant
     Condition: !ENA*!SE
     v -> v 35.82:39.11
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 35.31:38.57

``clk`` then reaches the AXI registers on its falling edge alone, which
checks nothing at a rising-edge register. ``report_checks -through`` the
gate's ``GCLK`` with ``-unconstrained`` ends on the falling edge of ``clk``
(``v u_axi_clock_gate.u_cell/GCLK`` at 2780.77 ps), ``report_checks -from
axi_araddr[10]`` gives ``No paths found``, and ``check_setup -verbose``
lists 159 unconstrained endpoints, the AXI outputs, ``scan_out[7]`` and
the scan inputs of the AXI registers among them. ``report_clock_properties``
shows ``clk`` and the generated ``axi_aclk`` at 5,000 ps as the constraints
define them. The router's ``report_disabled_edges`` on the same files lists
only the ``!ENA*!SE`` arc, keeps the unconditional one and times every
port. OpenROAD 26Q2, read as a plain timer with the kit's LEF, disabled the
same two arcs and found no path from ``axi_araddr[10]``.

The shift constraints of the top were changed one line at a time in
OpenSTA at SS.

.. list-table::
   :header-rows: 1

   * - Change to the old stand-alone shift constraints
     - OpenSTA
   * - ``scan_en`` not held
     - no path, the arc still disabled
   * - case analysis on the gate's ``SE`` pin instead of ``test_mode``
     - no path
   * - ``test_mode`` not held, the gate's ``ENA`` held at 1
     - no path, ``CLK GCLK constant ENA=1``
   * - ``axi_aclk`` made ``-combinational`` with ``-master_clock clk``
     - no path
   * - a generated clock on ``GCLK``, with or without ``-combinational``
     - paths, but its rising edge has no source latency (0.00 ps, against
       244.30 to 280.77 ps for its falling edge), and ``scan_out[7]`` hold
       is -88.99 ps against 97.91 ps in the router
   * - ``test_mode`` not held
     - every port timed, ``axi_araddr[10]`` setup 3742.12 ps as in the
       router

The cause is therefore the constant on the gate's ``SE`` and the way
OpenSTA reads the kit's model, as the sign-off command's notes on closing
say of ``ENA`` or ``SE`` held at 1. The generated clocks' sources, their
masters and ``-combinational`` play no part. In func ``SE`` is 0 and ``ENA``
toggles, so no arc is disabled, and ``corr_part`` has no clock gate.

Fix
---

``scripts/handoff_sdc.tcl`` finds every input of a clock gate, other than
its clock, that the committed constraints hold at 1 in the routed session,
and the ``set_case_analysis 1`` line on a port that holds it, by removing
that case analysis and setting it again. It stops with an error where a
held input has no such line. In the stand-alone constraints the line is
replaced by ``set_disable_timing`` on the port, with a comment that gives
the reason. ``test_mode`` does not switch in shift, and in both versions it
starts no timed path. The func constraints and the partition's are written
as before.

.. code-block:: text

   dd_tracker shift test_mode holds u_axi_clock_gate.u_cell/SE at 1

``scripts/port_slacks.py --paths-only`` compares only whether each port and
corner has a setup and a hold path on both sides or on neither.
``make handoff-sdc-paths`` runs the OpenSTA sessions and that comparison.
OpenSTA still counts output budgets from a reference pin up to 41 ps more
leniently than the router, so ``make handoff-sdc-check HANDOFF_TIMER=sta``
fails as before and the new check is the one that OpenSTA can pass.
``make handoff-sdc-fault`` now also sets ``test_mode`` by case analysis
again in a copy of the top's shift constraints and needs the paths check to
fail on it.

Runs
----

All runs were in a work tree at commit ``524c730`` with this change, four
threads each, on copies of release 1.1's routed partition, its views and
the routed ECO top (``HANDOFF_TOP=build/dd_tracker_eco1``,
``HANDOFF_TOP_DB`` and ``HANDOFF_TOP_SPEF`` on ``7_4_route``). The before
column is the same targets with the scripts as they stand at ``524c730``.

.. list-table:: Ports with setup and hold paths at SS and FF, clock ports left out
   :header-rows: 1

   * - Level, mode
     - Ports
     - Router, committed
     - OpenSTA, before
     - OpenSTA, after
   * - ``corr_part`` func
     - 396
     - 381
     - 381
     - 381
   * - ``corr_part`` shift
     - 396
     - 393
     - 393
     - 393
   * - ``dd_tracker`` func
     - 459
     - 445
     - 445
     - 445
   * - ``dd_tracker`` shift
     - 459
     - 453
     - 340
     - 453

.. list-table::
   :header-rows: 1

   * - Command
     - Before
     - After
   * - ``make handoff-sdc-check``
     - PASS, 3,432 values, largest difference 0.00 ps
     - PASS, 3,432 values, largest difference 0.00 ps
   * - ``make handoff-sdc-check HANDOFF_TIMER=sta``
     - FAIL, 4,072 differences, 452 of them no path
     - FAIL, 3,792 differences, none of them no path
   * - ``make handoff-sdc-paths``
     - FAIL, 452 ports and corners without a path in OpenSTA
     - PASS, 3,432 values
   * - ``make handoff-sdc-fault``
     - not run
     - passes, each of the four faults seen to fail

The before row of the paths check is ``scripts/port_slacks.py
--paths-only`` on the reports of the failing OpenSTA check. The 452 are the
113 ports at SS and FF, setup and hold. In the fault run it gave the same.

.. code-block:: text

   port-slacks FAIL: 452 differences or faults
     dd_tracker shift FF: axi_araddr[10] setup 3853.52 on the routed database, none in the plain session
   port-slacks PASS: 3432 ports and corners with a timed path on both sides or on neither, largest difference 40.90 ps (dd_tracker func SS scan_out[20] setup)

The 280 differences fewer in the OpenSTA comparison are the AXI inputs and
``scan_in[7]``, which now agree within 2 ps apart from the hold of
``axi_awaddr[12]`` and ``axi_wdata[25]`` (13.97 and 13.42 ps at SS), inputs
of a gate that switch together as in func. The newly timed AXI outputs and
``scan_out[7]`` differ by 39.6 to 40.7 ps at SS and 21.1 to 21.8 ps at FF,
the output budget difference of run handoff_sdc_01. ``make
handoff-sdc-check`` and ``make handoff-sdc-paths`` on release 1.0's top
(the default ``HANDOFF_TOP`` at ``524c730``) also passed, on 3,432 values each.

On the release 2.0 layouts
--------------------------

On the development layouts of release 2.0 at the head of main (run
dd_tracker_spares_01), ``make handoff-sdc-check`` passed with a largest
difference of 0.00 ps on 3,432 values, and ``make handoff-sdc-paths``
passed on 3,432 values, its largest difference 39.96 ps (``scan_out[21]``
setup at SS in shift, the output budget difference).

Not checked and open
--------------------

* The TT corner.
* An integrator's own constraints that hold ``test_mode`` at 1 in shift
  lose the AXI registers' clock in OpenSTA in the same way. The integration
  notes say what such a session needs.
* In OpenSTA's ``check_setup -verbose`` the gate's ``SE`` is now an
  unconstrained endpoint beside ``axi_aclk``. Paths that neither start nor
  end at a port, such as the divider's register to the gate's ``ENA``, were
  not compared. That check gave 4657.09 ps setup slack at SS in OpenSTA
  with the old constraints and with the new.
* OpenSTA 3.1.0 crashed with a segmentation fault on ``report_checks
  -rise_through`` the gate's ``GCLK`` with the old constraints. It was not
  used further.
* The output budget difference between the two timers stays open as in run
  handoff_sdc_01.
* ``make handoff`` was not run.
