Release 2.1
===========

Release 2.1 is commit ``040f91a``. In a fresh clone of it, with nothing
built before and the locked files beside it for the lock check, ``make
signoff`` (run signoff_clean_07), ``make handoff`` and the release bars of
the three configurations ran one after the other.

.. code-block:: text

   make signoff              55 min   SIGNOFF PASS corr_part, dd_tracker and dd_tracker_eco2, signoff PASS
   make handoff               4 min   handoff: 68 files in build/handoff, 152.6 MB, commit 040f91a8bdb1
   corr_part --release       13 min   SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   dd_tracker --release      16 min   SIGNOFF PASS dd_tracker: 31 passed; not applicable: frozen, antenna, rebuilt
   dd_tracker_eco2 --release 17 min   SIGNOFF PASS dd_tracker_eco2: 32 passed; not applicable: antenna, rebuilt

The record check of ``make signoff`` rewrote ``runs/signoff.csv``
unchanged, and the tree stayed clean through every step. The release bars
passed with nothing open, since the sign-off's pending list is empty, and
every recorded figure lay within its tolerance. The 2.1 top's frozen check
held its base layers, ports, pins, pin order, outline and M6 to M9 with V5
to V9 to the 2.0 routed top, its goals passed (no cell added, removed,
moved or resized, 27 nets rerouted of 27 allowed), and its faults check
caught all 17 faults of the change.

Hand-off
--------

``make handoff`` wrote the stand-alone constraints of both levels from the
2.1 top and the 2.0 partition and compared their port slacks with the
committed constraints in the router (``port-slacks PASS: 3432 ports and
corners within 2 ps, largest difference 0.00 ps``), wrote the spare-cell
lists and the changed masks, and collected the set.

.. code-block:: text

   # hand-off of dd_tracker
   # commit 040f91a8bdb19eb4cba2877f9bf10d08d96f1275
   # tree clean
   # sign-off build/signoff/corr_part/report.json: PASS, signoff 1.6d
   # sign-off build/signoff/dd_tracker_eco2/report.json: PASS, signoff 1.6d
   # note release 2.1: the top is the metal-only change of release 2.0 (sign-off configuration dd_tracker_eco2), the partition that of release 2.0

The top's files are the 2.1 top's, and the partition's are release 2.0's.
``dd_tracker/dd_tracker.lef`` is the same file as release 2.0's abstract.
``dd_tracker/changed_masks.txt`` lists M1 to M5 and V1 to V4, 9 of 43
layers. ``dd_tracker/dd_tracker_spares.csv`` lists the top's 1,027 spare
cells with the signal of each of the 12 that the change took, and
``corr_part/corr_part_spares.csv`` the partition's 312. The stand-alone
func constraints of the top are release 2.0's, and the shift ones differ
only in the register that serves as the reference pin of the data ports'
delays.

CI
--

CI ran ``.ci/run`` in another fresh clone of ``040f91a`` with an empty home
folder, beside ``make signoff``, and passed 18 of 18 steps in 21.9 minutes.
It passed 18 of 18 again at ``83d2737``, which adds only records and
documents, in 20.4 minutes with the machine otherwise idle.
The 2.1 sign-off's lock, design, bench, mutant and fault checks took 7.7
minutes of it in the development build.

Plain timer
-----------

``make handoff-sdc-paths``, the plain OpenSTA comparison, ran on the 2.1
top in the development build, whose layouts are the same as this clone's:

.. code-block:: text

   port-slacks PASS: 3432 ports and corners with a timed path on both sides or on neither, largest difference 41.13 ps (dd_tracker shift SS scan_out[12] setup)

Every port that the committed constraints time is timed there, and the
largest difference is the output-budget leniency of OpenSTA that runs
handoff_sdc_01 and handoff_sdc_02 gave for release 2.0.
