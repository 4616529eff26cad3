Release 1.0
===========

The release bars were run on the final layouts of run signoff_clean_02
(commit ``a06b7e2``), in the same clean clone, each level with ``--release``
and a folder of its own, the partition first:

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

The partition's run took 836 s and the top's 725 s. Both passed with nothing
open, since the sign-off's pending list is empty. Every recorded figure lay
within 2% of ``runs/signoff.csv``, and the top's levels check read the
partition's release run. At a release the partition's own bench
(``corr_part_exchange_tb``) does not count, so the partition's mutant
check there reads 30 of 30 and 18 of 20 in control logic, with mutant 109
(run mutants_01) a survivor again, and still passes its bars. The top's
reads 26 of 30 and 17 of 20, as in run signoff_clean_02.

Hand-off
--------

``make handoff`` in the same clone, after ``make signoff`` and before the
release runs, collected 64 files (196 MB) with a manifest:

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``dd_tracker/``
     - assembled GDS with the partitions merged, LEF, netlist, SPEF, SDC of
       both modes, the H-tree script and its figures
   * - ``corr_part/``
     - LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, and
       the port budgets (``corr_part_port_budgets.csv``, generated)
   * - ``reports/signoff/``
     - each level's report, setup and hold by mode and corner, IR logs and
       voltage maps
   * - ``reports/flat/``
     - flat setup, hold and cross-level hold reports by mode and corner
   * - ``reports/clock_report.txt``
     - the clock report

.. code-block:: text

   # commit a06b7e2ee914a212a6a9c2dc058eb04ec53c8aad
   # tree dirty: runs/signoff.csv
   # sign-off build/signoff/corr_part/report.json: PASS, signoff 1.6d
   # sign-off build/signoff/dd_tracker/report.json: PASS, signoff 1.6d
   handoff: 64 files in build/handoff, 204.5 MB, commit a06b7e2ee914 with uncommitted changes

The manifest marks the tree dirty because ``make signoff --record`` had
written ``runs/signoff.csv`` in the clone. That file was then committed
unchanged (commit ``bc9e37c``).

Unchecked
---------

The deck judged 36 of the partition's 120 windows and 121 of the top's 605.
Power, IR drop and memory paths rest on the SRAMs' typical-only views and are
estimates. The IR analysis is static. The hand-off's SPEF is one per level,
since the kit has one set of RC rules.
