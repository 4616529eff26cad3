Release of 3.0 at the scan check's fix
======================================

In the clone of run signoff_clean_09, after ``make signoff`` had passed at
commit ``4d5ceec`` and recorded figures equal to those that
``runs/signoff.csv`` already held, ``make handoff`` ran from the clean tree
and the release bars ran on each configuration on that build
(``signoff run --release``), one after another. The tree stayed clean
throughout.

.. code-block:: text

   handoff: 122 files in build/handoff, 173.4 MB, commit 4d5ceec3a087
   SIGNOFF PASS corr_part_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dd_tracker_1250: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS dd_tracker: 31 passed; not applicable: frozen, antenna, rebuilt

The hand-off took 1.0 minute; the bars took 14.1, 12.4, 15.3 and 15.6
minutes. Each bar passed its record check (18 figures of each partition
configuration, 17 of each top) and its coverage and mutants by the design's
own bench. The hand-off set holds what run release_05 lists, built from
commit ``4d5ceec``.

CI ran ``.ci/run`` in another clean clone of ``4d5ceec`` with an empty
home folder and passed 20 of 20 steps in 32.5 minutes (run
signoff_clean_09). The commits after ``4d5ceec`` change only ``runs/`` and
the README.

Not run at this release: ``make handoff-sdc-fault`` and
``make handoff-budgets-fault`` (the latter runs in CI), and ``make equiv``
beyond CI's step.

CI passed 20 of 20 steps again at ``b0a8a6e``, which adds only these
records and the README to ``4d5ceec``, in a clean clone with an empty home
folder, alone on the machine, in 23.6 minutes.
