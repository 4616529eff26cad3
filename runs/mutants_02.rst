Mutants of the clock gates
==========================

CI at commit ``4b94e34`` failed the top's mutant bar in both grades: the
locked bench caught 23 of the 30 mutants drawn over all modules (76.7%,
at least 85%) and 18 of 20 in control logic.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 823 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
         survivor 17 (all): rtl/clock_gate.sv:19: ... inverted at pin CLK of u_corr1.u_code_mult.u_product_clock_gate.small_cell.u_cell
         survivor 20 (all): rtl/fft_stage.sv:50: '!rst_n' stuck at 1 in 'pair_gate_open || !rst_n', ... u_pair_clock_gate.enable
         survivor 22 (all): rtl/code_mult.sv:42: ... inverted in '!rst_n', in the logic of u_corr0.u_code_mult.u_product_clock_gate.enable
         survivor 93 (control): rtl/map_accum.sv:92: u_corr2.u_map_accum.stage_odd_gate_open stuck at 1

The other survivors (6, 8, 15, 18 and 92) are those of release 3.0 (run
mutants_01), at new numbers. The four new ones are in the gates:

* 20 and 93 hold a gate open. 22 shuts the product gate during reset and
  holds it open after it. Their registers then load in idle cycles, which
  changes only data that no unit reads while its valid is low, so no port
  of the tracker shows it. The sign-off's proof that a mutant changes no
  output takes the unit's outputs in every cycle, valid or not, and found
  them changed, so it could not set them aside.
* 17 clocks the product gate from the inverted clock. The unit's
  registers then load on the falling edge, half a cycle ahead, and the
  whole inverse path moves one cycle earlier with its markers, so the
  results are the same.

None of them changes a port, which the plan says of a gate held open. They
got a better test, ``tests/gating/gate_closure_check.sv``, bound into every
clock gate cell: each gate must close at least once in the workload, 64
cycles or more after the core reset, and each gated clock may rise only
with a rising edge of the bench's ``clk``. It binds to the cells because
the sign-off simulates its mutants on a flat netlist, where the
``clock_gate`` wrapper does not stand; a bind into the wrapper caught
nothing. It runs as an extra bench of the top's configurations
(``[[extra_bench]]``, the locked bench with the check, ``+test=workload``),
since the design check refuses a bind in the main bench
(``bench/inside``).

.. list-table:: The top's mutants, 1.25 GHz grade (``--only lock,design,bench,mutants``)
   :header-rows: 1

   * - Bench
     - All (30)
     - Control (20)
   * - Locked bench alone (CI at ``4b94e34``)
     - 23, 76.7%
     - 18
   * - With the check bound into ``clock_gate``
     - 23, 76.7%
     - 18
   * - With the check bound into the cells, closures counted from reset
     - 25, 83.3%
     - 19
   * - With closures counted from 64 cycles after reset (CI in a clean
       clone of ``4f2d2bd``, both grades)
     - 26, 86.7%
     - 19

The check was seen to fail on three bad copies of the RTL, each built
with the locked bench and run on the workload: the code store's macro gate
held open (``the gate never closed in the workload``), every small gate
clocked from the inverted clock (``the gated clock rose while clk was
low``), and the product gate's reset term inverted as in mutant 22 (``the
gate never closed in the workload`` in all four partitions). It passes all
12 runs of the bench script on the RTL.

The survivors left in the top's draw are 6, 8, 15 and 18 of all modules
and 92 of control logic, which run mutants_01 traced in release 3.0.

At a release only the locked bench counts (``signoff help function``: an
extra bench counts for coverage and mutants, but not at a release), and
the locked bench cannot see a gate held open. So the top's release bars
are expected to read 23 of 30 and fail the mutant bar, in both grades; they
were not run. This stays open: the check would have to join the locked
bench.
