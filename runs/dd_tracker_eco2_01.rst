Release 2.1 change on the 2.0 top
=================================

Release 2.1 adds ``STATUS.PEAK_SAT`` and the ``ID`` revision in metal alone,
on the routed top of release 2.0. This record gives the figures expected
before the stage ran, the development runs that led to the recorded one,
and the 2.1 top against release 2.0.

Expected before the run
-----------------------

The map (``make eco-map`` on the 2.0 netlist and DEF) was read before the
stage was first run. It gave these figures, which the recorded run is held
to.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Expected
   * - Gates and flop
     - flag: NOR2 (set), AOI21 (keep), AO22 (next state), flop.
       ``STATUS`` bit 4: NAND2 (address 5), NOR2 (with the flag), INV,
       OAI21 (in place of the inverter before ``read_result[4]``).
       ``ID``: NAND2 and INV for bit 0, INV and NAND2 for bit 1.
     - 11 gates and one flop, no constant
   * - Clusters
     - the centre's clusters with the least wire to the nets joined, the
       flag's cluster also holding the ``ID`` gates
     - 2, ``spare_36_clk`` (265.9, 17.0 um) and ``spare_46_clk``
       (283.9, 17.0 um)
   * - Changed nets
     - 11 new nets, 13 existing nets that gain a load (2 of them also lose
       the register pin that moved), and the two clusters' tie nets and
       the old next state of ``read_result[4]``, which only lose pins
     - 27, the bound of ``nets_rerouted``
   * - Cells added, removed, moved, resized
     - spare cells change only their pins' nets
     - 0
   * - Masks
     - new wire on M1 to M5 only, M6 and up untouched
     - M1 to M5 and V1 to V4 at most
   * - Timing
     - the read of ``STATUS`` bit 4 replaces an inverter (29 ps at SS) in
       the slowest read path with a spare ``OAI21xp5`` and about 16 um of
       wire
     - sign-off setup at SS 20 to 30 ps below release 2.0's +47.1 ps,
       hold unchanged
   * - Functional cells of the top
     - 17,121 routed in release 2.0, with 12 spares taken
     - 17,133, and 1,015 spares left

Development runs
----------------

The first map put an ``AO22x1`` after the inverter before ``read_result[4]``,
which cost 63 ps on the slowest read path: the stage's own timing read
-20.9 ps at SS. The map now takes the inverter's input and puts the spare
``OAI21`` in its place, and the flow read +15.3 ps. Routing the new
connections on M2 to M5 left three end-of-line violations between two new
branches at adjacent pins of that ``OAI21``, since the remaining tie-net
trunk on M2 blocks the other access points. With M1 open to the new
connections, as the plan allows, the scratch session routed with none.

Run dd_tracker_eco2_01 is ``signoff run signoff/dd_tracker_eco2.toml`` on
the 2.1 top of commit ``dae92ba``, with the goal's bound of 27 not yet
committed, in the development build. Every check passed but ``levels`` and ``record``. The
partition's sign-off in that build had judged a GDS of another date, so
``levels`` failed and the partitions' power was left out (14.7 mW, IR drop
0.70%). ``record`` had no rows yet.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 73 s
   PASS  frozen       14 of 14 items passed, 90 s
   PASS  slack        36 of 36 items passed, 63 s
   PASS  drc          3 of 3 items passed, 651 s
   PASS  lvs          7 of 7 items passed, 462 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       17 of 17 items passed, 121 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail corr_part: no run of its own has judged this GDS

The stage was then read by one reader who did not write it (see *Design
review*, *Reading of the release 2.1 stage*), and its findings were fixed
before the recorded run. A rerun from scratch gave the same DEF, byte for
byte.

Stage
-----

