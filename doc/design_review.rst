Design review
=============

Before design work, concrete cases were worked through the plan by reading
and arithmetic, independently of its writing. A second set of
cases was raised later on the plan and the requirements. Each finding below
held for the plan unless its fix says otherwise, and the specification
carries every fix to the plan. The last column names the test or run that
covers the finding and its state.

The cases P1 to P4 were raised on the revised power plan, read against the
budgets with nothing run. D1 came from reading the routed top, and D2 from
reading the CI entry. F1 to F5 were raised on the release 1.1 change: its
RTL patch and the changed interface manual were read against the manual and
against the released routed top, with small read-only analyses of the
netlist, the DEF and the timing, and a unit simulation of the changed
modules. The ECO stage was written alongside, and its first run was read as
well. S1 to S6 were raised on the plan's revision for release 2.0, its
spare cells and fill, read with the requirements and nothing run. Their
figures come from run signoff_clean_05, the clean ``make signoff`` of
release 2.0. E1 to E5 were raised on the plan's revision for release 2.1,
the metal-only change, read against the 2.0 netlist and layout with nothing
run. G1 to G6 were raised on the plan's revision for release 3.0, the
1.25 GHz grade, read against the locked limits of both grades, the sign-off
command's rules on timing and levels and the setup reports of the 2.1
rebuild at 941 ps, with nothing run. H1 to H5 were raised on the plan's
revision for release 4.0, power recovery, read against the RTL of release
3.0, the locked limits of the 1.25 GHz grade, the SRAM and gate views and
the power tables of a clean rebuild of 3.0 at 1.25 GHz. J1 came from a
two-state simulation of release 4.0 from random power-up states, and J2 to
J4 from a reading of its fix by a reader who did not write it, with
simulations of the divider and reset controller from every start state and
a timing session on the routed top. J5 came from the clock report of the
first clean sign-off of the 4.1 top.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At one sample every 21 cycles, 12 or 13 samples arrive during the
       256-cycle sample burst, and a one-deep holding register loses about
       11 of them every block.
     - serious
     - A 16-entry write FIFO in ``sample_intake``, drained into the ring
       while the broadcast is not reading it.
     - Bench run ``workload``, which compares every measurement with the
       model and requires ``SAMPLE_OVERRUN`` and ``BLOCK_OVERRUN`` to stay
       clear.
   * - R2
     - The last forward outputs are written to the single-port spectrum
       buffer in the cycles where pass 0 reads its first bins.
     - serious
     - A gap of 320 beats between the sample burst and pass 0 covers the
       FFT latency (at most 290), the write pipeline and the read and
       multiply pipeline.
     - Assertion in ``spectrum_buf`` that a read and a write never meet, in
       every bench run, and model comparison of all 8 passes.
   * - R3
     - The first stage's feedback difference needs W + 1 bits a part, so two
       elements do not fit a 64-bit delay-line row at W = 16.
     - minor
     - Every butterfly halves its sum and its difference with rounding (see
       C3), so every value stays within W bits.
     - FFT unit test at W = 12, 14 and 16 with full-scale frames, and a
       bench run with full-scale input.
   * - R4
     - A core reset stopped the AXI clock and then reset the AXI domain,
       so an accepted map read was never answered, and an AXI reset that
       fell inside a core reset was never clocked.
     - serious
     - The AXI clock runs through a core reset (see C4). Accepted transfers
       are answered with SLVERR. ``axi_rst_n`` is taken from ``clk`` and
       stretched to 4 AXI edges.
     - Bench reset runs with ``rst_n`` during a pending map read and a pending
       code write, both resets together at minimum length from a random
       start, and an access in the first cycle after each reset.
   * - R5
     - After an AXI reset, read data of a map read that was waiting in the
       core completes a new transfer with the wrong cell.
     - serious
     - After ``axi_rst_n``, AWREADY stays low until the core has finished a
       write of before the reset, and ARREADY a read of before the reset,
       and requests carry an epoch bit so unmatched read data is discarded.
     - Bench reset run with ``axi_rst_n`` during a pending map read and a
       pending code write, followed at once by a different read.
   * - R6
     - With dwell 16 and a strong signal the peak and both Doppler
       neighbours clip to 65,535, the denominator is zero and an arbitrary
       offset reaches the carrier NCO.
     - serious
     - A cell at 65,535 counts as saturated. A saturated or absent cell or
       a zero denominator gives a zero offset on that axis and a flag.
     - Bench run with a high-amplitude dwell-16 case and map-edge peaks.
   * - R7
     - A finished dwell survives about 600 cycles, while reading a whole map
       takes thousands.
     - serious
     - ``MAP_HOLD`` stops new dwells after the current one. Held blocks are
       counted and not broadcast, so map reads use every broadcast cycle.
     - Bench run ``hold_readout``, in which all 4,096 cells are read under a
       hold and compared with the model before tracking resumes.
   * - R8
     - Partition insertion up to 595 ps and AXI insertion up to 420 ps give
       at least 175 ps of skew on single-cycle AXI-to-core paths.
     - serious
     - Partition insertion budgeted at 460 ps or less, the AXI tree between
       partition insertion minus 80 ps and 420 ps, skew measured over both
       clocks together.
     - ``make top-clock-report`` on the routed top at SS and FF gives partition
       insertion 284.9 ps, AXI insertion 305.5 ps, skew over both clocks
       48.0 ps at SS (run signoff_clean_02).
   * - R9
     - Fed over all its M5 straps, the partition's IR run sees no drop along
       M5, and the top's run stops at the via stacks.
     - serious
     - M8 straps over the partitions at 20 um pitch or less, and the
       partition's IR run fed only at the landing points.
     - Sign-off IR at both levels with those sources gives 0.19% on VDD and
       0.33% on VSS in the partition, fed at the 4,000 and 4,080 landing points of
       the top's M8 pieces as drawn, and 1.35% at the top fed at the bumps
       (run signoff_clean_02), all estimates.
   * - C1
     - The measurement outputs have 396 ps after the clock edge at port
       ``clk`` while the registers are clocked about 460 ps after it.
     - none
     - The case does not hold as stated. Port budgets count from the mean
       clock arrival at the port registers, which the SoC's clock balances
       to, so insertion delay does not enter the budget.
     - Sign-off slack on the port paths with propagated clocks, port skew
       within 11 ps of the mean arrival (run dd_tracker_signoff_01).
   * - C2
     - The predictor ignores the NCO words that were in force when each
       block was received, so the loop moves twice for one offset.
     - serious
     - Each dwell's words in force are added to its measurement before the
       fit. The three blocks after a dwell are settling blocks, not
       written, so no dwell holds samples from before the update.
     - Bench run ``workload`` compares every NCO word with the model over
       several dwells.
   * - C3
     - Halving only the first stage's difference gives odd outputs half the
       gain.
     - serious
     - Both sum and difference are halved at every butterfly. The model's
       transform is checked against a floating-point DFT.
     - Model self-test against the DFT, and the FFT unit test.
   * - C4
     - Resetting one tracker's core stops the AXI clock that the control
       fabric may run on, and restarts the divider in another phase.
     - serious
     - The divider runs through ``rst_n`` and takes its phase only from
       ``por_n``. AWREADY and ARREADY are low while the core is in reset.
     - Bench reset runs (``rst_n`` alone, with AXI traffic continuing).
   * - C5
     - After a map hold or a change of dwell length the measurements are
       unequally spaced, and a fit with equal spacing throws the code NCO
       off.
     - serious
     - Measurements carry their block number. Where the last two intervals
       differ the older history is dropped and the held rates are used until
       three equally spaced measurements exist.
     - Predictor unit test, and the bench's hold run.
   * - C6
     - The top's IR analysis has no load for the partitions, so it omits
       most of the current.
     - serious
     - The top's analysis loads each partition with the power of its own
       sign-off run, including its SRAMs.
     - Sign-off IR at the top, where each partition counts with the 49.83 mW
       of its own run, 213.7 mW in all (run dd_tracker_signoff_02).
   * - C7
     - The closed-loop workload found that the code phase was measured from
       lag 0, so the loop settled with the peak at the map's edge, where the
       lower lag neighbour is absent and the lag offset is always forced to
       zero. A drifting code delay then went unseen until the peak was lost.
     - serious
     - The code phase is measured from lag 64, as the carrier is from bin
       16, so the loop settles at the centre of the map with both lag
       neighbours present.
     - Bench run ``workload``, closed loop with carrier and code drift, and
       the predictor unit test.
   * - P1
     - The farthest landing points on the partitions, at the outer corners
       of ``u_corr0`` and ``u_corr3``, are about 80 um of strap path from a
       bump of their net (M8 in x and M9 in y), not 35 um. Scaled to that
       path, the first plan's 0.4 ohm gives about 3.1% at an outer
       partition corner.
     - serious
     - The top grid is derived from the bump map with the partitions'
       current. It has M9 sets of both nets under every bump column and M8
       sets every 9.72 um, each in 0.46 um pieces, and the top's IR analysis
       is fed only at the bumps.
     - The top IR run with the partitions loaded (run dd_tracker_ir_01) gave
       1.61% at worst, and at the outer corners of ``u_corr0`` and ``u_corr3``
       7.58 mV (1.20%) at most. After the M5 step of run dd_tracker_ir_02,
       1.26% on VDD and 1.35% on VSS (run signoff_clean_02).
   * - P2
     - Bump currents are unequal, about 35 mA over the middle of each
       partition against about 18 mA in the centre column, which alone
       gives 2.24% at 0.4 ohm.
     - serious
     - The top grid is derived from the current of the most heavily loaded
       bump, not the mean.
     - The current of each bump read from the IR run's current tables
       (``make bump-currents``) and recorded, 24.1 to 35.5 mA (run
       signoff_clean_02).
   * - P3
     - The top's own cells already dropped 8.25 mV near the north edge of
       the centre region, and the drops add.
     - serious
     - The top grid is derived from the partitions' drop and the top's own
       drop added together, and its M8 sets run to the die's edges, so the
       north edge of the centre region has a VDD set.
     - The same IR run put the worst point of the centre region at 10.1 mV,
       of which 7.22 mV is the top's own part and 2.90 mV the partitions' (run
       dd_tracker_ir_01). With the top's M5 pairs every 2.7 um the own part
       fell to 3.45 mV (0.55%) on VDD and 5.67 mV (0.90%) on VSS, at the
       sample ring SRAM (run dd_tracker_ir_02), still over the planned 0.5%
       on VSS, with the sum within 2.0%.
   * - P4
     - The top's share rose to 2.0% with no word that this is a re-split of
       the 3% per rail, made together with the partition's cut to 1.0%.
     - minor
     - The specification says so where it derives the shares.
     - The specification, *Sizes and margins*.
   * - D1
     - The flow's own timing and sign-off disagree on the partitions' scan
       outputs in func mode. The flow finds -21 ps at SS on
       ``scan_out[49]``, where the partition view's arc from ``clk`` to
       ``scan_out`` is 605 ps against an output budget of 470 ps.
     - serious
     - Both timers time the path through the view, whose arc is right only
       in shift, since the view keeps scan_en free. The arc itself was long
       because a chain ended on the reset register, and repair left the
       scan output's gate on a far leaf of the reset tree. Each chain now
       ends on a flop with a single load.
     - In run corr_part_scan_01 the view's arc fell from 576 to 328 ps at SS,
       and the partition's and the top's sign-off runs pass the path.
   * - D2
     - The CI entry ``.ci/run`` names the team's tools in its check of the
       installed commands, outside the tools' own folder.
     - minor
     - The check of the team's tools moved into the tools' make include
       (``make tools-check``), which ``make ci`` reaches as a prerequisite.
     - CI (``make ci``).
   * - F1
     - The released model and cases still describe release 1.0. The
       backpressure case loses one measurement and then expects ``STATUS``
       to read 0, where the patched RTL reads 8, and no case covers the
       clear, a loss near a clear, saturation or ``axi_rst_n`` keeping the
       flag. The top-level testbench cannot reach 65,535 losses, which need
       at least 176 million cycles.
     - serious
     - The model, cases and testbench are patched for 1.1. Saturation and
       the exact cycle of a clear are tested by unit benches of
       ``meas_out`` and of the flag in ``reg_file``.
     - All twelve bench runs on the patched design, with the backpressure
       run extended, ``make eco-unit``, and the sign-off's faults check on
       the ECO's changed lines (nine faults, all caught).
   * - F2
     - The ECO stage locked the released cells that were not fixed and
       then set every locked cell to placed, which also released the tap
       cells from their locked status. No tap moved, but a later placement
       on the database could move them.
     - minor
     - Only the cells that the stage locked are set back to placed.
     - The sign-off's frozen check (placement, no change) on the ECO's
       final layout.
   * - F3
     - The ECO stage's own timing summary read the constraints before the
       new parasitics, and showed -3.5 ps of shift hold at FF on
       ``scan_in[6]``, a path that the ECO does not touch (the release
       database read the same way gives the same figure). Its reports did
       not cover the two new scan links.
     - minor
     - The constraints are read again after the parasitics, and the new
       scan links are reported in shift at SS and FF. The router's session
       still reads -3.0 ps on that port path, while the sign-off reads
       +7.6 ps, as for release 1.0.
     - The ECO's sign-off timing, and run dd_tracker_eco1_01.
   * - F4
     - The manual timed a clear only against the core cycle in which the
       core serves the write, with no rule that a testbench at the ports
       can aim at.
     - minor
     - The manual states that an event in the clear's cycle or later
       survives and an earlier one is cleared, and that the number of
       cycles from the AXI write is not fixed at the ports.
     - The unit bench of the flag, which places events from three cycles
       before to three after the serving cycle, and the backpressure run's
       13 probes.
   * - F5
     - The manual said that an event after firmware's read is never cleared
       unseen, which is false when the flag was already set at the read,
       and that the next measurement to leave shows the gap in ``SEQ``,
       while the two measurements already held leave first without one.
     - minor
     - Both sentences are corrected in the manual.
     - Reading of the manual. The backpressure run checks ``SEQ`` across
       losses.
   * - S1
     - One cluster per 250 um\ :sup:`2` of rows gives 34 clusters of
       44 um\ :sup:`2`, 0.44% of the partition core, which takes the routed
       utilization to 57.04%, over the share check's 57%. Its 15.8 um pitch
       already leaves the farthest cell beyond 15 um.
     - serious
     - The 0.3% cap sets 24 clusters on a staggered grid of about 27 by
       13 um. The reach is the worst Manhattan distance from a cell to a
       cluster, measured by a script on the placed design, at most 15 um.
     - The spare check on the placed partition in CI and on both routed
       levels in ``make signoff``, and the share check (56.8% routed). The
       partition's reach misses at 20.8 um. At the core's edges and between
       the macros the nearest cluster is half a column pitch plus half a
       row pitch away, and 15 um would take about 40 clusters, which the
       share check's 57% does not allow. The reach stands as a listed miss
       of the spare check up to 21.5 um.
   * - S2
     - Decap cells in most of the 4,300 um\ :sup:`2` of free partition
       core count as functional cells. They push utilization toward 90%,
       add about 10,000 cells a partition, and dilute the SLVT and
       hold-buffer shares (a partition at 27% SLVT would read 19.3%).
     - serious
     - Decap cells and fillers are fill. The share check leaves them out of
       utilization, the shares and the cell counts, and reports them beside.
     - The share check, and its fault run (``make share-check-faults``),
       which counts the fill as functional cells and must fail. It reads
       91.4% there.
   * - S3
     - A top spare flop near the AXI slave could be on ``axi_clk`` and
       miss every second core-clock edge in a later change.
     - minor
     - Partition spare flops on ``clk``. Top spare flops on ``clk`` outside
       the AXI region and alternating between ``clk`` and ``axi_clk``
       inside it, with the clock in the name and the ``axi_clk`` flops
       within the 420 ps insertion limit.
     - The spare check, which traces each spare flop's clock through
       buffers and inverters to the ``clk`` port or the AXI clock gate and
       compares it with the name, and fails where the AXI region's
       clusters do not alternate. The clock report gives 316.4 ps at SS and
       176.2 ps at FF at the AXI registers.
   * - S4
     - Spare cells inserted after global placement would first appear
       outside CI.
     - minor
     - The clusters are inserted and fixed in the floorplan step, and their
       flops are stitched with the rest.
     - CI, with the floorplan check, the spare check and the equivalence
       check on the placed partition. The equivalence check takes the spare
       cells out once their outputs are seen open, and reads equivalent.
   * - S5
     - The channels hold no relay flops, since every signal between
       partitions is registered inside the partitions, and a hold fix in
       the partition master lands on all four copies.
     - minor
     - Channel clusters beside the receiving pins of the broadcast, the
       return chain and the neighbour exchange, clear of the H-tree branch
       buffers.
     - The spare check's channel reach, 9.3 um in the west channel and
       11.0 um in the east.
   * - S6
     - A cluster holds 13 cells, so 24 clusters are 312 cells (1.2%), not
       330, and 12 chains of 500 leave room for 90 flops, not 84.
     - minor
     - The figures are corrected.
     - The spare check's counts. The partition holds 24 clusters, 312 cells
       and 24 flops, the top 79 clusters, 1,027 cells and 79 flops, and no
       chain holds more than 499 flops.
   * - E1
     - The upper masks would move. The usual ECO round destroys the wire of
       each net whose pins change, and the router moves neighbours and
       clock trunks on a routed database, so a freeze of M6 and up fails or
       the H-tree changes unmeasured.
     - serious
     - Every existing net keeps its wire. The new connections are routed in
       a scratch session in which every other net is held as special
       wiring, as branches from the changed nets' pins and segments, and
       only the new wire is spliced into the rewired top. The stage lists
       the changed nets before routing, and that list bounds the
       ``nets_rerouted`` goal.
     - The ``[frozen]`` table (M6 to M9 and V5 to V9 kept), the goal and
       ``make eco-goal-check``, the XOR of the two tops' GDS by layer, and
       the clock report with the H-tree lengths on the 2.1 top (run
       dd_tracker_eco2_01).
   * - E2
     - The gate count was too low. A read term on the low address bits
       alone would return ``0x10`` at byte ``0x0054`` and ``0x3`` at
       ``0x0040``, which must read 0 with SLVERR, and a constant 1 costs an
       inverter on the TIELO.
     - serious
     - ``scripts/eco_map.py`` traces the nets in the 2.0 netlist by their
       function, proves each one over its cone, and maps the logic onto the
       clusters' cell types. The read terms take the 2.0 netlist's own
       decode of the register region, so they give 0 outside it. The 2.0
       netlist holds every decode that the change needs, so the change
       takes 11 gates and the flop of two clusters, and needs no constant.
     - The bench's reads of ``STATUS`` and ``ID`` and of the unmapped words
       beside them while the flag is set, the unit bench's reads of every
       unmapped word below ``0x10000``, the fault on the low address bits,
       and the equivalence of the 2.1 netlist to the resynthesized patched
       RTL.
   * - E3
     - The base layers would be compared with a rebuild, not with what was
       released, so a rebuild that differed by one moved cell would still
       pass ``base_layers``.
     - serious
     - The release's digests of both levels' DEF, and of their GDS layer by
       layer, are committed, and the stage starts only on a rebuild that
       equals them.
     - ``make eco-start-check`` before the stage in every ``make signoff``,
       and ``make eco-start-check-fault``, which moves one component in a
       copy of the top's DEF and sees the check stop (run eco2_digests_01).
   * - E4
     - The share check counted every ``spare_*`` cell as a spare, so used
       spares would leave the functional count and a spare buffer used for
       hold would leave the hold-buffer share.
     - minor
     - The share and spare checks read the list of spares that the change
       took. Those cells count as functional cells, and as hold buffers
       where they repair hold, their clusters stay in the reach, and the
       unused spares are judged as in release 2.0.
     - The share and spare checks on the 2.1 top, and
       ``make eco-spare-check-faults``, where the spare check fails on a list
       that names an unused spare and on one that leaves a used spare out.
   * - E5
     - No counter backs ``PEAK_SAT``, so a saturated measurement formed
       between firmware's read and its clearing write is cleared with the
       earlier one.
     - minor
     - The interface manual says so, and that bit 116 of that measurement
       still shows it.
     - The saturation run of the bench, where the third saturated
       measurement is cleared with the second and shows only in its bit 116
       (run eco2_bench_01).
   * - G1
     - The plan's revision raised the partition's utilization limit to 60%,
       which eases the specification's 54 +- 3%. The partition of release
       2.1 reads 55.5% placed and 56.8% routed, so about 0.2% of the core
       is left for growth.
     - serious
     - The limit stays at 54 +- 3% at the floorplan and routed. The speed
       comes first from Vt swaps, which keep each cell's footprint, then from
       useful skew, and the partition's netlist is synthesized against the
       941 ps constraints, which holds it to that netlist's cell area. A miss
       is listed as a miss and is never covered by a wider limit.
     - The floorplan step, which stops outside 54 +- 3% (in CI), and the
       share check on the routed partition in ``make signoff``, which reads
       54.02% at the floorplan, 55.03% placed and 56.35% routed. In
       the partition trials an 800 ps netlist placed at 800 ps read 57.04%
       before the clock tree, against 55.46% for the 941 ps netlist (runs
       corr_part_trial_01 and corr_part_layout_1250_01).
   * - G2
     - Release 2.1 could not be signed off at its own commit once the lock
       holds the bench, model and limits of release 3.0, because the
       sign-off command's lock check compares every locked file.
     - serious
     - A release is rebuilt at its own commit with the lock of that release,
       or with none.
     - The instructions for rebuilding release 2.1 in *Wishram-TRK
       delay-Doppler tracker*, section *Release 2.1*.
   * - G3
     - The top finds the partition's run by the macro's name, so the
       1.25 GHz top would pass ``levels`` on the 941 ps partition run and
       take its partition power from it. The top's IR drop would then read
       about 1.28% where about 1.47% is expected.
     - serious
     - Each top configuration's ``corr_part`` macro names the report of the
       partition run of its own grade, and the partition runs come first.
       The 1.25 GHz grade's power and IR drop use the bench's activity at
       800 ps.
     - The ``levels`` item of ``dd_tracker_1250``, which reads the report of
       ``corr_part_1250``, and the top's IR drop of the 1.25 GHz grade
       against that of the 1.0625 GHz grade. They read 1.46% on VDD and VSS at 1.25 GHz and 1.27% at 1.0625 GHz.
   * - G4
     - The plan named the SRAM reads and the channel ports as the paths
       that would be tight at 800 ps, and left out those that fail. The
       SRAM reads are registered at the macro and keep about 460 ps of
       slack at 800 ps.
     - minor
     - The specification names the paths that fail at 800 ps as built. In
       the partition they are the twiddle multiplies of the FFT's stage
       pairs, ``code_mult`` fed from the spectrum buffer's read registers,
       the map's squarers and the quarter mixer, and at the top the
       interpolation dividers and the register read path.
     - The partition trial that placed the 941 ps netlist at 800 ps, with
       WNS -38.1 ps and TNS -2,674 ps at SS on ideal clocks and endpoints
       under a 15 ps target in ``u_fft256`` (212), ``u_code_mult`` (71),
       ``u_map_accum`` (37) and ``u_quarter_mixer`` (28). The top,
       synthesized against 800 ps, had no endpoint under the stage's
       targets (30 ps placed, 25 ps on the tree) before it ran.
   * - G5
     - Room for a later metal change is set in the base layers, and SLVT
       left for repair does not help it, because such a change cannot move
       a cell's Vt. The release 2.1 change cost 17 ps on the register read
       path.
     - minor
     - The register read path and the measurement formation keep at least
       20 ps of setup at SS in the 1.25 GHz grade.
     - ``make flat-timing-grades``, whose check holds the register groups
       ``register_read`` and ``measurement_formation`` to 20 ps in func at
       SS in the 1.25 GHz grade. They read +121.1 ps (``register_read``) and +96.0 ps (``measurement_formation``), run signoff_clean_08.
   * - G6
     - A faster launch flop shortens hold paths, and the top's worst hold at
       FF is +9.1 ps in release 2.1.
     - minor
     - Hold at FF is repaired after the Vt stage and after useful skew.
     - Hold at FF of both grades, flat and at each level, which reads
       +7.6 ps flat in both grades, +9.8 ps in the partition's sign-off and +7.8 ps in the top's, the same in both grades (run signoff_clean_08).
   * - H1
     - The map's read register ``read_cells`` feeds the peak tracker, the
       neighbour exchange and the map reader, and the map reader, peak
       chain and peak merge forward firmware's map reads. Gated to the
       inverse passes and the dwell end, the register closes about two
       cycles after the last map write while the arbiter reads four cycles
       after it, so every peak record takes stale neighbour cells; in map
       hold no block is broadcast, so every read of the hold readout case
       returns one word, and a read forwarded along the return chain never
       completes.
     - serious
     - The read register's gate opens in each cycle after a read of either
       bank, when the read data arrives, whoever asked for it. The map
       reader, the peak chain and the peak merge open on their own
       requests and transfers, and the capture registers of the return
       chain stay on the free clock.
     - The bench's hold readout, exchange and workload runs on the gated
       RTL, which compare every map read and every measurement with the
       model. A one-off comparison, not among the project's checks, found
       every partition output equal to that of release 3.0's RTL in all 12
       runs, cycle for cycle, and caught a read register gate opened one
       cycle early.
   * - H2
     - A macro clock pin loads 25 fF with a 227 ps transition limit. The
       small gate gives about 357 ps and 174 ps of delay at SS there, so
       every gated macro pin fails the electrical check and comes later than
       the flops (161 ps). Groups of 8 flops on the small gate pass 60 ps at
       TT only with no wire.
     - serious
     - The gate wrapper takes a drive choice, and the SRAM wrappers use the
       strong gate (``ICGx4``). The clock tree step puts a BUFx12f at every
       macro clock pin behind its gate and drives the gate from the point of
       the register tree that brings the pin nearest to the registers
       around it. Gates that synthesis adds are ``ICGx1``, and every gated
       net gets a tree.
     - The electrical and clock items of the four sign-offs and the clock
       report's insertion and skew. In the clock tree stage of the first
       gated layout, the macro pins came within 6 ps of the flops of their
       leaves, after 66 to 72 ps through gate and buffer.
   * - H3
     - The plan's macro savings of about 5 mW a partition missed that each
       map bank's clocks are needed only about 19% of the cycles and the
       paired delay line's each half the time, which gives about 15 mW.
       Against goals of 52 and 222 mW a layout that left both map read
       clocks ungated (about 45 and 189 mW) would still pass.
     - serious
     - The expected figures are restated as estimates (partition about
       39.5 mW, tracker about 167 mW) and the goals set from them: partition
       at most 44.0 mW and tracker at most 185 mW, with standard-cell goals
       of 17.0 and 4.0 mW.
     - The power goals of ``corr_part_1250`` and ``dd_tracker_1250``,
       which pass in run signoff_clean_10: partition 37.8 mW (standard
       cells 16.3 mW), tracker 160.5 mW (the top's own standard cells
       2.9 mW). With each map bank's clocks needed in 4 to 8% of the
       workload's cycles, the banks read 1.0 mW against 13.7 mW.
   * - H4
     - The top's power is averaged over the whole workload (124,486 ns) and
       the partition's over its steady window (31,126 ns), so the top's
       baseline and goal stand on another footing than the partition's.
     - minor
     - Both levels take the steady window, and the top's baseline is
       restated from a run of release 3.0 with that window before the
       change.
     - The window keys of both levels' power tables, and run
       power_baseline_01 (tracker 248.01 mW, the top's cells 6.86 mW, at
       1.25 GHz over the window).
   * - H5
     - Port capture registers cannot know a cycle ahead that a transfer
       comes: a sample, an AXI or measurement handshake in the first cycle
       after ready, or a neighbour's request.
     - minor
     - Port capture registers stay on the free clock and gating starts
       behind them. Where a gate must open in the cycle that a capture
       register loads, its enable flop reads the port.
     - The bench's reset runs, which transfer in the first cycle after
       ready, and its backpressure and exchange runs, with back-to-back
       transfers, on the gated RTL.
   * - J1
     - At power-on the divider's history of ``por_n`` can start at 000, so
       ``axi_aclk`` stops before the AXI domain's reset has reached it, and
       the master samples ``axi_bvalid`` (or ``axi_rvalid``,
       ``axi_arready``, ``axi_awready``) high at the first edge after the
       release. About one start state in eight fails.
     - serious
     - The divider runs while ``por_n`` is low, and ``por_n`` holds the
       gate's enable low in the release cycle, so the first edge after the
       release still comes on the second rising edge of ``clk``.
     - Power-on unit bench, 256 random start states (``make unit``, run
       por_reset_01).
   * - J2
     - The period of ``axi_aclk`` that ends on the first edge after the
       release lasts three ``clk`` cycles in about half of all releases, and
       nothing said so.
     - minor
     - The integration notes say so.
     - None needed beyond the power-on bench, which holds every pulse two
       cycles or more apart.
   * - J3
     - In a four-state simulation from unknown values ``axi_aclk`` is
       unknown for the whole of ``por_n``.
     - minor
     - The integration notes say so. No register has a known value there.
     - The four-state check, which judges after the reset.
   * - J4
     - The path from ``por_n`` to the gate's enable ends on a clock about
       120 ps earlier than the port registers', and no document or clock
       report shows it.
     - minor
     - The integration notes give the path and its slack.
     - Sign-off timing of both grades (run signoff_clean_12).
   * - J5
     - The reserve step's obstructions keep the H-tree's corridors clear
       only until the tree is built, and nothing then holds the router to
       them. On the 4.1 top the global route took the trunk along the
       branch buffers' row, round the grid's via stacks, and the
       root-to-tap lengths differed by 2.21% against 2%.
     - serious
     - Before detailed routing the route step replaces the root net's
       guides with the reserve step's corridors.
     - The clock report of the clean sign-off, 0.59% (runs htree_route_01
       and signoff_clean_12).

