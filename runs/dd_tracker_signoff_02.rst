Top, first whole run on the new grid
====================================

The top was rebuilt on the partition of run corr_part_signoff_04, with the
grid of run dd_tracker_ir_01, and run whole with ``--record`` at commit
``4ad3459``. Every check of the design passed. The verdict failed only on two
rows of the pending list that the run itself had closed:

.. code-block:: text

   PASS  power        3 of 3 items passed, 348 s
           note: each corr_part counts with the 49.83 mW of its own run
   PASS  ir           2 of 2 items passed, 871 s
   PASS  drc          3 of 3 items passed, 776 s
           note: the deck ran on 121 of the die's 605 windows; --seed draws others
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/corr_part: nothing fails under the pending row dd_tracker:levels:corr_part: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row dd_tracker:record:run: remove the row
   SIGNOFF FAIL dd_tracker (not signed off): 28 passed; failed: levels, record

Both rows and the two IR rows (``ir_top_partition_load``,
``ir_top_bump_sources``) were removed, which left the pending list empty.
The figures it wrote to ``runs/signoff.csv`` were not kept, since the
recorded figures come from the clean run of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - dd_tracker_grid_01 (partial)
     - This run
   * - setup, SS (ps)
     - +20.4
     - +35.8
   * - hold (ps)
     - +10.2
     - +8.7
   * - power at SS
     - 14.4 mW, partitions not loaded
     - 213.7 mW
   * - IR drop VDD / VSS, limit 2.0%
     - 1.31% / 1.12%, fed at the M9 pins
     - 1.61% / 1.54%, fed at the bumps
   * - router violations
     - 0
     - 0
   * - cells of the top's own, buffers and ties aside
     - 
     - 12,550

The mutant check passed at 26 of 30 and 17 of 20 but left survivors, each
still to be answered by a better test: 6 (an FFT stage's position count,
``rtl/fft_butterfly.sv`` line 43), 8 (a reset of ``block_overrun_set``,
``rtl/bcast_seq.sv`` line 99), 16 (``axi_edges_seen`` in
``rtl/reset_ctrl.sv`` line 54), 18 (the mixer's valid pipe reset,
``rtl/quarter_mixer.sv`` line 31), 91 (``reads_done`` in
``rtl/peak_track.sv`` line 161), 96 (``read_pending`` in ``rtl/reg_file.sv``
line 247) and 110 (``nxi_value_out`` in ``rtl/nbr_xchg.sv`` line 174).
Power, IR and memory paths are estimates, because the SRAMs have
typical-only views.
