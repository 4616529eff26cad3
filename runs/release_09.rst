Release bars of 4.1 at the release commit
=========================================

In the clone of run signoff_clean_12, after ``make signoff`` had passed at
commit ``9c0cd6f``, the tree was moved to ``5a0d4d7``, which adds the
figures that the run recorded in ``runs/signoff.csv`` and the picture of
the routed top and changes no input of a build step. ``make handoff`` ran
from the clean tree and the release bars ran on each configuration on that
build (``signoff run --release``, each with its own ``--out``), one after
another. The tree stayed clean throughout.

.. code-block:: text

   handoff: 126 files in build/handoff, 197.8 MB, commit 5a0d4d74d52f
   SIGNOFF PASS corr_part_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL dd_tracker_1250 (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, rebuilt
   SIGNOFF FAIL dd_tracker (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, rebuilt

The hand-off took 1.1 minutes; the bars took 12.3, 12.1, 17.3 and 14.4 minutes.

Both partition configurations pass their bars. Both tops fail the mutant
bar alone, as in release 4.0 (run release_08): at a release only the
design's own bench counts, and the locked bench caught 23 of the 30
mutants drawn over all modules (76.7%, at least 85) and 18 of the 20 in
control logic (90%, at least 70), in both grades.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
         note: survivor 17 (all): rtl/clock_gate.sv:19: ... inverted at pin CLK of u_corr1.u_code_mult.u_product_clock_gate.small_cell.u_cell
         note: survivor 20 (all): rtl/fft_stage.sv:50: '!rst_n' stuck at 1 in 'pair_gate_open || !rst_n', ... u_pair_clock_gate.enable
         note: survivor 22 (all): rtl/code_mult.sv:42: ... inverted in '!rst_n', in the logic of u_corr0.u_code_mult.u_product_clock_gate.enable
         note: survivor 93 (control): rtl/map_accum.sv:92: u_corr2.u_map_accum.stage_odd_gate_open stuck at 1

The release run's survivors over all modules are 6, 8, 15, 17, 18, 20 and
22, and in control logic 92 and 93, the numbers and places of release
4.0's (run release_08). Of these, 17, 20, 22 and 93 change no port of the
tracker (run mutants_02), and the others are release 3.0's (run
mutants_01). In the normal run of the same build (run signoff_clean_12)
the extra bench with the gate closure check caught 17, 20, 22 and 93, and
the survivors were 6, 8, 15 and 18 (26 of 30) and 92 (19 of 20).

The mutant bar of both tops stays open at this release, as at release
4.0: the locked bench cannot see a gate held open, the design is not
changed to hide a mutant, and the sign-off counts an extra bench only
outside a release. No row stands in ``signoff/pending``, since the normal
run passes and the sign-off fails a row under which nothing fails.
