Integration of the delay-Doppler tracker
========================================

The SoC carries one tracker for each inter-satellite link, four in all. Each
is the same hard macro ``dd_tracker``, 544.05 x 108.81 um, with four copies
of the partition ``corr_part`` inside it. The macro is delivered as GDS, an
abstract, netlists, parasitics and constraints of both levels, with the
sign-off reports that judged them (see *Hand-off set*). Ports, registers and
reset behaviour are given in *Interface of the delay-Doppler tracker*, and
the design in *Delay-Doppler tracker specification*. This is release 2.1,
a metal-only revision of release 2.0 that adds ``STATUS.PEAK_SAT`` and the
``ID`` value ``0x0DD70002`` (see *Release 2.1*). Its ports, clocks, budgets,
outline, pins, base layers, partition and upper masks are those of release
2.0, a new base-layer revision with the function of release 1.1, laid out
again at both levels with spare cells and decap fill. Release 1.1 differs
from release 1.0 only in the registers ``STATUS`` and ``MEAS_COUNT``. The
figures below that name run signoff_clean_07 are those of release 2.1, and
those that name run signoff_clean_05 are release 2.0's, kept where the
revision does not change them. Those that name run signoff_clean_02 are
release 1.0's, measured again unchanged on release 1.1 in run
signoff_clean_04. Release 3.0 adds a 1.25 GHz speed grade on new base
layers (see *Release 3.0*), release 4.0 takes power out of both grades by
clock gating (see *Release 4.0*), release 4.1 mends power-on reset (see
*Release 4.1*), and the sections after them describe release 2.1.

Release 4.1
-----------

To a user of release 4.0, release 4.1 is the same tracker except at
power-on. The AXI divider now runs while ``por_n`` is low, so the AXI
domain takes its reset on its own edges whatever state the tracker powers
up in (see *Forwarded AXI clock*). In release 4.0 about one power-up state
in eight left the AXI outputs at their power-up values through the reset,
and a master could sample ``axi_bvalid``, ``axi_rvalid``, ``axi_arready``
or ``axi_awready`` high at the first ``axi_aclk`` edge after the release.
The function after reset, the ports, the registers, ``ID``
(``0x0DD70002``), the clocks, the port budgets of both grades, the outline
and every pin's layer and place are those of release 4.0.

The top is laid out again on new base layers, and the partition's layout
and views are those of release 4.0, byte for byte, so only the top's masks
change. ``por_n`` now also reaches the enable of the AXI divider's clock
gate (see *Port budgets*). The port-register insertion that the SoC
balances to comes up to 16 ps earlier at SS and 11 ps earlier at FF, and
3 ps later for the samples at FF.

.. list-table:: Port-register insertion of the 4.1 layout, SS and FF (ps, clock report of run signoff_clean_12)
   :header-rows: 1

   * - Interface
     - Release 4.1
     - Release 4.0
   * - Samples
     - 347.4 and 210.1
     - 353.5 and 207.0
   * - NCO words
     - 342.1 and 198.0
     - 356.8 and 204.8
   * - Measurement
     - 343.0 and 199.2
     - 359.2 and 210.3
   * - Resets and the top's scan inputs
     - 343.8 and 201.1
     - 354.8 and 208.8
   * - AXI4-Lite port registers
     - 340.6 and 188.7
     - 353.5 and 196.6
   * - ``axi_aclk`` at its pin, the AXI budgets' reference
     - 366.8 and 202.4
     - 380.7 and 211.2

Release 4.0
-----------

To a user of release 3.0, release 4.0 is the same tracker in the same two
speed grades, drawing less power. The function, the ports, the registers
and ``ID`` (``0x0DD70002``) are those of release 3.0, and so are the
clocks, the port budgets of both grades, the outline and every pin's layer
and place. Both levels are laid out again on new base layers, so release
4.0 is a new mask set and not a metal-only change.

The registers of each unit whose work the block schedule bounds are clocked
through a clock gate that opens only for that work, and each SRAM macro's
clock passes only in the cycles that read or write it (*Delay-Doppler
tracker specification*, section *Clock gating*). Firmware sees no change:
no register's behaviour and no first-cycle rule of the interface changes.
In scan shift every gate passes the clock under ``scan_en``, so the chains,
their lengths and the shift frequency are those of release 3.0.

The gates lengthen the clock tree: the SoC balances its own registers to
the port registers' insertion, which grows by 54 to 69 ps at SS and by 30
to 41 ps at FF (clock report of run signoff_clean_10).

.. list-table:: Port-register insertion of the 4.0 layout, SS and FF (ps)
   :header-rows: 1

   * - Interface
     - Release 4.0
     - Release 3.0
   * - Samples
     - 353.5 and 207.0
     - 291.3 and 171.7
   * - NCO words
     - 356.8 and 204.8
     - 291.9 and 171.0
   * - Measurement
     - 359.2 and 210.3
     - 290.6 and 169.9
   * - Resets and the top's scan inputs
     - 354.8 and 208.8
     - 289.1 and 169.8
   * - AXI4-Lite port registers
     - 353.5 and 196.6
     - 299.5 and 166.6
   * - ``axi_aclk`` at its pin, the AXI budgets' reference
     - 380.7 and 211.2
     - 326.4 and 180.8

