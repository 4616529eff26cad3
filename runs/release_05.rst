Release of 3.0
==============

In the clone of run signoff_clean_08, after ``make signoff`` had passed at
commit ``d9f8741`` and recorded the tops' figures, the release bars ran on
each configuration on that build (``signoff run --release``), one after
another, with the recorded figures in ``runs/signoff.csv`` as commit
``3ad5846`` holds them. The clone was then moved to ``3ad5846``, whose
tree equals the one the bars read, and ``make handoff`` ran from the clean
tree.

.. code-block:: text

   SIGNOFF PASS corr_part_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dd_tracker_1250: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS dd_tracker: 31 passed; not applicable: frozen, antenna, rebuilt
   handoff: 122 files in build/handoff, 173.4 MB, commit 3ad58462e4ad
   # tree clean

The bars took 16.1, 14.3, 16.3 and 17.0 minutes. Each passed its record
check (18 figures of each partition configuration, 17 of each top) and
its coverage and mutants by the design's own bench. The hand-off set holds
the top's GDS, LEF, netlist and SPEF, the partition's LEF, Liberty of SS,
TT and FF, netlist and SPEF, the stand-alone SDCs of func in each grade and
of shift for both levels, the partition's port budgets of both grades, the
spare-cell lists, the H-tree script, and the reports of all four sign-offs,
of flat timing in both grades, of the clock tree and of the stand-alone
constraints' port slacks, with a manifest whose notes mark the SRAM-based
figures as estimates.

CI ran ``.ci/run`` in another clean clone of ``d9f8741`` with an empty home
folder, beside the sign-off run, and passed 20 of 20 steps in 31.5
minutes. The commits after ``d9f8741`` change only ``runs/`` and ``doc/``
and the README. CI passed 20 of 20 steps again at ``434c7c7``, alone on
the machine, in 23.7 minutes.

Not run at the release: ``make handoff-sdc-fault`` and
``make handoff-budgets-fault`` (the latter runs in CI), and ``make equiv``
beyond CI's step.
