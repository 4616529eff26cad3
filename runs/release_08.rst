Release bars of 4.0 at the release commit
=========================================

In the clone of run signoff_clean_11, after ``make signoff`` had passed at
commit ``bedd639``, ``make handoff`` ran from the clean tree and the
release bars ran on each configuration on that build (``signoff run
--release``, each with its own ``--out``), one after another. The tree
stayed clean throughout.

.. code-block:: text

   handoff: 126 files in build/handoff, 196.3 MB, commit bedd63906bb3
   SIGNOFF PASS corr_part_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL dd_tracker_1250 (not signed off): 29 passed; failed: mutants, faults; not applicable: frozen, antenna, rebuilt
   SIGNOFF FAIL dd_tracker (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, rebuilt
   SIGNOFF FAIL dd_tracker_1250 (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, rebuilt   (run again)

The hand-off took 1.1 minutes; the bars took 14, 14, 18 and 20 minutes.

Both partition configurations pass their bars. Both tops fail the mutant
bar, as run mutants_02 expected: at a release only the design's own bench
counts, and the locked bench caught 23 of the 30 mutants drawn over all
modules (76.7%, at least 85) and 18 of the 20 in control logic (90%, at
least 70), in both grades.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
         note: survivor 17 (all): rtl/clock_gate.sv:19: ... inverted at pin CLK of u_corr1.u_code_mult.u_product_clock_gate.small_cell.u_cell
         note: survivor 20 (all): rtl/fft_stage.sv:50: '!rst_n' stuck at 1 in 'pair_gate_open || !rst_n', ... u_pair_clock_gate.enable
         note: survivor 22 (all): rtl/code_mult.sv:42: ... inverted in '!rst_n', in the logic of u_corr0.u_code_mult.u_product_clock_gate.enable
         note: survivor 93 (control): rtl/map_accum.sv:92: u_corr2.u_map_accum.stage_odd_gate_open stuck at 1

The other survivors (6, 8, 15, 18 and 92) are release 3.0's (run
mutants_01). The four above change no port of the tracker: 20 and 93 hold
a gate open, 22 shuts one in reset and holds it open after, and 17 clocks
one unit from the inverted clock (run mutants_02). The sign-off's own
proof did not set them aside: for 20 and 93 it found a unit output that
changes in idle cycles. In the normal run the extra bench with the gate
closure check catches 20, 22 and 93 and the top reads 26 of 30 (runs
mutants_02 and signoff_clean_11).

The first run of ``dd_tracker_1250`` also failed ``faults``: 19 of its 26
items could not copy the project, since the disk had filled ("No space left
on device"); 7 passed. Space was freed by removing older build folders
outside the project, ``dd_tracker`` ran after it with ``faults`` passing,
and ``dd_tracker_1250`` ran again in 19 minutes: 30 passed, with
``faults`` passing, and it failed the mutant bar alone.

The mutant bar of both tops stays open at this release: the locked bench
cannot see a gate held open (the plan says so of the gating check), the
design is not changed to hide a mutant, and the sign-off counts an extra
bench only outside a release. The gate closure check
(``tests/gating/gate_closure_check.sv``) would have to join the locked
bench. No row stands in ``signoff/pending``, since the normal run passes
and the sign-off fails a row under which nothing fails (seen on a probe
row in a scratch clone: "nothing fails under the pending row ...: remove
the row").