Power is taken over the workload's steady window at both levels. The
figures are estimates, because they rest on the SRAMs' typical-only views,
which charge every edge of a macro clock pin whatever its enables say.

.. list-table:: Power at SS of the 4.0 layout (mW, run signoff_clean_10)
   :header-rows: 1

   * - Group
     - 1.25 GHz
     - 1.0625 GHz
     - 3.0, 1.25 GHz
   * - One partition
     - 37.83
     - 33.42
     - 57.8
   * - Top's own cells
     - 2.88
     - 2.46
     - 6.9
   * - Tracker
     - 160.5
     - 142.0
     - 248.0

The hand-off set of release 4.0 holds the files that *Hand-off set* lists,
built by ``make handoff`` from a clean tree at the release commit
``bedd639`` (runs signoff_clean_11 and release_08). Its stand-alone shift
constraints hold ``scan_en`` and ``test_mode`` at 1 and set the gates' test
pins to 0 by a case analysis of their own (see *Stand-alone constraints*).


To a user of release 2.1, release 3.0 is the same tracker in two speed
grades, 1.0625 GHz and 1.25 GHz, from one set of masks. The function, the
registers and ``ID`` (``0x0DD70002``) are those of release 2.1. Firmware
cannot read the grade, which is the SoC's part number. The outline
(544.05 x 108.81 um), every pin's layer and place, and with them the
abstract, are those of release 2.1, so the tracker takes the same place in
the SoC's floorplan. The abstract differs only in its obstructions, which
cover the whole die on the SLVT implant layers (``SLVTN``, ``SLVTP``) as well,
since the partitions now hold SLVT cells. Both levels are laid out again on new base layers, so release
3.0 is a new mask set of the tracker and not a metal-only change.

The 1.0625 GHz grade has the clocks and budgets of release 2.1. The
1.25 GHz grade shortens each budget in proportion to its period, since the
down-converter and the control fabric of the faster part are retimed with
it. Input and output budgets are equal, and their reference is that of
*Port budgets*.

.. list-table:: Clocks and budgets in func mode (ps)
   :header-rows: 1

   * - Clock or ports
     - Reference
     - 1.25 GHz
     - 1.0625 GHz
   * - ``clk`` period
     -
     - 800
     - 941
   * - ``axi_aclk`` period
     -
     - 1,600
     - 1,882
   * - ``sample_*``, ``nco_*``
     - ``clk``, mean register arrival
     - 319
     - 375
   * - ``meas_*``
     - ``clk``, mean register arrival
     - 438
     - 515
   * - ``por_n``, ``rst_n``, ``scan_in``, ``scan_out``
     - ``clk``, mean register arrival
     - 400
     - 470
   * - ``axi_*``, ``axi_rst_n`` among them
     - ``axi_aclk`` at its pin
     - 799
     - 940

Scan shift runs at 200 MHz in both grades, with 1,000 ps each way on every
data port. In the 1.25 GHz grade ``axi_aclk`` is high for one high phase of
``clk`` (about 400 ps) and low for the remaining 1,200 ps.

One layout serves both grades, so the port-register insertion that the SoC
balances its own registers to is the same in both. It is measured as in
*Port budgets*.

.. list-table:: Port-register insertion of the 3.0 layout
   :header-rows: 1

   * - Interface
     - SS and FF (ps)
   * - Samples
     - 291.3 and 171.7
   * - NCO words
     - 291.9 and 171.0
   * - Measurement
     - 290.6 and 169.9
   * - Resets and the top's scan inputs
     - 289.1 and 169.8
   * - All ``clk`` registers and spare flops, the budgets' reference
     - 290.7 and 170.1
   * - AXI4-Lite port registers
     - 299.5 and 166.6
   * - ``axi_aclk`` at its pin, the AXI budgets' reference
     - 326.4 and 180.8

The faster grade takes LVT and SLVT cells on its critical paths, which
raise leakage in both grades, and its shorter period raises dynamic power
by about 18%. The power of the 1.25 GHz grade is taken with the bench's
activity at 800 ps. The figures are estimates, because they rest on the
SRAMs' typical-only views.

.. list-table:: Power at SS of the 3.0 layout (mW)
   :header-rows: 1

   * - Group
     - 1.25 GHz
     - 1.0625 GHz
   * - One partition
     - 57.8
     - 50.4
   * - Top's own cells
     - 16.7
     - 14.7
   * - Tracker
     - 247.9
     - 216.3

The spare clusters follow the plan of release 2.0, with LVT cells in place
of RVT.

Release 2.1
-----------

To a user of release 2.0 the change is two registers. ``STATUS[4]``
(``PEAK_SAT``, write 1 to clear) is set when a measurement is formed whose
peak cell is saturated, and ``ID`` reads ``0x0DD70002``. *Interface of the
delay-Doppler tracker* gives both, with what release 2.0 did. Firmware
tells the releases apart by ``ID``: ``STATUS[4]`` exists where ``ID`` reads
``0x0DD70002``, and reads 0 where it reads ``0x0DD70001``.

