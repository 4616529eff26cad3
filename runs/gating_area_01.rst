Partition area with the clock gates
===================================

The gating trial (run gating_trial_01) routed the partition at 5,956 um2 of
design area, about 57.2% of the core against the 57% ceiling, where release
3.0 read 5,862 um2 (56.35%). The plan asks that the gated netlist not grow
the cell area. These runs looked for the cause and cut it.

Cause
-----

Against release 3.0, the trial's routed partition held 36 um2 more clock
buffers (338 against 169), 40 um2 more hold buffers (1,537 against 1,011),
26 um2 of gates (96) and 22 um2 of flops (53 enable and count flops), and
25 um2 less logic, since the gates took the hold multiplexers of their
registers. Reading the DEF:

* Most of the new hold buffers sat on scan inputs. The chains were stitched
  by location alone, so they stepped from one gate's branch to another's at
  random, and each step onto a later branch needed hold buffers in shift.
* The tree builder balances the trees behind the gates against the rest, so
  every other branch is padded to the deepest gated tree: 163 ps from the
  gate to its last register behind FFT pair 1 (1,726 flops). Small gated
  trees carried 8 to 12 padding buffers for 13 to 15 flops, and every tree's
  root was the BUFx16f that the stage named, 0.32 um2 behind each gate of
  eight flops.

Runs
----

Each run took the trial's synthesized partition (or, for the last, a new
one) from the scan stage or the clock tree to routing, four threads, about
five minutes. Design area is the routing stage's figure.

.. list-table::
   :header-rows: 1

   * - Change
     - Clock buffers (um2)
     - Hold buffers
     - Design area
   * - Trial (gating_trial_01)
     - 338 (80.9)
     - 1,537
     - 5,956 um2
   * - Chains visit each gate's registers in one run
     - 351 (84.1)
     - 1,074
     - 5,928 um2
   * - and BUFx4 and BUFx6f offered to the tree builder
     - 365 (80.7)
     - 1,073
     - 5,920 um2
   * - and a BUFx12f root for every tree (in place of BUFx16f)
     - 460 (82.0)
     - 1,250
     - 5,937 um2
   * - and the gates' test enables from the nearest flop leaf (BUFx16f roots)
     - 482 (88.9)
     - 1,271
     - 5,939 um2
   * - from the run above, a BUFx8 root for every tree
     -
     -
     - 5,940 um2
   * - from the run above, each root sized by the builder
     - 373 (64.6)
     - 1,288
     - 5,924 um2
   * - and sink clusters of 40
     - 405 (69.0)
     - 1,290
     - 5,926 um2
   * - from the run with BUFx16f roots, the trees behind the gates built
       first, innermost first
     -
     -
     - 5,974 um2
   * - from the run with BUFx16f roots, hold margin 8 ps in place of 10
     - 482 (88.9)
     - 1,243
     - 5,937 um2

A skew limit of 50 ps in place of 30, and letting the builder copy clock
gates, left the tree as it was. The test enables had to move off their own
leaves anyway, since those spread 32 gates across the partition and broke
the slew limit at 12 SE pins.

The last cut was in the RTL (commit ``48b676c``): four gates whose
registers were too few to pay for a gate, its enable flop and a tree (the
map reader's 13 flops, the last FFT stage pair's 149 and its 9-bit count,
and the peak tracker's two, whose registers sit behind the gates that
synthesis adds on their enables), and the wrapper gates of the delay line
that reads and writes its SRAM in every cycle, which synthesis removed
anyway. With the builder sizing each root, the small tree buffers, chains
by gate and test enables from the nearest leaf:

.. code-block:: text

   synthesis: 24,872 cells, 5,950 registers, area 5,122.7 um2 (release 3.0: 24,906, 5,934, 5,118.5)
   SEQ-011: 71 clock gates for 500 bits, of which 0 keep a multiplexer
   route: design area 5,897 um2 (56.7% of the core), setup -2.3 ps SS (router's extraction), hold +9.8 ps FF

The synthesized cell area is within 0.1% of release 3.0's. The routed
standard cells hold 36 um2 more than release 3.0's (4,474 against
4,438 um2): 26 um2 more clock buffers, 24 um2 of gates and 18 um2 of flops,
against 31 um2 less logic. So the plan's aim that the gated netlist not grow
the partition's cell area holds for the netlist but not for the routed
layout, whose utilization stays under its 57% ceiling. This stays listed.

Top
---

On that partition the top was laid out with the same scripts. Its clock
report failed twice:

.. code-block:: text

   skew                     SS     100.7 ps  at most 100.0 ps  FAIL
   core registers           SS     362.2 ps  341.1 to 408.0 ps over 3621 registers
   htree wire match                 2.30 %   at most 2.0 %  FAIL

Synthesis had put 278 gates on the top's enable registers, 231 of them
behind the units' own gates, which are shut nearly always at the dwell-end
units, so those branches had two gates in series and the top's own
registers spread over 67 ps. With ``behind_gates=no`` for the top
(commit after ``48b676c``), synthesis put 38 gates on 290 bits, none behind
a unit gate, and the same layout steps gave:

.. code-block:: text

   core registers           SS     333.5 ps  313.6 to 368.2 ps over 3621 registers
   skew                     SS      61.3 ps  at most 100.0 ps  pass
   skew                     FF      35.0 ps  at most 100.0 ps  pass
   htree wire match                 1.50 %   at most 2.0 %  pass
   route, router's extraction: setup +26.6 ps SS, hold +9.9 ps FF

The H-tree's trunks came out 1.50% apart, against 0.72% in release 3.0, as
the router took one trunk round a different path. It is within its 2%.
