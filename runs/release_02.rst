Release 1.1
===========

The release bars were run on the layouts of run signoff_clean_04 (commit
``719cac9``), in the same clean clone, after ``make handoff``, each
configuration with ``--release`` and a folder of its own, one at a time:

.. code-block:: text

   $ signoff run signoff/corr_part.toml --release --out build/release/corr_part
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   $ signoff run signoff/dd_tracker.toml --release --out build/release/dd_tracker
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dd_tracker: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   $ signoff run signoff/dd_tracker_eco1.toml --release --out build/release/dd_tracker_eco1
   PASS  frozen       5 of 5 items passed, 130 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       9 of 9 items passed, 101 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dd_tracker_eco1: 32 passed; not applicable: antenna, rebuilt

The runs took 973 s, 885 s and 1,131 s. All three passed with nothing open,
since the sign-off's pending list is empty, and every recorded figure lay
within 2% of ``runs/signoff.csv``. Release 1.0's top still passes its own
bars, and the ECO's top passes the same limits with its frozen table, its
targets and the nine faults of its changed lines. The mutant checks read as
in run signoff_clean_04: the partition 30 of 30 and 19 of 20, both tops 26
of 30 and 17 of 20.

Hand-off
--------

``make handoff`` in the clone, on a clean tree at ``719cac9``, first wrote
the stand-alone constraints of both levels from the partition's and the
ECO's routed databases and compared their port slacks with the committed
constraints (``port-slacks PASS: 3432 ports and corners within 2 ps,
largest difference 0.00 ps``), then collected 65 files (204.6 MB). The
manifest's head:

.. code-block:: text

   # hand-off of dd_tracker
   # commit 719cac912ab344c1aebef98c03a8660d93e9022f
   # tree clean
   # sign-off build/signoff/corr_part/report.json: PASS, signoff 1.6d
   # sign-off build/signoff/dd_tracker_eco1/report.json: PASS, signoff 1.6d
   # note release 1.1: the top is the ECO of release 1.0 (signoff/dd_tracker_eco1.toml), the partition is release 1.0's

The set is that of the integration notes (*Hand-off set*): the ECO's
assembled GDS, abstract, netlist and SPEF, the partition's abstracts,
Liberty at SS, TT and FF, netlist and SPEF, the stand-alone constraints of
both levels and modes, the partition's port budgets, the H-tree script, the
sign-off reports of ``corr_part`` and ``dd_tracker_eco1``, the flat timing
and clock reports of the ECO's top, and the port-slack comparison.

Not run
-------

The stand-alone constraints were compared in the router only in this run.
OpenSTA was compared on release 1.0's layouts (run handoff_sdc_01), where it
read output budgets 10 to 41 ps more leniently than the router with either
set of constraints.
