Top's own VSS drop at the sample ring
=====================================

After run dd_tracker_ir_02 the top's own cells took 5.67 mV (0.90%) of the
VSS drop at the sample ring SRAM, against the 0.5% that the plan gives them
inside the top's 2.0%. This third attempt moves the ring and doubles its
grid. It takes the top's own worst VSS point to 4.23 mV (0.67%), which still
misses 0.5%.

Cause
-----

The run with the partitions at 0.001 mW was mapped in 5 by 6 um bins of the
centre region. On VSS a plateau of 3.2 to 4.9 mV covered the whole north of
the centre, from x = 264 to 289 um and y = 66 um up, with 5.67 mV at the
ring and 4.94 mV at ``clkbuf_memory_1`` above the code store. VDD stayed at
0.4 to 2.6 mV there, because the centre column's VDD bump lies in the north
row, over the ring, and its VSS bump lies in the south row. The ring draws
4.49 mW, as much as the code store on a quarter of its area, and the
current tables show about 3.4 mA of it going west along the M8 VSS pieces to
the M9 pieces under the bump at x = 222 um, 30 um away.

The solver spreads the ring's current evenly over its 56 M4 VSS pins, so its
place against the M8 VSS sets matters little: the ring spans four sets
whatever its offset. Its own local drop, from the pins to M8 and weighted by the current tables,
was about 2.3 mV on VSS and 2.6 mV on VDD, mostly in the stacks of one cut
(1.3 mV on VSS) and the M4 pins between the straps (0.6 mV), with 2.16 um
between its M5 straps.

Fix
---

The ring now sits on the die's middle line, between the centre column's VDD
bump in the north row and its VSS bump in the south row, still mirrored and
facing the code store across the broadcast sequencer. It has a grid of its
own with M5 pairs every 1.08 um, which doubles its cuts to M5 and its stacks
to M8 (8 straps of each net, 304 VSS stacks). The stacks keep one cut, the
code store's grid and every M8 and M9 strap are unchanged, and the bump
points and the partition's 8,080 landing points are the same as drawn
before.

The top was rebuilt from the floorplan on release 1.1's synthesis and
partition. The router ended with no violation. In the flow's own timing
setup fell from +61.1 to +26.5 ps, at the bin divider of the peak
interpolator beside the ring's new place, and the loss comes at the clock
tree stage (+78.2 to +50.8 ps). Hold is +10.4 ps at FF in the functional mode
(+9.6 ps in the shift mode, as before). The clock report
passes, with a tap spread of 0.3 ps and a skew of 41.9 ps at SS.

Results
-------

Both layouts were judged by ``signoff run --only power,ir``, once with each
partition at the 49.83 mW of its own run (corr_part_signoff_04) and once with
the partitions at 0.001 mW. The figures are estimates, since the SRAMs have
typical-only views.

.. code-block:: text

   loaded   drop/VDD: 1.2573 % (at most 2), 7.92 mV at u_corr3 (483.132, 57.24)
   loaded   drop/VSS: 1.2548 % (at most 2), 7.91 mV at u_corr0 (60.318, 57.24)
   own      drop/VDD: 0.5719 % (at most 2), 3.6 mV at u_sample_ring.u_sram.u_macro (262.408, 54.384)
   own      drop/VSS: 0.67143 % (at most 2), 4.23 mV at clkbuf_3_1__f_clk_core (256.554, 58.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - Ring at the north edge (release 1.1)
     - Ring on the middle line, M5 every 1.08 um
   * - IR drop VDD, limit 2.0%
     - 1.26% (7.92 mV) at the centre of ``u_corr3``
     - 1.26% (7.92 mV) at the centre of ``u_corr3``
   * - IR drop VSS
     - 1.35% (8.53 mV) at the sample ring SRAM
     - 1.25% (7.91 mV) at the centre of ``u_corr0``
   * - top's own part, worst, VDD
     - 3.45 mV (0.55%) at the sample ring SRAM
     - 3.60 mV (0.57%) at the sample ring SRAM
   * - top's own part, worst, VSS
     - 5.67 mV (0.90%) at the sample ring SRAM
     - 4.23 mV (0.67%) at ``clkbuf_3_1__f_clk_core``, beside the ring
   * - top's own part at the ring, VSS
     - 5.67 mV
     - 3.86 mV
   * - top's own part at ``clkbuf_memory_1``, VSS
     - 4.94 mV
     - 2.68 mV
   * - setup and hold, flow's own timing, functional mode
     - +61.1 ps, +8.6 ps
     - +26.5 ps, +10.4 ps
   * - router violations
     - 0
     - 0

The ring's local drop fell to about 1.4 mV on VSS and 1.8 mV on VDD, and
the north plateau to 1.8 to 3.3 mV.

Open
----

The top's own part misses 0.5% (3.15 mV) on both rails: 0.67% on VSS and
0.57% on VDD. The VSS maps now peak at mid-height, at 4.23 mV at
``clkbuf_3_1__f_clk_core`` beside the ring's west edge and 3.99 mV at
``clkbuf_3_5__f_clk_core`` beside the code store's east edge. There the
plateau is 2.0 to 3.3 mV, since the centre column's only VSS bump lies in
the south row and only its M9 pieces under the 16 um pad are fed, and each
large clock buffer adds about 1 mV of its own. The ring's own point reads
3.86 mV. Meeting 0.5% needs less distance from the centre's cells to a VSS
bump, which the bump array and the grid leave as they are.

Setup lost 34.6 ps, close to the 40 ps for which a second row of cuts was
turned down in run dd_tracker_ir_02, and still holds +26.5 ps. Only the
power and IR checks were run on the changed top. Its whole sign-off, the
flat timing, the scan check and the spare cells of release 2.0 were not.
The drop is static only.

On the release 2.0 layout
-------------------------

The change went into release 2.0 with the spare cells and the decap fill.
On its layout (run signoff_clean_05, commit ``27c2e91``) the whole
sign-off of the top passed, with setup +47.1 ps and hold +9.1 ps, and the
drop read as follows. The own run is ``signoff run --only power,ir`` with
the partitions at 0.001 mW on the same layout, built identically in the
work tree. Decap cells draw no current in this static analysis.

.. code-block:: text

   loaded   drop/VDD: 1.2778 % (at most 2), 8.05 mV at clkbuf_4_11__f_clk_core (480.438, 7.29)
   loaded   drop/VSS: 1.2552 % (at most 2), 7.91 mV at u_corr0 (60.318, 57.24)
   own      drop/VDD: 0.70095 % (at most 2), 4.42 mV at clkbuf_leaf_60_clk_core (275.616, 46.17)
   own      drop/VSS: 0.61349 % (at most 2), 3.86 mV at u_sample_ring.u_sram.u_macro (262.408, 54)

Against release 1.1 the top's own VSS part fell from 0.90% to 0.61%, and
its own VDD part rose from 0.55% to 0.70%, at a core clock leaf buffer
beside the ring, about 50 um from the centre column's VDD bump in the north
row. Both stay over the planned 0.5%, and both rails keep more than 0.7% of
margin to the top's 2.0%. The VDD maps of this layout were not binned.