Reading of the spare-cell stage
-------------------------------

One reviewer who did not write the spare-cell stage read it before the
recorded run: the placement script, the scan stages' chains, the fill, the
spare check and its faults, and the equivalence job's treatment of the
spares, with small read-only scripts over the development layouts and logs.
Nothing was run beyond them.

.. list-table::
   :header-rows: 1

   * - Finding
     - Severity
     - Disposition
   * - The partition's reach miss was listed without a bound, so a layout
       with its clusters bunched in a corner would pass, and unplaced cells
       shared the reach kind.
     - serious
     - Fixed. The miss is listed up to 21.5 um (20.8 um measured) and fails
       past it or once the reach is met. Unplaced cells fail as bad input.
   * - Stitching by strips put the top's remote spare flops among the
       centre's, with chain links up to 243 um and about 100 repeaters on
       them, some in the strip north of the partitions.
     - minor
     - Fixed. The flops outside the centre go first in their chain, in one
       nearest-neighbour sweep. The flow's setup slack rose from +26.0 to
       +40.3 ps.
   * - The top's core-clock chains are full (500 flops), and the plan's
       room in chain 7 is the AXI chain's.
     - minor
     - Accepted. The clock domains keep separate chains, so the core-clock
       spare flops are held to about 80. The figures are in the
       specification.
   * - Odd rows of the channel grid fell in the middle of the channel, and
       clusters stood beside the macros, where no pin faces the channel.
     - minor
     - Fixed. Beside the facing pins the clusters alternate between the
       two sides, and above them one column runs up the middle on a 22 um
       pitch, 14 clusters in all.
   * - The spare check judged neither overlaps nor the AXI alternation.
     - minor
     - The alternation is judged now, with a fault of its own. Overlaps are
       left to the flow's placement checks at every stage and to the
       check's comparison with the step that placed the spares.
   * - The margin clusters are outside the plan and their reach is not
       judged.
     - minor
     - Kept. The margins hold about 1,500 of the top's cells. Their reach is
       reported on every run.
   * - A cluster whose grid spot another had taken was placed elsewhere
       without a word.
     - minor
     - Fixed. The step reports it. None moved in this release.
   * - Only their placement status protects the spare flops from sizing.
     - minor
     - Not changed. Scan and the clock tree connect them after the
       floorplan, and the spare check fails on any other master.
   * - The partition's scan step only warned of a chain over 500 flops.
     - note
     - Fixed. It stops the stage.
   * - Decap leakage is counted nowhere, since the decap cells have no
       Liberty view.
     - note
     - Recorded with the power figures.
   * - The equivalence job's netlist surgery accepts any cluster's tie net
       on a spare input.
     - note
     - Not changed. The spare check requires each cluster's own.
   * - Each TIELO drives 24 pins, and repair warns of it (RSZ-9918).
     - note
     - Expected. The library sets no fanout or capacitance limit, and no
       electrical check fails.
   * - Both ``axi_clk`` spare flops stood in the second grid row, about
       24 um from the AXI registers.
     - note
     - Fixed. The clocks alternate row by row from the south, so one
       ``axi_clk`` cluster stands in the lowest row.
   * - The reach runs to a cluster's box, up to 1.2 um less than to the
       cell that a change would use.
     - note
     - Stated with the figures.

