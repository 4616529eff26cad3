Stand-alone hand-off constraints
================================

The committed constraints of both levels source the sign-off command's Tcl
procedures from its install and call ``at_mean_arrival`` for every port budget,
and the top's func constraints find the AXI clock gate by its cell type. A
timer without that install cannot read them. This run wrote constraints that
stand alone and compared the port slacks that they give with those of the
committed constraints.

Fix
---

``make handoff-sdc`` runs ``scripts/handoff_sdc.tcl`` in the router on each
level's routed database, with the SPEF read at SS and FF, the committed SDC
read on the built tree and clocks propagated. It writes
``build/handoff_sdc/<level>_<mode>.sdc``, which keeps the committed
commands, comments and grouping and changes three things. Each budget names
the reference pin that ``at_mean_arrival`` chose in that session, the clock
gate is named by its instance (``u_axi_clock_gate.u_cell``), and a
``set_propagated_clock [all_clocks]`` stands where those procedures were sourced,
since they propagate every clock before it measures. The first line
names the script, the committed SDC and the database.

.. list-table:: References chosen on the release 1.0 layouts
   :header-rows: 1

   * - Level, mode
     - Reference of ``clk``
     - SS arrival (mean) ps
     - FF arrival (mean) ps
   * - ``corr_part``, func and shift
     - ``u_fft256.pair[1].stage.second.line_flops.line.taps[8][27]$_DFF_P_/CLK``
     - 167.3 (167.2)
     - 101.8 (101.8)
   * - ``dd_tracker``, func
     - ``u_peak_merge.west_record[24]$_DFFE_PP_/CLK``
     - 301.9 (301.9)
     - 174.0 (173.9)
   * - ``dd_tracker``, shift
     - ``u_bcast_seq.open_carrier[21]$_DFFE_PP_/CLK``
     - 302.1 (302.0)
     - 173.7 (173.7)

``axi_aclk`` clocks no register, so ``at_mean_arrival`` gives
``-clock axi_aclk`` alone and the AXI budgets count from the clock at its
pin, as before.

Reference pins were kept rather than latencies. The pin names resolve in
the hand-off netlist in both timers that were run. One SDC serves SS and
FF, whose arrivals differ by 65 to 128 ps, so latencies would need an SDC
for each corner, and they would also lose the common clock path credit that
the router gives against the reference pin.

Runs
----

All runs were at commit ``574d945``, four threads each, on the release 1.0
layouts in ``build/corr_part`` and ``build/dd_tracker`` apart from the trial
on the ECO's top below.

* ``make handoff-sdc-fault``, which runs ``handoff-sdc`` and
  ``handoff-sdc-check``. The check times every port in two sessions with
  ``scripts/port_slacks.tcl``. One is the routed database with the
  committed SDC, read as the sign-off reads it. The other is a plain session
  of the router that reads only the kit's Liberty, the views (the kit's
  memory Liberty, and for the top ``corr_part_SS.lib`` and
  ``corr_part_FF.lib``), ``final.v``, the SPEF and the stand-alone SDC.
  ``scripts/port_slacks.py`` compares them.
* ``make handoff-sdc-check HANDOFF_TIMER=sta``, with OpenSTA 3.1.0 as the
  plain timer, one session for each corner.
* By hand, ``scripts/port_slacks.tcl`` in OpenSTA on the netlist with the
  committed SDC and the install, one session for each corner, compared by
  ``scripts/port_slacks.py`` with the OpenSTA sessions on the stand-alone
  SDC.

Results
-------

In the router the two sessions agree on all 3,432 port and corner values.

.. code-block:: text

   port-slacks PASS: 3432 ports and corners within 2 ps, largest difference 0.00 ps

Worst slack of each port group in ps, from ``build/handoff_sdc/slacks_router/compare.txt``.
The plain session's worst slacks equal the routed database's in every cell
to the 0.01 ps that the reports print, and the last column is the largest
difference of any one port of the group.

