Release 2.0
===========

Release 2.0 is commit ``73bd109``, which adds to commit ``27c2e91`` of run
signoff_clean_05 only the figures that run recorded in
``runs/signoff.csv``. In a fresh clone of ``73bd109``, with nothing
built before and the locked files beside it for the lock check, ``make signoff`` (run
signoff_clean_06), ``make handoff`` and the release bars ran one after the
other.

.. code-block:: text

   make signoff        36 min   SIGNOFF PASS corr_part, SIGNOFF PASS dd_tracker, signoff PASS
   make handoff         1 min   handoff: 67 files in build/handoff, 152.5 MB, commit 73bd10987353
   corr_part --release 12 min   SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   dd_tracker --release 15 min  SIGNOFF PASS dd_tracker: 31 passed; not applicable: frozen, antenna, rebuilt

signoff_clean_06 gave every figure of signoff_clean_05 again. Both DEFs are
the same, byte for byte, as that run's, the record check rewrote
``runs/signoff.csv`` unchanged, and the tree stayed clean through all four
steps. Every project check passed, as in signoff_clean_05: flat timing, the
clock report, the share check and its fault, the scan shift, X and latency
checks, the sources and bump currents, the spare check of both levels and
its faults, and the unit benches.

The release bars passed with nothing open, since the sign-off's pending
list is empty, and every recorded figure lay within its tolerance of
``runs/signoff.csv``. The top's faults check caught all nine faults of the
1.1 change, and the mutant checks read as before: the partition 30 of 30
and 19 of 20, the top 26 of 30 and 17 of 20.

Hand-off
--------

``make handoff`` first wrote the stand-alone constraints of both levels and
compared their port slacks with the committed constraints in the router
(``port-slacks PASS: 3432 ports and corners within 2 ps, largest difference
0.00 ps``), then wrote the spare-cell lists and collected the set.

.. code-block:: text

   # hand-off of dd_tracker
   # commit 73bd10987353cdbe4082c6124e96945cc39aafe6
   # tree clean
   # sign-off build/signoff/corr_part/report.json: PASS, signoff 1.6d
   # sign-off build/signoff/dd_tracker/report.json: PASS, signoff 1.6d

The set is that of the integration notes (*Hand-off set*), now with the
top of release 2.0 in place of the ECO and the two spare-cell lists:
``corr_part/corr_part_spares.csv`` with 312 cells and
``dd_tracker/dd_tracker_spares.csv`` with 1,027, each with the instance,
cell, location, orientation and clock of every spare cell.

Not run
-------

``make handoff-sdc-paths``, the plain OpenSTA comparison, ran on the
development layouts of the same design (run handoff_sdc_02), not in this
clone. CI ran in clean clones with an empty home folder and passed 14 of
14 steps, at ``27c2e91`` in 17.5 minutes and at ``37d75bd``, which adds
this record's first version to the release, in 10.3 minutes.
