Expected figures of release 2.0
===============================

Release 2.0 adds spare cell clusters and decap fill to both levels and
moves the sample ring SRAM to the die's middle line. These are the figures
that the clean ``make signoff`` of the release (run signoff_clean_05) is
expected to give, derived from the plan and from two development runs on
the layouts built at commit ``0ee7d39`` and later.

Development runs
----------------

corr_part_spares_01 is ``signoff run signoff/corr_part.toml`` on the
partition with its 24 clusters and decap fill. It passed every check
(SIGNOFF PASS): setup +33.1 ps, hold +10.8 ps, 49.81 mW, DRC and LVS clean
with the decap cells in.

dd_tracker_spares_01 is ``signoff run signoff/dd_tracker.toml`` on the top
with 83 clusters, the ring on the middle line and decap fill, without
``--record``. It failed two checks.

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 58 s
           error registers: 1 of 3579 registers' next states are undecided: spare_38_axi_clk_flop
   FAIL  record       14 of 17 items passed, 0 s
   PASS  ir           2 of 2 items passed, 880 s

A spare flop behind the AXI clock gate holds its state while the gate is
shut, and it had no partner in the synthesized netlist, so its next state
could not be decided. The spare flops on ``clk`` load their constant D on
every edge and were decided. The sign-off's synthesized netlist is now the
one that the floorplan step (partition) and the reserve step (top) write,
with the spare cells in it, and ``signoff run --only equiv`` on the top then
passed (6 of 6). The record check failed only on figures that the layout
changed, which ``--record`` writes anew. Setup was +33.4 ps, hold +9.0 ps,
IR drop 1.26% on both rails, power 213.99 mW.

The stage's review then led to three changes at the top: the spare flops
outside the centre go first in their chain in one sweep, which removed the
long chain links and their repeaters (flow setup +26.0 to +40.3 ps), the
channel clusters keep to the two sides beside the facing pins with one
column above them, and the AXI region's clocks alternate row by row. The
top then holds 79 clusters.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Expected
   * - Partition clusters
     - 0.3% of the 10,402.9 um\ :sup:`2` core is 31.2 um\ :sup:`2`, 25
       clusters of 1.210 um\ :sup:`2` at most, 24 as the plan
     - 24 clusters, 312 cells, 24 flops, 29.0 um\ :sup:`2` (0.28%)
   * - Partition reach
     - 24 clusters on the grid of 30.32 x 14.60 um that still finds 24
       free spots
     - 20.8 um at the south edge, over 15 um, a listed miss up to 21.5 um
   * - Top clusters
     - centre 18 x 11 um (37), channels 12 um beside the pins and 22 um
       above (14), margins 24 um (28)
     - 79 clusters, 1,027 cells, 79 flops (77 on ``clk``, 2 on
       ``axi_clk``), 95.6 um\ :sup:`2`
   * - Top reach
     - grid pitches against 15 um
     - centre 12.4 um, channels 9.3 and 11.0 um
   * - Partition chains
     - 5,910 flops and 24 spare flops in 12 chains
     - 494 and 495 flops
   * - Top chains
     - 3,415 flops and 77 spare flops on ``clk`` in seven chains, 117 and
       2 on ``axi_clk`` in chain 7
     - 499 (six chains) and 498, chain 7 119

Utilization and cells
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Expected
   * - Partition utilization at the floorplan
     - 54.02% of functional cells, taps and macros, and 0.28% of spares
     - 54.3%
   * - Partition utilization routed
     - 56.6% in release 1.1 and 0.28% of spares
     - 56.8 to 56.9%, under 57%
   * - Synthesized cells
     - synthesis unchanged (24,901 and 12,610), the sign-off's netlist with
       the spares
     - 25,213 in the partition, 13,637 at the top
   * - Functional cells routed
     - development build
     - 27,589 in the partition, about 17,100 at the top
   * - Decap cells
     - every gap of 4 sites or more, in the development build
     - about 14,700 in the partition and 28,600 at the top
   * - SLVT and hold-buffer shares
     - functional cells only
     - 0%, and about 2% of the area

Timing, IR and power are expected within a few ps and a few hundredths of a
percent of the development runs above: partition setup +33 ps and hold
+11 ps, top setup above +30 ps and hold near +9 ps, IR drop 1.26% on both
rails, power about 214 mW. These rest on the SRAMs' typical-only views and
are estimates.
