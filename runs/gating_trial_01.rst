Clock gating trial
==================

The first layout of both levels with the three kinds of clock gate: the
units' gates in the RTL, the macro gates in the SRAM wrappers and the gates
that synthesis adds on enable registers of eight bits or more. The figures
that were expected were written down before the run.

Expected
--------

Macro power follows the share of cycles in which each macro clock passes an
edge, since the macro views charge every edge of the clock pin (3.36 mW a
pin at 800 ps). The shares come from the gating check's run of the sustained
workload on the gated RTL (partition ``u_corr0``, steady window):

.. list-table:: Macro clock shares and expected macro power, 1.25 GHz grade
   :header-rows: 1

   * - Macro clock
     - Share of cycles
     - Expected mW
   * - Spectrum buffer
     - 86.2%
     - 2.90
   * - Map banks, two read and two write clocks
     - 4.0%, 4.0%, 7.9%, 7.3%
     - 0.78
   * - Paired delay line of pair 0, read and write
     - 47.8% each
     - 3.21
   * - Second delay line of pair 0, read and write
     - 95.6% each
     - 6.42
   * - Leakage of the five macros and 1.5 mW added to each
     -
     - 8.25
   * - Partition's macros
     -
     - 21.6 (38.5 in release 3.0)

The map banks' clocks are needed far less often than the plan's 19%: in
the workload's steady window each bank is read in 4% of the cycles and
written in 7 to 8%. The top's code store passes 76.9% of the edges and its
sample ring 14.0%, so the top's macros are expected at about 6.4 mW against
10.0 mW.

The partition's standard cells were expected at about 16.2 mW, as the plan
estimates: the FFT stage pairs' gates are open in 87 to 96% of the cycles,
``code_mult``'s in 77%, the quarter mixer's in 10%, the peak tracker's in 8%
and the map accumulator's in 4 to 15%, which takes about 3 mW of register
and clock-tree power out of 19.3 mW. The top's own cells were expected at
about 2.9 mW, and the tracker at about 160 mW.

Every one of these figures rests on the SRAMs' typical-only views and is an
estimate.

Run
---

The RTL of commit ``3fc895b`` and the layout scripts of commit
``3e9004f`` without two of its changes (the chain order by gate and the
small tree buffers came after this run), four threads a step. Each level's flow
takes a few minutes to GDS, so the trial went through routing, and its
power was taken by the sign-off's power check on the routed layouts
(``signoff run ... --only power``) rather than on the placed netlist. The
partition was synthesized at 941 ps, as in release 3.0.

.. code-block:: text

   synthesis: 25,091 cells, 5,963 registers, area 5,134.5 um2 (release 3.0: 24,906 and 5,118.5)
   SEQ-011: 73 clock gates for 509 bits, of which 0 keep a multiplexer
   scan: 5,987 scan flops, 96 clock gates on scan_en
   clock tree: 5 memory gates hung on the register tree, 66 to 72 ps through gate and buffer,
               within 5 ps of their leaves' flops
   route, router's extraction: setup +4.2 ps SS, hold +9.9 ps FF; design area 5,956 um2
   signoff corr_part_1250 --only power: power_mw=37.791 (macros 21.548, cells 16.243)
   signoff corr_part_1250 --only timing: setup +13.2 ps, hold +9.7 ps; electrical FAIL,
       slew 0.373 ns at the SE pins of 12 gates (at most 0.32 ns)
   signoff dd_tracker_1250 --only power: power_mw=9.149 (macros 6.348, cells 2.801)

.. list-table:: Expected and measured, 1.25 GHz grade, SS, steady window
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Expected
     - Trial
     - Goal
   * - Partition power
     - 57.78 mW
     - about 37.8 mW (21.6 + 16.2)
     - 37.79 mW
     - 44.0 mW
   * - Partition macros
     - 38.49 mW
     - 21.6 mW
     - 21.55 mW
     -
   * - Partition standard cells
     - 19.30 mW
     - 16.2 mW
     - 16.24 mW
     - 17.0 mW
   * - Top's own macros
     - 10.02 mW
     - 6.4 mW
     - 6.35 mW
     -
   * - Top's own standard cells
     - 6.86 mW
     - 2.9 mW
     - 2.80 mW
     - 4.0 mW
   * - Tracker
     - 248.01 mW
     - about 160 mW
     - 160.3 mW (9.15 + 4 x 37.79)
     - 185 mW

The top's power check did not take the partition's power from the
partition's report, since that report came from a run of the power check
alone, so the tracker's figure is the top's own 9.15 mW plus four times the
partition's 37.79 mW. In the partition the registers fell from 10.25 to
8.19 mW, the clock tree from 3.11 to 2.65 mW and the combinational logic
from 5.94 to 5.35 mW.

Misses
------

* The routed partition's design area grew from 5,862 to 5,956 um2, which
  reads about 57.2% of the core against the 57% ceiling. Clock buffers
  doubled (169 to 338), hold buffers grew from 1,011 to 1,537, most of them
  on scan inputs where a chain stepped from one gate's branch to another's,
  and 96 gates and 53 enable flops were added, against 25 um2 of hold
  multiplexers that the gates removed. Run gating_area_01 follows this up.
* The gates' test enables hung on leaves of 32 gates each, spread across
  the partition, so 12 SE pins saw 0.373 ns of slew.
* Before the trial, a test build of release 3.0's RTL with the gates that
  synthesis adds showed how the top's tree builder treats gated nets. Built
  in one call with the taps' nets, the trees behind the gates were not
  balanced against the rest: the top's own registers spread from 260.6 to
  353.9 ps at SS. Moving each gate up its branch by the arrival estimate
  loaded the upper nets and spread them from 237.7 to 591.8 ps, so that was
  dropped. Building the gated trees first, innermost first, and the taps'
  last gave 304.0 to 375.0 ps, and in this trial 344.2 to 403.1 ps against
  the partitions' 345.5 ps.