Reading of the release 2.1 stage
--------------------------------

One reader who did not write the change's stage read it before the
recorded run: the map, the three steps of the stage and their helpers, the
make rules, the reference netlist for equivalence, the RTL patch and the
sign-off configuration, with the development run's outputs. The reader
checked the cones of the nine matched nets exhaustively with a copy of the
map's parsers, and timed the 2.0 and 2.1 tops in two read-only sessions.
The stage, ``make`` and the sign-off were not run by the reader, and the
faults, the spare and share checks and the bench patches were not read.

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - Finding
     - Severity
     - Fix
   * - The check that a changed net lies in M1 to M5 ran after the trim,
       so wire above M5 on a branch to remove would have gone unseen.
     - serious
     - Fixed. The trim stops on any element above M5 or V4 in a branch to
       remove.
   * - The trim could leave a net open: a segment whose ends were dead but
       whose body carried two joints was removed, and nothing stopped on a
       wiring fault or a routing violation.
     - serious
     - Fixed. Two joints along a segment keep it, the wire left must join
       every pin that stays, and the splice stops on a fault of
       ``check_wiring`` or on a violation of the router's check. A rerun
       from scratch gave the same DEF.
   * - The guard against wire on a pin that left the net tested centre
       lines, not drawn shapes.
     - minor
     - Fixed. It tests the drawn boxes of segments and the via
       enclosures. The first rerun stopped on a kept via whose M2 end met
       two segments of the trunk, which the dead-branch count had taken
       as two joints. Such an end counts once now.
   * - Nets were matched by random vectors alone. A net that differs in one
       upper address bit would pass about 97% of the time.
     - minor
     - Fixed. Each matched net is proved over every state of the registers
       in its cone, and ``make eco-map-fault`` shows the proof fail on a
       net taken for the wrong decode. The reader found all nine exact.
   * - The bound of ``nets_rerouted`` was typed by hand.
     - minor
     - ``make eco-goal-check`` holds it to the stage's list and runs in
       ``make signoff``.
   * - The scratch session drops the extra spacing of non-default rules,
       accepts overflow and skips antennas. A patch that the router left
       out is put back in the splice.
     - minor
     - Global routing now stops on overflow. The router's check on the
       spliced top, which stops the stage on any violation, sees the
       patches that were put back. The kit has no antenna rules, and the
       sign-off's antenna check is not applicable. Only the H-tree's three
       nets carry a non-default rule, and none of their wire on M1 to M5
       lies in the change's area (x 255 to 300 um, y 4 to 32 um).
   * - The stage's hold report showed -1.4 ps in shift at FF
       (``scan_in[7]`` to ``axi_rresp[0]``).
     - minor
     - The same path reads -1.4 ps on the 2.0 top in the same session
       (constraints read after the parasitics), and both sign-offs pass it
       (+9.1 ps). The change does not touch it.
   * - The development outputs were older than the scripts and the used
       list had no flop.
     - note
     - The recorded run rebuilt the stage from scratch. The map lists the
       flop as a used cell.
   * - The logic matches the patched RTL, the read term is 0 outside the
       register region, the flag's polarity is right, and the flop keeps
       its clock, scan input and enable.
     - note
     - Also proved by the sign-off's equivalence against the resynthesized
       patched RTL.
   * - Style: an ``expr``-``continue`` idiom, an unclosed file, a
       repeated box computation, the partition's width typed in, and
       "pins left" for pins that left.
     - minor
     - Fixed, the width read from the partition's abstract. The wire
       helpers stay a file of their own, since all three steps use them.

