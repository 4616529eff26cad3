Trial of the partition at 800 ps
================================

Before any flow change for the 1.25 GHz grade, the partition was
synthesized against the 800 ps constraints and placed on its frozen core,
and the 941 ps netlist was placed against the same constraints. Both runs
had scan flops, the spare clusters, clock gates, 5% OCV and 30 ps of setup
uncertainty in, at SS, with ideal clocks.

Expected before the runs, from the 2.1 partition's setup reports read at
941 ps: 615 of 12,456 endpoints under 141 ps of slack and so failing at
800 ps as built, 376 of them in the FFT pairs' twiddle multipliers and the
rest in ``code_mult``, the map's squarers and the quarter mixer, and the
SRAM reads with ample slack. The 800 ps netlist was expected to cost cell
area, which the routed utilization limit (54 +- 3%, 56.8% routed at
941 ps) can hardly take.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Cells (synthesis)
     - Area (synthesis)
     - Placed utilization
     - WNS
     - TNS
   * - trial_800 (e2)
     - 800 ps
     - 26,866
     - 5,298.6 um2
     - 57.04%
     - +8.5 ps
     - 0
   * - trial_941 (e1)
     - 941 ps
     - 24,906
     - 5,118.5 um2
     - 55.90%
     - -38.1 ps
     - -2,674.3 ps

Synthesis's area counts the macros (1,381 um2) and the flops before the
scan swap. The 800 ps netlist places at 57.04%, already over the ceiling
before the tree, hold repair and the routes, which added 1.3 points at
941 ps. Three other builds against 800 ps stayed above the 941 ps area:
the area goal (5,307.4 um2), no 5% placement margin in synthesis
(5,266.5 um2) and LVT alone (5,204.1 um2). A free period with a price on
area (trade-offs of 3, 10 and 30) added registers and area (5,429 to
5,548 um2), so it was not pursued.

Endpoints of the 941 ps netlist at 800 ps, by unit, counted by the first
report of the Vt stage on the same placement (the stage was written after
these runs and read their databases):

.. list-table::
   :header-rows: 1

   * - Unit
     - Under 0 ps
     - Under 15 ps
   * - ``u_fft256``
     - 136
     - 212
   * - ``u_code_mult``
     - 44
     - 71
   * - ``u_map_accum``
     - 24
     - 37
   * - ``u_quarter_mixer``
     - 15
     - 28
   * - total
     - 219
     - 348

Fewer endpoints fail than the 615 expected because the placer's
timing-driven repairs, which ran at 800 ps, resized and buffered the worst
paths, at 105 um2 of added area. The SRAM read registers were not among
them.

Decision: the partition keeps the 941 ps netlist, so its cell area is that
netlist's by construction, and its 800 ps speed comes from the Vt stage.
The top has no utilization limit and is synthesized against 800 ps.

What was not run: neither trial went past placement, and the 941 ps
netlist was not tried with any other synthesis setting.
