Clean make signoff of release 2.1
=================================

``make signoff`` ran in a fresh clone of commit ``040f91a``, with nothing
built before and the locked files beside it for the lock check. It built
both levels of release 2.0 from their sources to GDS, signed off
``corr_part`` and ``dd_tracker`` with ``--record`` and ran the project's
checks on them, then checked the rebuilt layouts against the release 2.0
digests, made the 2.1 top from them, signed it off as ``dd_tracker_eco2``
with ``--record`` and ran the project's checks on it. It took 54.8 minutes
in all and ended in ``signoff PASS``. CI ran beside it in another clone.

.. code-block:: text

   SIGNOFF PASS corr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dd_tracker: 30 passed; not applicable: frozen, antenna, rebuilt, record
   layout-digest PASS: 80 digests of 4 files equal flow/dd_tracker/release_2_0.digests
   eco-map: 11 gates and the flag's register in clusters spare_36_clk spare_46_clk, 27 changed nets (11 new), 10 matched nets proved over their cones
   check_wiring: 0 faults
   eco-synth: 1015 spare cells added, 12 used by the change left out
   SIGNOFF PASS dd_tracker_eco2: 31 passed; not applicable: antenna, rebuilt, record
   flat worst cross-level hold +27.1 ps (top>u_corr0, func FF)
   flat-timing PASS
   share-check PASS
   scan shift PASS: 68 of 68 chains shifted (12 partition, 56 top with the partitions flat), 27347 flops, longest chain 499
   x-check PASS: control outputs known in all 1578 cycles after reset
   latency PASS: 14 headers, 2 NCO updates
   spare check dd_tracker: PASS
   eco-spare-check-faults: PASS, the spare check fails on both wrong lists of used spares
   eco-unit PASS
   changed nets listed 27, nets_rerouted goal 27
   signoff PASS

The lines above from ``flat-timing`` down are those of the 2.1 top. The
same checks on the 2.0 top passed before them, with the figures of run
signoff_clean_05 (flat setup +23.5 ps, hold +8.5 ps). The clock report of
the 2.1 top gives the H-tree's lengths of 218.90 to 219.90 um, a match of
0.45% and 1.39 um off M6 and M7, as in release 2.0. The bump currents add
up to 339.6 mA on VSS at 213.9 mW.

The record check left ``runs/signoff.csv`` as commit ``040f91a`` holds it,
so the tree stayed clean and ``040f91a`` is the release commit. The DEFs of
both 2.0 levels and of the 2.1 top are the same, byte for byte, as those
built in the work tree, and every sign-off figure of the 2.1 top equals
that of run dd_tracker_eco2_02 but the simulator's run time. Every figure
expected before the stage ran (run dd_tracker_eco2_01) came out: two
clusters, 11 gates and the flop, 27 changed nets, no cell added, removed,
moved or resized, M1 to M5 and V1 to V4 changed, and 17,133 functional
cells at the top. Sign-off setup fell by 17.1 ps, less than the 20 to 30 ps
that was expected. The stage's own timing fell by 25.0 ps (+40.3 to +15.3
ps) on the same path; why the sign-off's timer reads less of a loss there
was not looked into.