Reading of the release 3.0 Vt stage
-----------------------------------

One reader who did not write the Vt stage read it before its recorded run,
with the first development run's report and logs of the placed partition.
The reader rebuilt the placed partition's state before the stage in a
read-only session, found the stage's report repeated line for line, and
probed units, path points, clock nets, spares, unit names, the swap
command and the budget on it and on the partition's built tree, with the
top's two modes copied onto the partition. The top's scripts were read and
not run, and the stage on the tree was not run again by the reader.

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - Finding
     - Severity
     - Fix
   * - A path's need mixed picoseconds (the target) with seconds (the
       path's slack and arrivals), so no path was ever covered and every
       candidate of every path under the target was swapped: 1,948 cells
       to SLVT where 450 met the same target.
     - serious
     - Fixed. Every slack and arrival is taken in picoseconds.
   * - With several scenes, a path was read for each mode, so an endpoint
       counted twice and shift paths drew on the SLVT budget; restricted to
       one scene, the report's WNS and TNS still covered every scene.
     - serious
     - Fixed. The stage reads one named scene (func at SS), keeps the worst
       path of each endpoint, and reports WNS and TNS of that scene.
   * - The SLVT budget was spent in the order of the paths, not by the
       expected recovery: with 50 cells allowed, 5 of the 50 best were
       taken.
     - minor
     - Fixed. One greedy pass takes the best candidate over all paths that
       still need slack, until the needs are met or the budget is spent.
   * - The units counted endpoints under the target as failing, filed the
       level's own registers and spare flops as units, and counted an
       endpoint of two path groups twice.
     - minor
     - Fixed. Endpoints under the target and under 0 ps are reported
       apart, each endpoint once, with spares, the level's own registers
       and ports as their own entries.
   * - A failed swap counted as done.
     - minor
     - Fixed. Each swap is checked, and a failed one stops the stage.
   * - Launch flops are never swapped, since their clock-to-output is not
       a stage of the path as read, and nothing said so.
     - minor
     - The script says so. 346 of 348 launch flops of the first run were
       LVT already.
   * - The report left out the scene, the budget, the SLVT share before
       the stage, failed swaps and passes that stopped at their round
       limit.
     - minor
     - Fixed. Each is in the report.
   * - The warning for cells under dont_use was switched off and never on
       again.
     - note
     - Fixed. The stage switches it on again at its end.

The recorded run of the corrected stage is run vt_stage_01.
