H-tree trunk on the 4.1 top
===========================

The first clean ``make signoff`` of release 4.1 (commit 1e87d6e, in a
fresh clone, 94 minutes) gave SIGNOFF PASS on all four configurations and
failed one project check, the clock report:

.. code-block:: text

   htree u_corr0                  225.27 um  trunk 163.46 um, branch 61.81 um
   htree u_corr1                  224.66 um  trunk 163.46 um, branch 61.20 um
   htree u_corr2                  221.31 um  trunk 159.59 um, branch 61.72 um
   htree u_corr3                  220.39 um  trunk 159.59 um, branch 60.80 um
   htree wire match                 2.21 %   at most 2.0 %  FAIL
   signoff FAIL: top-clock-report

The tree step's own estimate had the four root-to-tap lengths within
0.05% (trunks 157.19 and 157.14 um). The reserve stage plans the trunk on
M6 at 3.25 um, a third of the way up the south margin, with M7 risers from
the root and to each branch buffer, and clears the grid's via stacks from
those corridors. Its obstructions are taken out once the tree is built, so
that the tree's wires can use the corridors, and from then on nothing
holds the router to them. The guides written by the global route had the
trunk leave the root through the top's clock cells, climb at 259 and
286 um, and run at about 8.5 um, along the branch buffers' row, where the
grid's via stacks stand. The detailed route followed them round the
stacks with short jogs, more of them on the west half, and the west half
came out 3.9 um longer. Release 4.0 had the same exposure;
its trunks read 0.77% apart at sign-off and 1.50% on a development build
(run gating_area_01). Routing the tree's nets first
(``detailed_route -first_nets``) and cutting the corridors' global routing
capacity for other nets (``set_global_routing_region_adjustment``) were
each tried on the working build and left the layout byte for byte the same.

Fix
---

After the repairs on the global routes and before detailed routing, the
route stage replaces the guides of the root net ``clk_htree_root`` with
boxes along the plan: the root's pin, a riser on M7 from it to the trunk,
the trunk on M6 from each branch buffer to the root, a riser on M7 to each
branch buffer, and a lane on M6 at the root for the top's two taps
(``clk_core_tap_delay_1``, ``clk_axi_tap_delay_1``). The branch nets keep
the global route's guides; their legs were within 1 um of each other.

.. list-table:: Routed H-tree of the 4.1 top, working build
   :header-rows: 1

   * - Figure
     - Commit 1e87d6e
     - Commit 25cfc80
   * - Trunks, west and east half
     - 163.46 and 159.59 um
     - 158.78 and 158.50 um
   * - Root-to-tap wire match (at most 2%)
     - 2.21%
     - 0.59%
   * - Off M6 and M7
     - 1.29 um
     - 1.27 um
   * - Router's setup at SS and hold at FF, func
     - +15.3 and +9.7 ps
     - +15.4 and +8.9 ps
   * - Routing violations
     - 0
     - 0
   * - Skew over both clocks, SS and FF (clock report)
     - 71.9 and 38.3 ps
     - 73.0 and 37.2 ps

The sign-off of the changed layout is run signoff_clean_12, a clean
``make signoff`` at 9c0cd6f, whose clock report read the same trunks, wire
match and skew as the working build of 25cfc80 above.