.. table:: ``corr_part``

   ===================  =====  ========  =======  ========  =======  ==========
   Ports                Mode   SS setup  SS hold  FF setup  FF hold  Difference
   ===================  =====  ========  =======  ========  =======  ==========
   bc_* inputs (40)     func   223.19    37.16    332.82    15.60    0.00
   bc_* inputs (40)     shift  2252.19   37.16    2361.82   15.60    0.00
   bc_* outputs (40)    func   156.58    99.77    307.92    43.35    0.00
   bc_* outputs (40)    shift  2185.58   99.77    2336.92   43.35    0.00
   nxi_* inputs (25)    func   230.78    62.62    336.48    18.92    0.00
   nxi_* inputs (25)    shift  2259.78   62.62    2365.48   18.92    0.00
   nxi_* outputs (25)   func   186.13    135.21   325.83    58.80    0.00
   nxi_* outputs (25)   shift  2215.13   135.21   2354.83   58.80    0.00
   nxo_* inputs (25)    func   236.40    51.06    340.07    13.11    0.00
   nxo_* inputs (25)    shift  2265.40   51.06    2369.07   13.11    0.00
   nxo_* outputs (25)   func   144.44    108.73   300.52    46.35    0.00
   nxo_* outputs (25)   shift  2173.44   108.73   2329.52   46.35    0.00
   part_id inputs (2)   func   488.97    none     948.38    none     0.00
   part_id inputs (2)   shift  6576.97   none     7036.38   none     0.00
   rc_* inputs (94)     func   217.31    27.86    330.90    16.14    0.00
   rc_* inputs (94)     shift  2246.31   27.86    2359.90   16.14    0.00
   rc_* outputs (94)    func   191.90    110.42   325.07    47.69    0.00
   rc_* outputs (94)    shift  2220.90   110.42   2354.07   47.69    0.00
   rst_n inputs (1)     func   266.76    56.14    355.71    22.15    0.00
   rst_n inputs (1)     shift  2295.76   56.14    2384.71   22.15    0.00
   scan_* inputs (13)   func   241.30    53.77    346.10    14.00    0.00
   scan_* inputs (13)   shift  2270.30   53.77    2375.10   14.00    0.00
   scan_* outputs (12)  func   none      none     none      none
   scan_* outputs (12)  shift  2260.59   103.32   2371.00   47.64    0.00
   ===================  =====  ========  =======  ========  =======  ==========

.. table:: ``dd_tracker``

   ====================  =====  ========  =======  ========  =======  ==========
   Ports                 Mode   SS setup  SS hold  FF setup  FF hold  Difference
   ====================  =====  ========  =======  ========  =======  ==========
   axi_* inputs (74)     func   653.42    137.72   789.00    58.88    0.00
   axi_* inputs (74)     shift  3696.76   68.57    3832.83   29.88    0.00
   axi_* outputs (42)    func   758.79    81.56    838.55    36.85    0.00
   axi_* outputs (42)    shift  3747.95   77.62    3870.35   27.06    0.00
   meas_* inputs (1)     func   130.49    54.37    266.02    17.39    0.00
   meas_* inputs (1)     shift  3704.63   54.86    3840.47   17.31    0.00
   meas_* outputs (129)  func   158.37    104.21   282.60    43.72    0.00
   meas_* outputs (129)  shift  3732.85   104.36   3856.52   44.16    0.00
   nco_* outputs (81)    func   134.18    102.63   341.08    48.60    0.00
   nco_* outputs (81)    shift  3568.66   102.77   3775.00   49.05    0.00
   por_n inputs (1)      func   147.66    47.90    296.83    14.70    0.00
   por_n inputs (1)      shift  3676.80   48.38    3826.27   14.62    0.00
   rst_n inputs (1)      func   217.95    67.40    329.59    22.00    0.00
   rst_n inputs (1)      shift  3747.09   67.88    3859.03   21.92    0.00
   sample_* inputs (17)  func   304.29    50.82    422.76    11.90    0.00
   sample_* inputs (17)  shift  3738.44   51.30    3857.20   11.82    0.00
   scan_* inputs (57)    func   142.96    35.52    308.01    9.72     0.00
   scan_* inputs (57)    shift  3672.10   36.00    3837.45   9.64     0.00
   scan_* outputs (56)   func   215.24    67.78    320.62    41.22    0.00
   scan_* outputs (56)   shift  3718.60   67.92    3847.59   37.26    0.00
   test_mode inputs (1)  func   none      none     none      none
   test_mode inputs (1)  shift  none      none     none      none
   ====================  =====  ========  =======  ========  =======  ==========

``none`` is a port with no constrained path in either session, such as a
port held by case analysis. The ``axi_*`` outputs count ``axi_aclk``, a
clock, and the ``scan_*`` inputs count ``scan_en``. ``clk`` is left out.

OpenSTA
-------

With OpenSTA as the plain timer the check failed with 4,072 differences.
OpenSTA read the stand-alone SDCs without a message. By hand, OpenSTA with
the committed SDC and the install gave the same port slacks as with the
stand-alone SDC within 1.81 ps (``corr_part`` func SS, ``bc_in_data[13]``
hold), the procedures there choosing a reference register for each corner
alone. The differences are therefore those of the two timers.

