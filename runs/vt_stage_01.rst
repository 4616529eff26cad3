Vt stage of release 3.0
=======================

The Vt stage (``flow/common/vt_stage.tcl``) ran in the layout of both
levels at commit 449e598, in a clean clone, after placement and again on
the built tree. Its reports are ``vt_place.txt``, ``vt_cts.txt`` and, at
the top, ``vt_cts_outputs.txt`` in each level's ``reports`` folder. The
layouts of that build are byte for byte those that the sign-off runs of
run signoff_dev_01 judged. Timing is at SS with 5% OCV and 30 ps of setup
uncertainty. On the placement the clocks are ideal and the parasitics
estimated; on the tree the clocks are propagated.

Expected before the stage was written: the partition's failing paths in
the four units that the trial found (run corr_part_trial_01), a few
hundred cells to LVT and SLVT, and nothing at the top, whose netlist is
synthesized against 800 ps and met it at placement by +35.5 ps.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Step (target)
     - Cells RVT / LVT / SLVT
     - SLVT share
     - WNS
     - TNS
     - Endpoints under 0 ps, by unit
   * - placement, before (15 ps)
     - 20,448 / 5,170 / 0
     - 0%
     - -145.2 ps
     - -70,017 ps
     - ``u_fft256`` 527, ``u_code_mult`` 207, ``u_map_accum`` 141,
       ``u_peak_chain`` 92, ``u_quarter_mixer`` 71, ``u_peak_track`` 26,
       ``u_beat_decoder`` 3, ``u_read_arbiter`` 1
   * - placement, after
     - 18,289 / 4,938 / 2,391
     - 9.33%
     - -32.3 ps
     - -428 ps
     - ``u_fft256`` 26, ``u_quarter_mixer`` 10, ``u_code_mult`` 4,
       ``u_map_accum`` 4
   * - tree, before (10 ps)
     - 18,289 / 5,107 / 2,391
     - 9.27%
     - -44.1 ps
     - -1,932 ps
     - ``u_fft256`` 112, ``u_code_mult`` 29, ``u_quarter_mixer`` 18,
       ``u_map_accum`` 9, ``u_peak_track`` 7
   * - tree, after
     - 17,967 / 5,016 / 2,804
     - 10.87%
     - -21.6 ps
     - -181 ps
     - ``u_fft256`` 15, ``u_code_mult`` 2, ``u_quarter_mixer`` 1

The placement's WNS before the stage is that of the placer with its own
repairs kept virtual (run corr_part_layout_1250_01). RVT to LVT ran its six
rounds and LVT to SLVT its ten, both to their limit, and the last rounds
swapped few cells (on the tree 18 to LVT and 2 to SLVT) while WNS stayed at
-21.6 ps. The worst paths left hold RVT cells, which the LVT to SLVT pass
does not take, or cells whose expected recovery already covers the path's
need on paper. Setup
repair of the failing paths alone closed them on the tree (+16.3 ps at the
end of the stage) and after global routing. No swap failed.

Top
---

The top met its targets before the stage at both steps (30 ps on the
placement, 25 ps on the tree), so the stage swapped nothing there. The
run on the paths to output ports, which are brought to 105 ps on the tree
because flat timing counts their budgets from the mean arrival of every
register of ``clk``, the partitions' included, found 8 ports under 105 ps
(worst +98.2 ps) and swapped 8 cells from RVT to LVT.

Routed shares
-------------

From the share check on the routed levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Functional cells
     - SLVT
     - Limit
   * - ``corr_part``
     - 26,983
     - 10.3%
     - 25%
   * - ``dd_tracker`` (own cells)
     - 17,592
     - 0.0%
     - 25%
   * - die
     - 125,524
     - 8.8%
     - 25%

Setup repair after global routing sized some SLVT cells to other sizes,
which are LVT or RVT since SLVT stays under dont_use for every repair, so
the partition's share fell from 10.87% after the stage to 10.3% routed.
Hold buffers stay at 2.0% of cell area at both levels.
