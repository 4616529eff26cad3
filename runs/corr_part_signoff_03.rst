Partition signed off
====================

The partition, rebuilt with the redrawn grid vias of run corr_part_grid_01,
was signed off whole with ``--record`` at commit ``02b1b14``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 730 s
   figures: ... power_mw=49.727 period_ns=0.941 setup_slack_ns=0.018254 hold_slack_ns=0.007097
   SIGNOFF PASS corr_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals the one of run corr_part_signoff_02, since the grid
vias change no timing, power or drop: setup +18.3 ps, hold +7.1 ps, IR drop
0.74% on VDD and 0.62% on VSS fed at the top's landing points, 49.7 mW at
SS. Power, IR and memory paths are estimates, because the memories have
typical-only views. The deck judged 36 of the die's 120 windows.
