M4 width fault in the partition's grid vias
===========================================

The top's sign-off found 52 markers of M4.W.3 (M4 may not be an even multiple
of its 24 nm minimum width) in 121 of its 605 windows, all in the partition's
M4-to-M5 grid via ``VIA45_1_4_58_58`` inside ``u_corr1``. The partition's own
DRC had not sampled those windows.

Cause
-----

The memories' supply pins are M4 rails 96 nm tall. The grid gives a via onto
such a rail an M4 pad that fills the whole overlap of rail and strap, so the
pad is 96 nm tall, four times the minimum width. Since the M5 straps were
widened to 0.408 um every 2.16 um, the VSS strap at x = 49.68 um covers the
west end of the spectrum RAM's rails (x = 49.62 um) by 264 nm, and its 55
vias there got a pad of 264 by 96 nm:

.. code-block:: text

   VIA45_1_4_58_58 + RECT M4 ( -132 -48 ) ( 132 48 ) + RECT M5 ( -132 -23 ) ( 132 23 ) ...
   VIA45_1_7_58_58 + RECT M4 ( -197 -12 ) ( 197 12 ) + RECT M5 ( -204 -23 ) ( 204 23 ) ...

The 1349 vias where a strap crosses a rail with its full width are legal only
by chance. They take the name ``VIA45_1_7_58_58`` of the rows' stacked vias,
which the grid makes first with a 24 nm pad, and reuse that definition. With
the rows' vias at another cut pitch they came out 408 by 96 nm as well.

Fix
---

None of the grid's via options changes the pad. A cut pitch of 0.058 or
0.116 um, ``-max_rows 1``, ``-max_columns 3``, ``-fixed_vias VIA45`` and
``-min_width_layers M4`` all left a 96 nm pad, ``-ongrid M4`` dropped every
via onto the memories and cut them off the grid, and the kit's wide via rule
fits no 0.408 um strap. No offset of the paired straps keeps every strap
clear of the ten rail ends, and spreading the pairs apart leaves 12 nm of
margin at best, which any change of the floorplan would use up.

The grid stage now redraws every grid via whose M4 pad is an even multiple
of the minimum width with its pad cut to the height of its cuts (24 nm), and
puts the new via in place of the old one. The log reads::

   grid vias with trimmed M4 pads: 55

The straps, and so the partition's pins and the IR analysis's landing
points, are unchanged (``landing_points.py --check`` finds all 505), and the
placement, tree, routes and timing views come out as before: all 64
figures that both sign-offs report are equal, from wire length to power.

Results
-------

The M4.W.3 rule of the kit's deck, run flat over the whole die, found 110
markers on the old GDS and none on the new one, and the deck's other M4, V4
and M5 rules found nothing beyond the stock rules on the new one. A sign-off of
placement, grid, routing, drc, lvs, power, ir, slack, electrical and clocks
on the rebuilt layout passed all ten.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - M4.W.3 markers, whole die
     - 110 (52 in the top's windows)
     - 0
   * - Other DRC rules beyond stock, sampled windows
     - 0
     - 0
   * - Static IR drop, VDD and VSS
     - 0.74% and 0.62%
     - 0.74% and 0.62%
   * - Setup slack at SS, hold slack at FF
     - +18.3 ps, +7.1 ps
     - +18.3 ps, +7.1 ps
   * - Global route overflow, router violations
     - 0, 0
     - 0, 0

The full deck did not finish over the whole die in 25 minutes and was
stopped, so rules other than M4, V4 and M5 were judged only in the
sign-off's 36 sampled windows. The top's later run on the rebuilt
partition (dd_tracker_grid_01) found no M4.W.3 marker in its windows, and
its item was closed.

A whole sign-off with ``--record`` passed every check it reached (placement,
grid, routing, drc, lvs, power, ir, slack, rtl, equiv and 15 more) but was
stopped after 33 minutes with gate-level simulation and mutants unfinished,
so no row was recorded and the partition is not yet signed off on this GDS.
