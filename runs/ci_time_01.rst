CI with the sign-off runs in the background
===========================================

CI took 23.6 minutes alone at commit ``b0a8a6e``, over the 20 minutes
aimed at. Taken from each step log's first and last write, the four
sign-off runs of lock, design, bench and mutants took 16.5 of them (7.0,
2.1, 5.2 and 2.2 minutes), and the rest 7.1. Those four runs read only the
sources and write their own folders, so commit ``e13da93`` starts them in
the background and runs the flow's steps beside them; each run's verdict
goes to a file that is read when all have ended, and a run with no verdict
counts as failed.

With stubbed runs, one failing and one killed, the script counted both as
failed and exited 1. In a clean clone of ``e13da93`` with an empty home
folder, alone on the machine:

.. code-block:: text

   ci: 20 passed, 0 failed
   real 12m34.102s
   signoff_part 5.5 min, signoff_part_1250 5.3 min, signoff_top 11.9 min, signoff_top_1250 9.4 min
   signoff_top: bench 52 s, coverage 60 s, mutants 564 s, faults 151 s

Each sign-off run takes longer beside the others (the top's 11.9 minutes
against 7.0), and the top's run now sets CI's length.

CI passed 20 of 20 steps again at ``43fc5c2`` in a clean clone, alone, in
12.7 minutes.
