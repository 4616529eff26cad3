First placement of the top on the partition views
=================================================

The top was synthesized with ``corr_part`` as a black box, timed by the
partition's slow-corner Liberty view, and laid out on the partition's
abstract. Both views were written from the placed partition (WNS +15.8 ps,
as in run corr_part_place_04), one corner a session, from a copy of the
partition constraints without ``set_driving_cell``. The partition is
111.618 x 97.2 um, which gives a die of 544.05 x 108.81 um, channels of
10.82 um (west) and 10.78 um (east) and a centre region 66.26 um wide. The
top has eight chains of 488, 488, 488, 488, 488, 488, 486 and 117 flops,
the last one for the AXI domain. Clocks are ideal, with 5% derates and 30 ps
of setup uncertainty, at SS.

The first views were written with the partition's ``scan_en`` held at 0, as
its own constraints have it. They carried no arc to ``scan_out``, so the 48
partition scan outputs and the forwarded ``axi_aclk`` came out untimed and
the new endpoint check stopped placement:

.. code-block:: text

   Warning: There are 49 unconstrained endpoints.
     axi_aclk
     scan_out[10]
   Error: place.tcl, 15 unconstrained endpoints or unclocked registers

Fix: the views are written with the case analysis dropped too, so one view
serves both modes of the top and keeps the chains' arcs. The port of a
forwarded clock carries a generated clock and no data, and the check skips it.

The next run missed setup by 139.2 ps. The worst ends were the partitions'
``scan_en`` pins, reached from the top's port at the functional period with
470 ps of input delay, and the lag divider of the interpolator, whose stage
has 26 cells between flops:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_corr3 (rising edge-triggered flip-flop clocked by clk)
                            -139.2   slack (VIOLATED)
   Startpoint: u_peak_interp.u_lag_divider.denominator[3][0]$_DFF_P_
   Endpoint: u_peak_interp.u_lag_divider.partial[4][0]$_DFF_P_
                             -51.7   slack (VIOLATED)

Fix: the layout flow gives paths from ``scan_en`` and ``test_mode`` five
``clk`` cycles for setup, since both switch only at the shift period, and
keeps their hold check on the launching edge. A first try counted the hold
multicycle in ``axi_clk`` cycles and read -3696 ps of hold at the AXI
registers. Setup repair after the electrical repair then closed the divider
by resizing, mostly to LVT.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS
     - TNS
     - Hold
   * - 1
     - views with scan_en held at 0
     - stopped, 49 untimed ends
     -
     -
   * - 2
     - views with scan arcs
     - -139.2 ps
     - -680.4 ps
     - +19.2 ps
   * - 3
     - scan enables at five cycles, setup repair
     - +55.2 ps
     - 0
     - +19.4 ps

The worst end is now a partition scan output, timed in the functional mode
against the 470 ps output budget (the partition's arc is 355.8 ps), and the
worst register path is in the lag divider at +67.8 ps. Paths across the
channels and between the top and the partitions have over 570 ps of setup
slack and about 100 ps of hold slack with ideal clocks.

Placed figures at SS (``build/dd_tracker/reports/place_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS, TNS, hold WNS
     - +55.2 ps, 0 ps, +19.4 ps
   * - Utilization of the core, partitions included
     - 81.50%
   * - Utilization of the centre region
     - 59.89%
   * - Top cells (without taps and macros)
     - 14,633, of which 3,532 sequential and 5,407 buffers or inverters
   * - Threshold flavours
     - 1,695 LVT, 12,938 RVT, no SLVT
   * - Area of the top's own cells
     - 2,356.3 um2
   * - Design area, partitions counted whole
     - 47,672 um2

The early sign-off run passed every group it judges, both on the synthesized
netlist and on the placed DEF, with the partition views in place:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 5 s
   PASS  exceptions   3 of 3 items passed, 51 s
   PASS  constrained  19 of 19 items passed, 51 s
   PASS  sdc          20 of 20 items passed, 51 s
   SIGNOFF PARTIAL dd_tracker (not signed off): 5 passed

It needed ``axi_rst_n`` timed against ``axi_aclk`` with the AXI budget
(940 ps), which the locked port limit for ``axi_*`` sets and which the RTL
now meets by capturing the reset on the AXI clock.

Each flow check was seen to fail once on a fault put into the placed top
(``make top-check-faults``): an SDC line naming a missing port, an output
without its delay, a partition moved by 1 nm off the tracks, a partition
moved onto its neighbour, and a cell without its VDD. The grid check itself
failed on the unlegalized cells of the scan stage, which is why that stage
checks only the supply pins. ``make top-check-floorplan`` passed, and failed
on a copy of the DEF with ``u_corr1`` unmirrored.

Not covered by this run: clock tree, routing and hold repair, and timing at
TT and FF. The partition views are from placement, so they hold no clock
insertion and the top is not yet balanced to it. The placed top netlist has
not been proved equal to its synthesized netlist.