.. list-table::
   :header-rows: 1

   * - Ports
     - SS (ps)
     - FF (ps)
     - Cause
   * - ``corr_part`` outputs, both modes
     - 20.0 to 20.1
     - 10.7 to 10.8
     - reference pin of an output budget
   * - ``dd_tracker`` ``meas_*`` and ``nco_*`` outputs
     - 17.3 to 18.0
     - 9.8 to 10.1
     - reference pin of an output budget
   * - ``dd_tracker`` ``scan_out``, func
     - 41.4
     - 22.1
     - reference pin of an output budget
   * - ``part_id`` setup, ``meas_ready``, ``axi_*`` inputs' hold
     - 13.2, 20.0, 13.9
     - 6.2, 10.0, 7.1
     - inputs that switch together
   * - 112 ``axi_*`` ports, ``scan_in[7]`` and ``scan_out[7]`` in shift
     - no path
     - no path
     - clock through the AXI gate

The router counts an output budget from the reference pin's early arrival
at setup and its late arrival at hold, with credit for the clock path that
the launching register shares with the reference. OpenSTA takes the late
arrival at setup, the early at hold and no credit, which leaves every
output from 10 to 41 ps better off. ``report_checks`` in the router's
session and then in OpenSTA's ends the setup path of ``bc_out_data[14]`` at
SS so.

.. code-block:: text

      1.32 1093.64 ^ u_fft256.pair[1].stage.second.line_flops.line.taps[8][27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -30.00 1063.64   clock uncertainty
      9.21 1072.85   clock reconvergence pessimism
   -470.00  602.85   output external delay
            265.35   slack (MET)

      1.83 1122.92 ^ u_fft256.pair[1].stage.second.line_flops.line.taps[8][27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -30.00 1092.92   clock uncertainty
      0.00 1092.92   clock reconvergence pessimism
   -470.00  622.92   output external delay
            285.40   slack (MET)

The router models inputs of a gate that switch together, which OpenSTA
does not. ``_28612_`` (AO32x1) takes 113.5 ps on the ``part_id[0]`` path in
the router and 101.0 ps in OpenSTA at the same slew and load. In shift,
case analysis holds the AXI gate's ``SE`` high, and OpenSTA then passes only
the falling edge of ``clk`` through the gate, so the AXI registers and the
chain through them have no clock. OpenSTA with both corners in one session
also gave ``axi_aclk`` its FF latency at SS (169.8 ps where one session at
SS gives 306.6 ps), so the OpenSTA check runs one session a corner.

A session of OpenROAD 26Q2 by hand, on the netlist with the kit's LEF and
the stand-alone SDC, gave the same 285.40 ps for ``bc_out_data[14]`` and
found no path from ``axi_araddr[10]`` in shift.

Bad input
---------

``make handoff-sdc-fault`` changed the partition's func budget of the south
inputs from 470 to 460 ps in a copy of the stand-alone SDC, removed the
``rst_n`` line from a copy of a report, and cut another copy short. The
comparison failed on all three, and the target passes only when it does.

.. code-block:: text

   port-slacks FAIL: 30 differences or faults
     corr_part func SS: part_id[0] setup 488.97 ps on the routed database, 498.97 ps in the plain session
   port-slacks FAIL: 1 differences or faults
     corr_part func SS: rst_n is missing from build/handoff_sdc/fault/missing.txt
   port-slacks FAIL: 1 differences or faults
     build/handoff_sdc/fault/cut.txt: no end line, so the report is cut short

The 30 are the setup slacks of the 15 south inputs at SS and FF.

The ECO's top
-------------

``make handoff-sdc-check HANDOFF_SDC=build/handoff_sdc/eco1
HANDOFF_LEVELS=dd_tracker HANDOFF_TOP=build/dd_tracker_eco1
HANDOFF_TOP_DB=build/dd_tracker_eco1/7_4_route.odb
HANDOFF_TOP_SPEF=build/dd_tracker_eco1/7_4_route.spef`` ran on the ECO's
routed top as it stood, and passed on all 1,844 values with a largest
difference of 0.00 ps. Its func reference moved to
``u_reg_file.read_slot_address[2]$_DFFE_PP_/CLK``, so the stand-alone SDCs
hold for one layout only and are written again for each.

Not checked
-----------

* The TT corner, which the sign-off also times.
* Paths that neither start nor end at a port.
* The reference that the sign-off's own sessions choose. They read the
  committed SDC one corner at a time and may choose another register than
  the one chosen here over both corners, which OpenSTA put within 1.81 ps.
* Timers other than the router and OpenSTA 3.1.0, apart from the two paths
  in OpenROAD. The names keep OpenSTA's form of the escaped names in
  ``final.v``. Like the committed SDCs, the stand-alone ones use Tcl
  (``if``, ``lsearch``, ``concat``), which a timer must run.
* ``make handoff`` and the hand-off set, which still take the committed SDCs.

No row was added to ``runs/runs.csv``, whose columns describe layout runs.