Nothing else at the tracker's edge changes. The ports, pins and pin order,
the outline, the abstract (the same file as release 2.0's), the clocks and
the port budgets are those of release 2.0, and so are the partition and
its views. The stand-alone constraints are written again from the 2.1 top
by the same procedure. The func mode's are release 2.0's, and the shift
mode's differ only in the register whose clock pin is the reference of the
data ports' delays (``peak_record[54]`` for ``[59]``), since the procedure
takes the register nearest the mean clock arrival, which moved by 0.01 ps
(run release_04). The 2.1 top holds the cells of release 2.0
in the same places, fill included, and 12 of its spare cells now carry the
change. M6 to M9 and V5 to V9, and with them the power grid, the bump
landings and the H-tree, are unchanged.

The change takes these masks of the tracker, from the XOR of the 2.0 and
2.1 GDS by layer (``dd_tracker/changed_masks.txt`` in the hand-off set,
run release_04).

.. list-table::
   :header-rows: 1

   * - Layers that change
     - Layers that do not
   * - M1, V1, M2, V2, M3, V3, M4, V4, M5
     - the other 34 of the 43 layers in the GDS, every base layer, M6 to
       M9 and V5 to V9 among them

A SoC on release 2.0 wafers can therefore take release 2.1 by its metal
masks M1 to M5 and V1 to V4 alone. The SoC's own masks of those layers
carry the tracker's four copies, so the SoC's mask set for them changes
with it.

Instantiation
-------------

The tracker is placed in R0, with its north edge toward the link's
down-converter and its south edge toward the control fabric. The hand-off
was built and checked in R0 alone. Coordinates below are in the macro's own
frame, with the origin at its lower-left corner.

Signal pins are on M5, 24 nm wide and 84 nm deep from the die edge. Their
positions were taken from the placed layout, where the floorplan fixes
``clk`` and ``axi_aclk`` and places the other pins within the region of
their group.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - x (um)
   * - ``sample_i``, ``sample_q``, ``sample_valid``
     - north
     - 261.3 to 283.6
   * - ``nco_carrier_freq``, ``nco_code_freq``, ``nco_code_phase``,
       ``nco_valid``
     - north
     - 285.1 to 300.6
   * - ``clk``
     - south
     - 272.028
   * - ``axi_aclk``
     - south
     - 273.948
   * - ``axi_*`` other than ``axi_aclk``, including ``axi_rst_n``
     - south
     - 239.0 to 279.2
   * - ``meas_data``, ``meas_valid``, ``meas_ready``
     - south
     - 257.0 to 305.1
   * - ``por_n``, ``rst_n``, ``scan_en``, ``test_mode``
     - south
     - 258.4 to 261.9
   * - ``scan_in[7:0]``, ``scan_out[7:0]`` (the top's chains)
     - south
     - 239.3 to 291.6
   * - ``scan_in``, ``scan_out`` bits 8 + 12q to 19 + 12q, under
       ``u_corr<q>``
     - south
     - 8.7 to 112.6 (q = 0), 131.1 to 235.1, 309.0 to 413.0,
       431.4 to 535.4 (q = 3)
   * - ``VDD``
     - M9 straps, full height
     - under each bump column at x = 22 + 50 k, a set of 42 pieces 0.46 um
       wide on a 0.57 um step, from 0.5 um to 24.3 um west of the column
   * - ``VSS``
     - M9 straps, full height
     - the same set east of each column, from 0.5 um to 24.3 um

The supply straps are those of the layout of run signoff_clean_02. The
region of 3 um on each side of ``clk`` holds no pin but ``axi_aclk``, and the
die centre is at x = 272.025 um.

The tracker ties what lies inside it, so the SoC ties nothing of the
partitions. Each partition copy gets its own ``part_id`` (0 to 3, west to
east) as a constant inside the tracker, and the outer partitions' unused
return chain and neighbour inputs are tied low there too. The SoC holds
``test_mode`` and ``scan_en`` low in operation. ``scan_in`` may be tied low
or driven by the SoC's test controller, and ``scan_out`` is low in
operation.

Clocks and timing at the boundary
---------------------------------

Clock entry
~~~~~~~~~~~

``clk`` enters at the centre of the south edge and runs at 941 ps, or 800 ps
in the 1.25 GHz grade, in operation and 5,000 ps in scan shift. The constraints drive it with a
``BUFx4_ASAP7_75t_R`` and every other input with a ``BUFx2_ASAP7_75t_R``,
and load every output with 4 fF. The insertion figures below hold for a
clock edge no slower than that of a ``BUFx4_ASAP7_75t_R`` at the pin. A
slower edge at ``clk`` moves the whole tree later, and the SoC must then add
the difference to the insertion it balances to.

Port budgets
~~~~~~~~~~~~

Budgets are the specification's limits for the top, as set in the
constraints. An input budget is the time after the reference edge by which
the SoC's data must be at the pin. An output budget is the part of the
period that the tracker leaves to the SoC after the pin, before the next
reference edge. The least of every budget is 0 ps, so each side holds its
data at least until the reference edge.

.. list-table:: Budgets in operation (func mode)
   :header-rows: 1

   * - Ports
     - Reference
     - Input (ps)
     - Output (ps)
   * - ``sample_*``, ``nco_*``
     - ``clk``, mean register arrival
     - 375
     - 375
   * - ``meas_*``
     - ``clk``, mean register arrival
     - 515
     - 515
   * - ``por_n``, ``rst_n``, ``scan_in``, ``scan_out``
     - ``clk``, mean register arrival
     - 470
     - 470
   * - ``axi_*``, ``axi_rst_n`` among them
     - ``axi_aclk`` at its pin
     - 940
     - 940

In scan shift every data port has 1,000 ps each way against ``clk``, and
``axi_aclk`` carries a copy of ``clk``.

The budgets on ``clk`` count from the mean arrival of ``clk`` at the top's
own registers, not from the edge at the pin. The SoC must therefore clock
its own registers on each interface at that mean insertion and count its
share of each budget from it. The tracker's own timing takes each port
register at its own arrival, and the port registers lie within 6 ps of the
mean at SS and FF in the run below. A SoC that balances to an interface's
port-register insertion in place of the mean must allow for the difference
on both sides of that interface's budgets.

``por_n`` also reaches the enable of the AXI divider's clock gate, which
holds the gate shut in the first cycle in which ``por_n`` is high. The
gate's clock arrives ahead of the port registers' by the AXI tree's
insertion, about 120 ps at SS, and the ``por_n`` budget is met against the
gate's own clock, with +51.4 ps of setup at SS in the 1.25 GHz grade and
+122.4 ps in the 1.0625 GHz grade, and +88.7 ps of hold at FF (run
signoff_clean_12).

The insertion is measured from the edge at the ``clk`` pin, with arrivals
midway between early and late. A port register is one that an input of the
interface reaches, or that reaches an output of the interface, through
logic alone, in func mode. Each figure gives the mean over an interface's
port registers, with the least and greatest in parentheses.

.. list-table:: Port-register insertion, run signoff_clean_05 (``make top-clock-report``)
   :header-rows: 1

   * - Interface
     - Clock of the port registers
     - SS (ps)
     - FF (ps)
   * - Samples, 17 registers
     - ``clk``
     - 303.6 (301.5 to 304.1)
     - 180.0 (178.1 to 180.5)
   * - NCO words, 81 registers
     - ``clk``
     - 303.2 (299.3 to 307.3)
     - 179.0 (173.7 to 181.4)
   * - Measurement, 130 registers
     - ``clk``
     - 298.7 (297.6 to 300.0)
     - 173.4 (172.3 to 174.6)
   * - Resets and the top's scan inputs, 13 registers
     - ``clk``
     - 302.2 (298.3 to 316.2)
     - 176.5 (173.1 to 191.1)
   * - All 3,613 ``clk`` registers and spare flops, the budgets' reference
     - ``clk``
     - 301.7 (291.9 to 316.4)
     - 176.2 (167.4 to 192.7)
   * - AXI4-Lite, 111 port registers of 117
     - ``axi_clk``
     - 304.7 (304.0 to 305.5)
     - 168.4 (167.5 to 169.1)
   * - ``axi_aclk`` at its pin, the AXI budgets' reference
     - ``axi_clk``
     - 331.9
     - 182.5

The partitions' scan ports end on flops inside a partition, whose clock
arrivals span 260.2 to 284.9 ps at SS and 165.9 to 181.6 ps at FF in the
same run. ``scan_en``, ``test_mode`` and ``scan_out[7:0]`` are held constant
in operation, and ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` reach no
register, so these ports have no port register.

Forwarded AXI clock
~~~~~~~~~~~~~~~~~~~

``axi_aclk`` is the output of the clock gate in ``clk_div2``, forwarded to
its pin beside ``clk``. Its period is 1,882 ps. It rises with every second
rising edge of ``clk`` and falls with the next falling edge, so it is high
for one high phase of ``clk`` (about 470 ps) and low for the remaining
1,411 ps. The fabric's registers must accept that pulse.

The AXI budgets count from the edge at the ``axi_aclk`` pin. The fabric's
own insertion from that pin therefore falls within its share. It delays the
fabric's launches into the tracker, which must still reach the pins within
940 ps of the edge at the pin, and it delays the fabric's captures of the
tracker's outputs, which can change as early as that edge. A fabric with
much insertion behind ``axi_aclk`` needs hold delay on those captures.

The divider takes its phase from ``por_n`` alone. It keeps running while
``por_n`` is low, in the phase that it had, so that the AXI domain takes its
reset on its own edges from any power-up state, and the fabric sees
``axi_aclk`` running through the reset. In the first ``clk`` cycle in which
``por_n`` is high, ``por_n`` itself holds the divider's clock gate shut, so
the first rising edge of ``axi_aclk`` after the release comes on the second
rising edge of ``clk`` and none on the first. The period that ends on that
edge lasts two or three ``clk`` cycles, by the phase that the divider had
in the reset. In a four-state simulation from unknown values ``axi_aclk``
is unknown while ``por_n`` is low, since the divider's phase is, and known
from the first cycle in which ``por_n`` is high. ``por_n`` is
common to the four trackers. Released in the same ``clk`` cycle at all
four, within its 470 ps budget, it starts their dividers together, and the four AXI clocks then stay in
phase, apart from the SoC's own ``clk`` skew between the trackers. A core
reset (``rst_n``) of one tracker leaves its divider running.

Resets
------

What each reset does alone, its minimum length and the order of events
after ``por_n`` are given in *Interface of the delay-Doppler tracker*,
section *Resets*. ``por_n`` and ``rst_n`` are synchronous to ``clk``, and
``axi_rst_n`` to ``axi_aclk``, each with the budget of its group above.

Power
-----

Bump map
~~~~~~~~

The top's IR analysis assumes the SoC's area array of bumps given in the
specification, section *Bump map*, with a 50 um pitch, eleven columns at
x = 22 + 50 k um (k = 0 to 10) and two rows at y = 29.4 um (south, r = 0) and
y = 79.4 um (north, r = 1), with VDD where k + r is even and VSS where it is
odd. Each bump lands on the M9 straps of its net under a 16 um square pad,
and points on those straps under the 22 pads are the only supply sources of
the top's analysis.

Static IR drop
~~~~~~~~~~~~~~

Each rail may drop 3% of the supply from the bumps to any cell. The
partition has 1.0% of it and the top 2.0% (specification, section *Static
IR drop*). The partition is analysed fed at its landing points under the
top's M8 straps, and the top with each partition loaded by the power of its
own sign-off run.

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition, share 1.0%
     - Top, share 2.0%
   * - VDD
     - 0.19% (1.17 mV)
     - 1.28% (8.05 mV)
   * - VSS
     - 0.33% (2.05 mV)
     - 1.26% (7.91 mV)
   * - Run
     - signoff_clean_05
     - signoff_clean_05

Release 1.1 read 1.26% on VDD and 1.35% on VSS at the top. With the sample
ring moved to the die's middle line the top's own cells take 0.70% of the
drop on VDD and 0.61% on VSS, over the 0.5% planned for them (run
dd_tracker_ir_03).

Consumption
~~~~~~~~~~~

Power is taken at SS over the bench's workload, with parasitics extracted
from the routed layouts.

.. list-table:: Power at SS (mW)
   :header-rows: 1

   * - Group
     - One partition
     - Top's own
   * - Clock tree
     - 2.65
     - 1.55
   * - Registers
     - 8.53
     - 3.52
   * - Other logic
     - 4.71
     - 0.33
   * - SRAMs
     - 33.94
     - 8.99
   * - Total
     - 49.83
     - 14.39
   * - Run
     - signoff_clean_02
     - signoff_clean_02

The tracker, four partitions and the top, takes 213.9 mW at SS in release
2.0, each partition 49.81 mW and the top's own cells 14.7 mW (run
signoff_clean_05), against 213.7 mW in release 1.0, whose split the table
gives. Spare cells add their leakage. Decap cells have no power view, so
their leakage is not counted.

Every SRAM counts the power of its typical-only view with an assumed
1.5 mW added on top, which is 7.5 mW of each partition's 33.94 mW. The power
and IR figures are therefore estimates.

Decap fill
~~~~~~~~~~

At both levels a decap cell fills every gap in the rows that takes one,
and fillers fill the rest (specification, section *Spare cells and fill*).
The partition holds 14,659 decap cells of 2,786 um\ :sup:`2` and 32,405
fillers, and the top 28,627 decap cells of 7,809 um\ :sup:`2` and 21,692
fillers (run signoff_clean_05). The IR analysis is static, so no benefit of the
decaps is claimed. Decap cells have no timing or power view, and the
netlists leave them out as they leave out the fillers. The GDS holds them,
and the sign-off's LVS and DRC see them.

Partition abstracts
-------------------

The top is laid out and timed on abstracts of the routed partition, and the
same views are handed off for the SoC's own timing of the tracker as a
hierarchy.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``corr_part.lef``
     - Outline, signal pins on M3 and M4, supply straps on M5, and the
       layers M1 to M5 obstructed over the whole partition.
   * - ``corr_part_SS.lib``, ``corr_part_TT.lib``, ``corr_part_FF.lib``
     - Timing model at each corner, with the arcs from ``clk`` to every
       output, the setup and hold of every input, and the partition's own
       clock tree paths.

The pin positions are symmetric about the partition's vertical centre line,
so one abstract and one set of port budgets hold in both orientations. The
western pair ``u_corr0`` and ``u_corr1`` is placed mirrored (MY), the
eastern pair in R0. The partition's budgets are half the period on each
side of every channel (470 ps in func mode), counted from the mean clock
arrival at the partition's registers, and are listed in the hand-off's
port budget file.

The views are written from the routed partition on its own extracted
parasitics, in one session for each corner, because a session with several
corners gives every view the slow corner's clock-to-output. Each session
reads a copy of the partition's func constraints without
``set_driving_cell`` and without case analysis. The timing model would
otherwise count the clock pin's driving cell into every arc, and the top
drives the pins with its own cells. ``scan_en`` is left free, so one view
serves both of the top's modes. The abstract is written in the SS session.

The views leave out:

* every path inside the partition, since only arcs at its boundary are
  modelled,
* power, which the views do not carry,
* SRAM timing beyond the SRAMs' typical-only views, which are derated by
  10% at every corner.

Spare cells
-----------

Both levels hold spare cells for metal-only changes inside the tracker.
They stand in clusters of 13 RVT cells (two ``INVx1``, ``BUFx2``, two
``NAND2xp5``, two ``NOR2xp33``, ``AOI21xp5``, ``OAI21xp5``, ``AO22x1``,
``XOR2xp5``, the scan flop ``SDFHx1`` and ``TIELOx1``), with every input on
the cluster's TIELO and every logic output open. The specification gives
their plan and reach in section *Spare cells and fill*.

.. list-table:: Spare cells (run signoff_clean_05)
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Flops
     - Where
   * - ``corr_part``, each copy
     - 24
     - 312
     - 24 on ``clk``
     - staggered grid of 30.32 x 14.60 um over the core, with the outer
       columns in the west and east pin regions
   * - ``dd_tracker``, own
     - 79
     - 1,027
     - 77 on ``clk``, 2 on ``axi_clk``
     - 37 over the centre region, 14 in the two channels beside the
       partitions' receiving pins and above them, 28 in the margins south
       of the partitions and west and east of the partition row

A spare cell is named ``spare_<NN>_<clock>_<cell>``, where ``<clock>`` is
the clock of the cluster's flop and ``<cell>`` its role in the cluster,
such as ``nand0`` or ``flop``. The four partition copies, the mirrored pair
included, carry the same spares under ``u_corr<q>``. Every spare cell is
fixed. A spare flop is a scan flop on a chain, with its SE on the scan
enable and its D on the tie net. A ``clk`` spare flop is clocked from the
nearest leaf of its level's core tree. The two ``axi_clk`` spare flops sit
in the AXI region, behind the AXI clock gate, on the top's chain 7
(``scan_in[7]`` to ``scan_out[7]``). The spare flops count in the chain
lengths, which stay within 500, so the scan ports and the scan test are
as before.

The hand-off set holds a spare-cell list for each level, which ``make
handoff`` writes from the routed layouts, with the instance, cell, location
and clock of every spare cell (see *Hand-off set*). In release 2.1 the
top's list also names, for each of the 12 spare cells that the change took
in clusters ``spare_36_clk`` and ``spare_46_clk``, the signal it now
drives. The other 1,015 spare cells of the top and every spare cell of the
partition are as in release 2.0.

The spare cells of both levels are the tracker's own, and a change that
uses them goes through the tracker team's change process. The SoC's own
metal-only changes use the SoC's spare cells. A change on a net that
crosses the tracker's edge may use a cluster in the top's margins, through
that process alone.

Not checked, and estimates
--------------------------

* DRC judges a sample of windows of the die: 36 of the partition's 120
  windows and 121 of the top's 605 (run signoff_clean_02).
* LVS traces the metal and vias of the GDS to every pin, supplies included,
  and extracts no device. The SRAMs have no layout and are black boxes,
  whose pins alone are compared.
* The SRAMs have typical-only timing views. Paths through them carry a
  derate of 10% at every corner in place of 5%, and are estimates.
* The IR analysis is static. Dynamic drop and current density
  (electromigration) are not checked.
* The top's sign-off times the partitions by their views, not flat. The flat
  timing of both levels is a separate project check, whose reports are
  handed off. It reads the router's extraction of each level, which gives
  the nets about 10% more capacitance than the sign-off's extraction, so
  its setup figures are the more pessimistic of the two (+4.1 ps against
  +10.8 ps at 1.25 GHz) and its worst hold at FF 0.2 ps more optimistic
  (+7.6 ps against +7.4 ps) (run flat_extraction_01).
* The partitions' timing views keep ``scan_en`` free, so the top times the
  scan outputs in func mode too, where they carry no data in operation
  (*Design review*, finding D1). The path passes in both modes.
* The partition's spare cells reach every cell within 20.8 um, against
  the specification's 15 um, at the south edge and between the macros. The
  spare check lists it as a miss (specification, section *Spare cells and
  fill*).
* Release 1.0 and release 1.1 passed their release runs (``--release``)
  with nothing open (runs release_01 and release_02), and so did release
  2.0 (run release_03).

Hand-off set
------------

``make handoff`` collects the hand-off into ``build/handoff/`` from the
final layouts and the runs that judged them. It builds nothing. A file that
is missing, older than the layout it describes, or other than the one its
sign-off run judged stops it with the file's name, and no folder is left.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``dd_tracker/dd_tracker.gds``
     - The top with the four partitions merged in. The SRAMs are empty
       cells.
     - ``make top-gds``
   * - ``dd_tracker/dd_tracker.lef``
     - Abstract of the top.
     - ``make top-gds``
   * - ``dd_tracker/dd_tracker.v``, ``dd_tracker/dd_tracker.spef``
     - Netlist of the top without fillers and decap cells, and its
       parasitics.
     - ``make top-route``
   * - ``dd_tracker/dd_tracker_func_1250.sdc``,
       ``dd_tracker/dd_tracker_func_1062.sdc``,
       ``dd_tracker/dd_tracker_shift.sdc``
     - Stand-alone constraints of the top in func for each grade, and in
       shift, which has no grade (see *Stand-alone constraints*).
     - ``make handoff-sdc``
   * - ``dd_tracker/htree.tcl``, ``dd_tracker/clock_figures.tcl``
     - The H-tree stage and the procedures it shares with the clock report.
     - committed
   * - ``corr_part/corr_part.lef``, ``corr_part/corr_part_<corner>.lib``
     - Partition abstracts, corners SS, TT and FF. One set serves both
       grades, since a timing model's arcs do not depend on the period.
     - ``make part-views PART_STAGE=6_route``
   * - ``corr_part/corr_part.v``, ``corr_part/corr_part.spef``
     - Netlist of the routed partition without fillers and decap cells, and
       its parasitics.
     - ``make route``
   * - ``corr_part/corr_part_func_1250.sdc``,
       ``corr_part/corr_part_func_1062.sdc``,
       ``corr_part/corr_part_shift.sdc``
     - Stand-alone constraints of the partition in func for each grade, and
       in shift.
     - ``make handoff-sdc``
   * - ``corr_part/corr_part_port_budgets_1250.csv``,
       ``corr_part/corr_part_port_budgets_1062.csv``
     - Port budgets of the partition in each grade, read from the sign-off
       configurations ``corr_part_1250`` and ``corr_part``.
     - ``scripts/handoff.py``
   * - ``dd_tracker/dd_tracker_spares.csv``,
       ``corr_part/corr_part_spares.csv``
     - Spare cells of each level, with the instance, cell, location and
       clock of each (see *Spare cells*).
     - ``make spare-list``
   * - ``reports/signoff/<run>/report.json``
     - Verdict, figures and checks of each of the four sign-off runs.
     - ``signoff run``
   * - ``reports/signoff/<run>/timing/<mode>/<corner>/setup.rpt``,
       ``hold.rpt``
     - Sign-off timing, modes func and shift, corners SS, TT and FF.
     - ``signoff run``
   * - ``reports/signoff/<run>/ir/VDD.log``, ``VSS.log``,
       ``VDD.voltage.csv``, ``VSS.voltage.csv``
     - Static IR summary of each rail and the voltage at every cell pin.
     - ``signoff run``
   * - ``reports/flat/<grade>/<mode>_<corner>/setup.rpt``, ``hold.rpt``,
       ``cross_hold.rpt``, and ``func_SS/group_<group>.rpt``
     - Flat timing of both levels at SS and FF in each grade, hold on the
       paths between levels, and the register read path and the
       measurement formation at SS.
     - ``make flat-timing-grades``
   * - ``reports/clock_report.txt``
     - H-tree lengths, tap spread, insertion and skew at SS and FF.
     - ``make top-clock-report``
   * - ``reports/handoff_sdc_check_<set>.txt``
     - Port slacks of the stand-alone constraints against the committed
       ones, for each grade and for shift.
     - ``make handoff-sdc-check``
   * - ``MANIFEST``
     - The commit and the source of every file.
     - ``scripts/handoff.py``

The sign-off runs are ``corr_part_1250`` and ``dd_tracker_1250`` for the
1.25 GHz grade and ``corr_part`` and ``dd_tracker`` for the 1.0625 GHz
grade, each with its reports under ``reports/signoff/<run>``. The kit has
one set of RC rules, so each level's SPEF serves the SS, TT and FF corners
alike.

The hand-off is refused when any of these orders fails:

* the partition's abstracts are older than its routed database or its
  SPEF,
* the partition's netlist or SPEF is older than its routed database,
* the top's netlist is older than a partition abstract, on which the top is
  laid out,
* the top's netlist, SPEF, abstract or GDS is older than its routed
  database, or its GDS older than the partition's GDS,
* a sign-off report is older than the GDS or DEF of its level, or a top's
  report older than the partition report of its grade,
* a flat timing report is older than a netlist or SPEF of either level or
  than the top's constraints,
* the clock report is older than the top's routed database or a partition
  abstract,
* a level's stand-alone constraints are older than its routed database, its
  SPEF, the committed constraints they come from, or for the top the
  partition's SS and FF views, and the port-slack comparison is older than
  the constraints.

Each sign-off ``report.json`` lists the SHA-256 of every layout file it
read. The partition's must name its GDS and DEF as handed off, and the top's
its own GDS and DEF, the partition's GDS and the four partition abstracts.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The committed constraints set each budget from the mean clock arrival with
a procedure of the sign-off command's install, and find the AXI clock gate
by its cell type, so a timer without that install cannot read them. The
handed-off constraints are written by ``scripts/handoff_sdc.tcl`` from each
level's routed database, with its parasitics at SS and FF, and say so in
their first line. They keep the committed commands and grouping, name the
register clock pin that each budget counts from (``-reference_pin``), name
the clock gate by its instance (``u_axi_clock_gate.u_cell``) and propagate
every clock. The committed func constraints set their figures by the
grade, and the stand-alone ones of each grade hold that grade's numbers
alone. They match one layout, so they are written again for each.

``make handoff-sdc-check`` times every port at SS and FF in both modes
twice: on the routed database with the committed constraints, and in a
plain session that reads only the kit's Liberty, the handed-off views,
netlist and SPEF and the stand-alone constraints. It fails where a port's
setup or hold slack differs by more than 2 ps. Timers differ in how they
time an output budget that counts from a register pin: OpenSTA gave the
output ports 10 to 41 ps more slack than the router, with either set of
constraints (run handoff_sdc_01).

In shift the committed constraints hold ``test_mode`` and ``scan_en`` at 1
by case analysis. ``test_mode`` holds the test enable ``SE`` of the AXI
clock gate (``u_axi_clock_gate.small_cell.u_cell``) at 1, and from release
4.0 ``scan_en`` holds ``SE`` of every other clock gate at 1 (in the top 47,
in each partition 90). The kit's model of the gate cells passes the rising
edge of ``CLK`` to ``GCLK`` only by an arc without a condition. OpenSTA
3.1.0, and OpenROAD used as a plain timer, disable that arc once a
constant makes one of the cell's conditional arcs true. In release 2.0 the
AXI registers then saw only the falling edge of ``clk``, and 111 ``axi_*``
ports, ``scan_in[7]`` and ``scan_out[7]`` had no timed path (run
handoff_sdc_02); the stand-alone shift constraints of releases 2.0 to 3.0
applied ``set_disable_timing`` to ``test_mode`` in place of the case
analysis. In release 4.0 that form would also have to free ``scan_en``,
and the scan flops' ``SI`` setup would then be timed with ``SE`` unknown:
OpenSTA took the worse of the cell's conditional setup values and gave
``scan_in`` ports up to 4.7 ps less slack than the committed constraints
on the router (``make handoff-sdc-check``, 2 ps tolerance, on the routed
layouts of run signoff_clean_10). The stand-alone shift constraints of
release 4.0 therefore keep both ports at 1 by case analysis and set the
gates' ``SE`` pins to 0 by a case analysis of their own, which OpenSTA
lets stand over the port's constant; each gate then keeps its arc for the
rising edge, whose delay does not depend on ``SE``. ``make
handoff-sdc-paths`` checks that a plain OpenSTA session times every port
that the committed constraints time, and ``make handoff-sdc-fault`` shows
it fail where the AXI gate's pin is left at ``test_mode``'s 1.

An integrator who times the tracker in shift with OpenSTA must hold
``scan_en`` and ``test_mode`` at 1 and set the ``SE`` pins listed in the
stand-alone shift constraints to 0, as those constraints do.
``report_disabled_edges`` must then list no ``CLK`` to ``GCLK`` arc of a
clock gate cell.

Port budget file
~~~~~~~~~~~~~~~~

``corr_part_port_budgets.csv`` is generated by ``scripts/handoff.py`` at
each hand-off, from the partition's sign-off configuration and the
constraints of each of its modes, and says so in its first line. Lines that
begin with ``#`` are comments. Times are in ps.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``mode``
     - ``func`` or ``shift``.
   * - ``kind``
     - ``clock`` (the clock pin and its period), ``delay`` (an input or
       output budget), ``max_delay`` (a bound that leaves clock latency
       out) or ``no_hold`` (an input without a hold check).
   * - ``group``, ``ports``
     - The port group of the constraints and its port patterns.
   * - ``direction``
     - ``input`` or ``output``.
   * - ``reference``
     - What the budget counts from, such as the mean arrival of ``clk``.
   * - ``min_ps``, ``max_ps``
     - The constraints' least and greatest delay, or the clock period.
   * - ``limit_min_ps``, ``limit_max_ps``
     - The sign-off configuration's limits on the delay.
   * - ``driver``, ``load_ff``
     - Driving cell of an input and load of an output.
   * - ``sdc``
     - The constraints file read.

Manifest
~~~~~~~~

``MANIFEST`` begins with lines that start with ``#``:

.. list-table::
   :header-rows: 1

   * - Line
     - Contents
   * - ``# hand-off of dd_tracker``
     - Title.
   * - ``# commit <hash>``
     - The full hash of the commit checked out.
   * - ``# tree clean`` or ``# tree dirty: <files>``
     - Whether tracked files differ from the commit, and which.
   * - ``# written <time> UTC``
     - When the hand-off was collected.
   * - ``# sign-off <report>: <verdict>, signoff <version>``
     - The verdict of each sign-off run handed off, with ``, release`` for
       a release run.
   * - ``# note <text>``
     - A note, such as the one on the SPEF corners.

A tab-separated table follows, with a header line and one line for each
file.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``file``
     - Path under ``build/handoff/``.
   * - ``run``
     - The make target or sign-off run that wrote the source, ``committed``
       for a file of the repository, or ``scripts/handoff.py``.
   * - ``source``
     - Path of the source in the repository or the build.
   * - ``bytes``
     - Size of the copy.
   * - ``source written (UTC)``
     - Modification time of the source.
   * - ``sha256``
     - SHA-256 of the copy.