.. code-block:: text

   12 spare cells taken, 5 nets lose pins
   spare_36_clk_low  16 pins removed, 26 of 65 wire elements removed
   spare_46_clk_low   8 pins removed, 11 of 65 wire elements removed
   _05829_            1 pins removed,  9 of  9 wire elements removed
   27 changed nets listed
   18704 nets held as special wiring, 24 left to route
   _05908_: patch rect M2 270202 19278 270238 19296 left out by the router, kept
   257 new wire elements on 24 changed nets
   check_wiring: 0 faults
   Number of violations = 0.

The 257 new elements lie on M1 (43), M2 (95), M3 (86), M4 (30) and M5 (3),
and the top holds 132 um more wire and 91 more vias in all. The longest new branches are the
flag's ``QN`` (34 elements), which reaches the ``STATUS`` cluster 18 um
east, and the formation strobe's buffered ``QN`` (18), which comes 18 um
west from ``track_predict``.

Against release 2.0
-------------------

Run dd_tracker_eco2_02 is the whole sign-off of the 2.1 top with
``--record`` in the development build at commit ``f5910de``, once the partition's GDS there was
the one its own sign-off had judged. It gave SIGNOFF PASS (31 checks, the
record written) in 17.7 minutes, and its figures are those in
``runs/signoff.csv``. The 2.0 column is run signoff_clean_05. The flat
timing, clock report, share and spare figures of the 2.1 top come from
``make eco-checks`` in the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup, func, SS / TT / FF
     - +47.1 / +221.2 / +264.8 ps
     - +30.0 / +221.2 / +264.8 ps
   * - Setup, shift, SS / FF
     - +3,593.0 / +3,793.4 ps
     - +3,592.7 / +3,793.4 ps
   * - Hold, func and shift, SS / TT / FF
     - +29.7 / +18.1 / +9.1 ps
     - +29.7 / +18.1 / +9.1 ps
   * - Flat timing, setup SS and hold FF (func)
     - +23.5 and +8.5 ps
     - +15.4 and +8.4 ps
   * - Cross-level hold, worst
     - +27.1 ps (top to ``u_corr0``)
     - +27.1 ps (top to ``u_corr0``)
   * - Clock report
     - H-tree 218.90 to 219.90 um, match 0.45%, skew 26.2 ps (sign-off)
     - the same, reset and scan port insertion at FF 176.6 ps for 176.5
   * - IR drop, VDD and VSS
     - 8.05 and 7.91 mV (1.28% and 1.26%)
     - 8.05 and 7.91 mV
   * - Power at SS
     - 213.933 mW
     - 213.933 mW
   * - Functional cells of the top, routed
     - 17,121
     - 17,133 (12 spares taken)
   * - Spare cells of the top, fill
     - 1,027, fill 50,319 (28,627 decap)
     - 1,015, fill 50,319 (28,627 decap)
   * - Wire and vias of the top
     - 100,860 um, 155,116 vias
     - 100,993 um, 155,207 vias
   * - Changed nets, rerouted
     - 
     - 27 listed, 27 rerouted (goal at most 27)
   * - Changed masks
     - 
     - M1 to M5 and V1 to V4, 9 of 43 layers (``make eco-masks``)

The slowest read path is ``read_slot_address[12]`` to ``read_result[4]``,
which now ends in the spare ``OAI21xp5`` of cluster 46 in place of the
inverter (the stage's own timing at SS; the sign-off reads +30.0 ps):

.. code-block:: text

   92.3 1106.7 v _15174_/Y (OA332x1_ASAP7_75t_R)
   40.7 1147.4 ^ spare_46_clk_oai21/Y (OAI21xp5_ASAP7_75t_R)
    0.5 1147.9 ^ u_reg_file.read_result[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
        1163.3   data required time
          15.4   slack (MET)

In release 2.0 the inverter took 29.2 ps after an OA332 of 70.9 ps. The
OA332 now drives the branch to cluster 46 as well, 21.4 ps more, and the
spare gate takes 40.7 ps.

Hold on the changed paths is at least +54.7 ps at FF, so no hold repair was
needed and no spare buffer was used for it.
