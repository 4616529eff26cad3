Supply via stacks of the top
============================

The top's grid lands each M8 strap on the M5 straps below it (the top's own,
the SRAM grid's and the partitions' supply pins) through a via stack from M5
to M8. The kit's DRC deck found the M6 pads of these stacks too tall in the
top's first sign-off runs:

.. code-block:: text

   rule/M6.W.2 fail 386 of 'Max. vertical width of M6 : 640nm' at (271.03, 12.70) in dd_tracker,
               (276.43, 12.70) in dd_tracker, (271.03, 32.14) in dd_tracker and 383 more

Cause
-----

The M8 straps were single 1.6 um wires. pdngen draws each stack's M6 pad the
height of the strap (1.6 um under the partitions, 1.536 um for the pad of
the M5 via), and M6 is a horizontal layer whose width across the track may
not exceed 640 nm. Every stack of the die broke the rule. The deck had seen
121 of the 605 windows, with 386 markers. On the streamed grid stage alone,
with the deck's rules from M5 up, it gave 2,430 markers.

Fix
---

Each M8 strap is now drawn as four straps of 0.46 um, 0.11 um apart and
centred where the 1.6 um strap was, so every stack below is four stacks with
M6 pads 460 nm tall. The strap pitch and the landing points on the
partitions' M5 straps are unchanged, and so is the partition's IR feed
table. Each strap group is 2.17 um tall, 0.57 um more than before.

Three pieces within the old 1.6 um passed the deck, but they hold fewer
cuts, and sign-off then read 1.5348% of drop on VDD (9.67 mV at
``clkbuf_memory_0``), over the top's share of 1.5%. The drop had grown by
0.7 to 1.2 mV along the channel between the partition pairs. pdngen drops
a piece that lies 0.08 um from the next, or one wider than 0.5 um at
0.12 um (M8's wide-wire spacing), so four narrow pieces were used.

Splitting the stacks into single cuts (``add_pdn_connect -split_cuts``) was
tried before that. With a 94 nm split pitch the grid passed the deck, but the
router's own check then read 336,414 M6 spacing violations between the
single-cut pads, which the technology LEF spaces 72 nm apart once they are
wider than 33 nm. A pitch that meets both leaves about a third of the cuts.

.. list-table:: Supply cuts of the grid stage
   :header-rows: 1

   * - Cut layer
     - 1.6 um straps
     - Three pieces
     - Four pieces
   * - V5 (M5 to M6)
     - 211,190
     - 188,256
     - 250,162
   * - V6 (M6 to M7)
     - 211,190
     - 188,256
     - 250,162
   * - V7 (M7 to M8)
     - 221,700
     - 188,256
     - 250,170
   * - V8 (M8 to M9)
     - 52,716
     - 41,512
     - 53,832

Checks
------

The deck's rules from M5 up were first run on the grid stage streamed alone
(no cells): 2,430 M6.W.2 markers before, none after, and no other rule
outside those that stock blocks break. The top was then rebuilt with
``make top-gds PART_STAGE=6_route``, with the partition's views, routed
database and GDS held as they were (``make -o``) since the partition was
being rebuilt. Synthesis ran again because RTL assertions had changed since
the last build. The router ended with no violation.

Sign-off was run with ``signoff run signoff/dd_tracker.toml --only
grid,routing,drc,lvs,ir,power,slack``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - M6.W.2, grid stage alone
     - 2,430 markers
     - 0
   * - M6.W.2, sign-off (121 of 605 windows)
     - 386 markers
     - 0 (M4.W.3 also 0)
   * - IR drop VDD
     - 1.4292% (9.00 mV)
     - 1.3065% (8.23 mV)
   * - IR drop VSS
     - 0.7838% (4.94 mV)
     - 1.1194% (7.05 mV)
   * - sign-off slack
     - pass, setup +22.9 ps, hold +6.4 ps
     - pass, setup +20.4 ps, hold +10.2 ps
   * - router violations
     - 0
     - 0

Grid, routing, LVS, power, IR and slack passed. The worst VDD drop is now at
``clkbuf_memory_0`` (268.27, 105.57), and the worst VSS drop at the die's
bottom edge (271.08, 1.62). The flow's own worst setup slack at SS is
-21.0 ps (it was -14.3 ps), still on the partitions' scan outputs
(``scan_out[49]``), a path that sign-off does not report.

The sign-off DRC of the whole GDS found no marker outside the rules that
stock blocks break, so both pending DRC rows were removed.

Open items
----------

The M8 strap centres lie at the core's bottom edge plus pdngen's offset,
which is 0.8 um below the quarter pitch that the script of landing points
assumes. The partition's IR feed points therefore sit on the upper edge of
each strap group, still on the stacks' M5, as they did before this change.
Only part of the die's windows were checked by the deck, and no whole
sign-off has been run since.
