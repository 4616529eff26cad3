# Wishram-TRK delay-Doppler tracker

The tracker is the FFT-based correlator of one inter-satellite link of a LEO
ranging receiver SoC. It correlates each block of 128 samples against a
128-chip code segment over 128 lags and 32 Doppler bins, interpolates the
peak of each dwell and steers the link's carrier and code NCOs. It is built
in ASAP7 as a top `dd_tracker` and four copies of one hardened partition
`corr_part`, joined by a scripted clock H-tree, with 22 SRAM macros. One
layout serves two speed grades of the SoC: 1.0625 GHz, the requirements'
clock, and 1.25 GHz. Release 4.0 gates the clock of every unit and SRAM
macro while it is idle, and release 4.1 puts the AXI domain into its reset
at power-on from any start state.

![Routed top of release 4.1, partitions west to east](runs/dd_tracker_route.png)

The routed top of release 4.1 (run signoff_clean_12, commit 9c0cd6f): the
four partitions in one row, the left pair mirrored, and the centre region
with the code store against the partitions' north edge, the sample ring on
the die's middle line and the top's logic, all under the M8 and M9 power
grid that feeds them from the SoC's bumps. Spare cell clusters and decap
fill stand in the rows of both levels. The partition alone is in
`runs/corr_part_route.png`.

## Targets and results

Timing is at SS with 5% OCV and 30 ps of setup uncertainty, and hold also at
FF, with parasitics extracted from the routed layouts. Power is taken over
the workload's steady window at both levels. Figures that rest on the SRAM
macros' typical-only views (memory paths, power, IR drop) are estimates.
Release 4.1 figures come from run signoff_clean_12, a clean `make signoff`
at commit 9c0cd6f, whose design files are those of the release commit
5a0d4d7. Release 4.0 figures come from run signoff_clean_11 at its release
commit bedd639. Cells are counted without taps, spare cells and fill.

| Target | Limit | Release 4.1, 1.25 GHz grade | Release 4.1, 1.0625 GHz grade | Release 4.0, 1.25 GHz grade |
|---|---|---|---|---|
| Clocks `clk`, `axi_clk` | | 800 ps, 1,600 ps | 941 ps, 1,882 ps | 800 ps, 1,600 ps |
| Partition sign-off | SIGNOFF PASS | PASS, setup +14.5 ps, hold +9.9 ps | PASS, setup +122.4 ps, hold +9.9 ps | PASS, setup +14.5 ps, hold +9.9 ps |
| Top sign-off | SIGNOFF PASS | PASS, setup +17.9 ps, hold +7.9 ps | PASS, setup +81.9 ps, hold +7.9 ps | PASS, setup +14.8 ps, hold +11.2 ps |
| Partition power (estimate) | at most 44.0 mW in the 1.25 GHz grade | 37.83 mW | 33.42 mW | 37.83 mW |
| Partition standard-cell power (estimate) | at most 17.0 mW in the 1.25 GHz grade | 16.28 mW | 13.89 mW | 16.28 mW |
| Tracker power (estimate) | at most 185 mW in the 1.25 GHz grade | 160.5 mW | 142.0 mW | 160.5 mW |
| Top's own standard-cell power (estimate) | at most 4.0 mW in the 1.25 GHz grade | 2.82 mW | 2.41 mW | 2.88 mW |
| Flat timing of both levels, both modes, SS and FF | no negative slack | setup +6.5 ps, hold +8.9 ps | setup +104.5 ps, hold +8.9 ps | setup +6.5 ps, hold +10.1 ps |
| Hold on cross-partition paths | no negative slack | +26.0 ps at the worst, FF | +26.0 ps | +18.7 ps |
| Register read path and measurement formation, setup at SS | 20 ps in the 1.25 GHz grade | +101.2 ps and +40.5 ps | +242.2 ps and +104.5 ps | +100.3 ps and +50.2 ps |
| Throughput | 2,700 cycles a block | 2,688 | 2,688 | 2,688 |
| Partition utilization | 54 +- 3% at the floorplan and routed | 54.1% at the floorplan, 55.1% placed, 56.7% routed | as 1.25 GHz (one layout) | 54.1% at the floorplan, 55.1% placed, 56.7% routed |
| SLVT share, partition, top and die | 25% of cells | 11.9%, 0.0% and 10.1% | as 1.25 GHz | 11.9%, 0.0% and 10.1% |
| Hold buffers | 10% of cell area | 2.1% and 8.9% | as 1.25 GHz | 2.1% and 8.2% |
| Partition cells | estimate 26,000, ceiling 52,000 | 25,179 synthesized, 27,178 routed | as 1.25 GHz | 25,179 synthesized, 27,178 routed |
| Top's own cells | estimate 14,000, ceiling 28,000 | 13,776 synthesized, 19,567 routed | as 1.25 GHz | 13,446 synthesized, 19,170 routed |
| Clock gates | | partition 12 unit, 7 macro, 71 from synthesis; top 8 unit with the AXI divider's, 2 macro, 38 from synthesis | as 1.25 GHz | as release 4.1 |
| H-tree root-to-tap wire | within 2% | 0.59% | as 1.25 GHz | 0.77% |
| Tap-to-tap spread, SS and FF | 15 ps | 1.1 and 0.8 ps | as 1.25 GHz | 0.3 and 0.1 ps |
| Insertion to partition flops, SS | 595 ps | 326.4 ps | as 1.25 GHz | 324.4 ps |
| Insertion to AXI flops, SS | 420 ps | 341.5 ps | as 1.25 GHz | 354.2 ps |
| Skew over both clocks, SS and FF | 100 ps | 73.0 and 37.2 ps | as 1.25 GHz | 78.5 and 35.1 ps |
| Static IR drop of the partition, worst rail | 1.0% | 0.36% | 0.31% | 0.36% |
| Static IR drop of the top, fed at the bumps, worst rail | 2.0% | 0.99% | 0.87% | 0.96% |
| Broadcast to the outer partitions | 5 cycles | 3 | 3 | 3 |
| Last map write to NCO words | 40 cycles | 29 | 29 | 29 |
| Scan chain length | 500 flops | 500 at the longest of 68 chains | as 1.25 GHz | 500 at the longest of 68 chains |
| Spare reach, partition | 15 um | 20.8 um (listed miss) | as 1.25 GHz | 20.8 um (listed miss) |

## Release 4.1

Release 4.1 puts the AXI domain into its reset at power-on from any start
state, with the function after reset, ports, registers, `ID`
(`0x0DD70002`), clocks, port budgets, outline and pins of release 4.0
(*Integration of the delay-Doppler tracker*, section *Release 4.1*).

* Fault: in release 4.0 the AXI divider ran on into `por_n` only while
  its history of `por_n` was not 000. At power-on that history starts at
  any value, and where it started at 000 the clock stopped before the AXI
  domain's reset had reached it, so the AXI outputs kept their power-up
  values through the reset and at the first `axi_aclk` edge after it: 31
  of 256 start states showed `axi_bvalid`, `axi_rvalid`, `axi_arready` or
  `axi_awready` high there (run por_reset_01).
* RTL: `rtl/clk_div2.sv` runs the divider while `por_n` is low, and in
  the release cycle `por_n` itself holds the gate's enable low, so
  `axi_aclk` still first rises on the second `clk` edge after the release.
  The interface manual and the integration notes say that `axi_aclk` runs
  while `por_n` is low, and that the `axi_aclk` period ending on the first
  edge after the release lasts two or three `clk` cycles.
* Test: `make unit` runs the power-on bench (`tests/unit/por_reset_tb.sv`),
  256 start states of the whole top in two-state simulation with random
  initial values, `por_n` low from the first edge for its 32-cycle
  minimum, then a second `por_n` in mid-transfer. It fails every seed on
  the divider of release 4.0 and passes 256 of 256 on release 4.1's.
* Layout: the partition's layout and views are release 4.0's, byte for
  byte. The top is laid out again, so no ECO was made and no ECO script or
  patch belongs to this release. The route stage now routes the H-tree's
  root net in the corridors that the reserve stage plans: on the first
  clean sign-off of the new top the global route had taken the trunk round
  the grid's via stacks, and the root-to-tap lengths differed by 2.21%
  against 2% (run htree_route_01); they now match within 0.59%. The new
  path from `por_n` to the AXI divider's clock gate has +51.4 ps of setup
  at SS in the 1.25 GHz grade and +88.7 ps of hold at FF (run
  signoff_clean_12).
* Documents: the interface manual and the specification say what the
  design does at the ports in 19 places where they were false or did not
  settle the case, with no design change (commit 9c0cd6f, run
  doc_figures_01), and the manual gives the code store's window for AXI
  accesses and the latency of `nco_valid` for every case (runs
  doc_figures_02 and doc_figures_03) and the longest wait of a map read
  outside a hold: 2,330 cycles, 2,332 with another write in its AXI cycle
  and 2,338 with a code store write waiting (run map_read_02 at commit
  a4dceeb).
* Tests: `make unit` also runs a bench of map reads outside a hold at the
  top's ports (`tests/unit/map_read_tb.sv`, run map_read_01 at commit
  e2dba9e). While blocks stream, 80 reads are accepted before the header,
  in the header and samples, in the gap, in the code passes and after
  them, in both phases of `axi_aclk`; each must be answered OKAY within 24
  cycles of the first broadcast cycle that carries no header, samples or
  code, and with the value that its cell reads under a hold. The fault
  that takes map reads on every broadcast cycle but the gap's is a
  `[[fault]]` row of the top's configuration: the bench catches it and the
  locked bench, which reads the map only under a hold, does not.

Release 4.1 is commit 5a0d4d7. One clean `make signoff` at 9c0cd6f (run
signoff_clean_12, 71 minutes) gave SIGNOFF PASS on `corr_part_1250`,
`corr_part`, `dd_tracker_1250` and `dd_tracker`, with every project check
passing in both grades; 5a0d4d7 adds to 9c0cd6f only the figures that the
run recorded and the picture of the routed top. In the same clone, at
5a0d4d7 with the tree clean, `make handoff` built the 4.1 set (126 files)
and the release bars ran (`signoff run --release`, run release_09): they
pass on `corr_part_1250` and `corr_part` and fail on `dd_tracker_1250` and
`dd_tracker` on the mutant bar alone, 23 of 30 against 26, as at release
4.0 and as the first item below says, so the tops are not signed off at a
release. CI passed 22 of 22 steps in a clean clone of 9c0cd6f with an empty
home folder, in 16.5 minutes beside that run, and again at 52b2545, which
adds only records, in 14 minutes alone on the machine.

To rebuild release 4.0, check out bedd639 in a clean clone and run `make
signoff` there; the lock holds the limits of release 4.0, which release 4.1
keeps.

These stay open and listed:

* The top's mutant bar at a release. The sign-off counts an extra bench
  for coverage and mutants but not at a release, and the locked bench
  cannot see a gate held open, so the release bars of `dd_tracker` and
  `dd_tracker_1250` read 23 of 30 mutants caught, against 26, and fail (run
  release_09; control logic 18 of 20, against 14), as in release
  4.0 (run release_08). With the gate closure check as an extra bench the
  top's mutants read 26 of 30 and 19 of 20 in control logic in both grades
  (run signoff_clean_12). The check would have to join the locked bench.
  No row stands in the sign-off's pending list, since the normal run
  passes and the sign-off fails a row under which nothing fails.
* The top's hold buffers take 8.9% of its cell area (limit 10%), against
  8.2% in release 4.0 and 2.0% in release 3.0. On the 4.0 top, 1,655 of
  the 2,732 came in the repair after global routing, in front of 1,068
  endpoint pins; the largest groups are the inner partitions' return and
  neighbour outputs into the peak merge and the neighbour relay, the
  register file's read data, the SRAM inputs and scan paths between units
  (run hold_buffers_01, `scripts/hold_buffers.py`). The trace was not run
  again on the 4.1 top, and how much of the growth the gates make is not
  known. A trial that freed the kit's hold cells (`HB1xp67` to `HB4xp67`)
  for the hold repair alone took the 4.0 top's share to about 5.9% with no
  routing violation on the router's figures (run hold_trial_01); it was
  not signed off and is in no release.
* The top synthesizes to 330 cells more than in release 4.0 (13,776
  against 13,446) for a divider change of a few cells, since synthesis
  maps the top's logic differently (run signoff_clean_12); the cause was
  not traced.
* The routed partition holds 36 um2 more standard cells than release
  3.0's (clock buffers, gates and enable flops, less the logic that the
  gates replaced), so its routed utilization reads 56.7% against
  its 57% ceiling, while the synthesized cell area is within 0.1% of
  release 3.0's (run gating_area_01). The plan's aim that the gated
  netlist not grow the cell area holds for the netlist, not for the layout.
* The gates lengthen the clock tree, so the port registers' insertion that
  the SoC balances to grew by 54 to 69 ps at SS in release 4.0, of which
  release 4.1 gives up to 16 ps back
  (*Integration of the delay-Doppler tracker*, sections *Release 4.0* and
  *Release 4.1*).
* The gating check runs the workload alone. Three enable terms of the top
  (`measurement_valid` of the measurement gate, `completion_hold` of the
  intake gate, a header beat of the block gate) keep internal registers as
  release 3.0 has them and change no port, so no test sees them removed.
* The map banks' clocks are needed in 4 to 8% of the cycles of the
  workload, against the plan's 19%; the goals rest on this workload.
* The partition's 24 spare clusters reach 20.8 um at worst, against 15 um
  (20.6 um in release 2.0). The spare check lists the miss up to 21.5 um.
* The top's own share of the drop, planned at 0.5% inside the top's 2.0%,
  read 0.87% on VDD and 0.73% on VSS in release 3.0 (run
  dd_tracker_ir_04); the whole top reads 0.99% in release 4.1.
* The fault that decodes the read of `STATUS` bit 4 on the low address bits
  alone survives the top-level bench, since the AXI slave drives read data
  to 0 on every SLVERR. Only the unit bench of the flag catches it.
* The map read bench checks a read under a hold against 24 cycles to the
  rise of `axi_rvalid`, two more than the interface manual's bound counted
  to that edge, and runs blocks 2,688 cycles apart only; the longest waits
  at blocks 2,625 cycles apart were measured by a probe kept outside the
  project (run map_read_02).
* Decap cells have no power view, so their leakage is not counted, and the
  IR analysis is static, so their benefit is not claimed.
* The bench's surviving mutants of release 3.0 (runs mutants_01 and
  mutants_02); the top-level bench cannot reach 65,535 losses, so
  saturation is tested by the unit bench of `meas_out` and the model's
  tests.
* The power-on bench draws 256 random start states in two-state
  simulation, so a failing state rarer than about one in a hundred could
  pass it. The runs of the divider, gate and reset controller from all
  their start states that the reading of the fix made are not part of the
  project (run por_reset_01).
* OpenSTA reads up to about 40 ps more slack than the router on output
  budgets that count from a register pin (runs handoff_sdc_01 and
  handoff_sdc_02).
* Flat timing reads the router's extraction of each level, which gives the
  nets about 10% more capacitance than the sign-off's own extraction (run
  flat_extraction_01, `make flat-timing-signoff-rc`).
* The Vt stage estimates each swap's gain from fixed medians of the kit's
  tables (run vt_stage_01).
* Flat timing counts the top's output budgets from the mean arrival over
  every register of `clk`, ahead of the mean over the top's own registers
  that the top's sign-off and the integration notes use.
* The figures that rest on the SRAMs' typical-only views are estimates, and
  the sign-off DRC judges a sample of windows.

No item stands open in the sign-off's pending list, and no locked limit
was found to misstate the requirements.

## Release 4.0

Release 4.0 takes power out of both grades by clock gating, with exactly
the function, ports, registers and `ID` (`0x0DD70002`) of release 3.0 and
the same outline, pins, clocks and port budgets. Both levels are laid out
again on new base layers, and the same layout of each level is signed off
in both grades (*Delay-Doppler tracker specification*, section *Clock
gating*).

* Unit gates: the RTL gates each unit whose work the block schedule
  bounds behind the wrapper `clock_gate`, with an enable from a register
  that opens a cycle ahead of the unit's first valid input and closes a
  cycle after its last valid output, open while the unit's reset is
  asserted and passing the clock under `scan_en`. Port capture registers
  stay on the free clock. Four gates that did not pay for their cell, flop
  and tree were taken out again (run gating_area_01).
* Macro gates: each SRAM wrapper gates every macro clock by its own access
  enable on the strong gate `ICGx4`, the clock tree step puts a BUFx12f at
  every macro clock pin and hangs each gate on the register tree where the
  pin comes nearest to the registers around it, and each map bank's read
  clock runs only for reads of that bank.
* Synthesis adds `ICGx1` gates on enable registers of eight bits or more
  (71 in the partition and 38 at the top), proved equal to the RTL with the hints that it writes. At
  the top it gives none to registers behind a unit gate, which left the
  top's skew at 100.7 ps before (run gating_area_01).
* Layout: the scan stages join every gate's test enable to `scan_en`, and
  the partition's chains visit each gate's registers in one run; the top
  builds the trees behind its gates before the taps' trees. The partition's
  Vt stage aims higher, since the top reads the partition's minimum period
  from its views.
* Checks: `make gating-check` runs the sustained workload and fails a gate
  that passes the clock outside the cycles that its unit's work allows
  (tests/gating/bounds.txt), and `make gating-check-fault` shows it failing
  on a gate held open; both run in CI and `make signoff`. The top's
  sign-off runs an extra bench that fails a gate that never closes or
  that clocks on the wrong edge (run mutants_02).

Power went from 57.8 to 37.83 mW a partition and from 248.0 to
160.5 mW for the tracker in the 1.25 GHz grade, against goals of
44.0 and 185 mW, with the partition's standard cells at 16.28 mW
(goal 17.0) and the top's own at 2.88 mW (goal 4.0). These rest on
the SRAMs' typical-only views, which charge every edge of a macro clock
pin, and are estimates. The trial's expected figures and its results are in
run gating_trial_01, and the figures by group and unit in run
signoff_clean_10.

Release 4.0 is commit bedd639. One clean `make signoff` there (run
signoff_clean_11, 81 minutes) gave SIGNOFF PASS on `corr_part_1250`,
`corr_part`, `dd_tracker_1250` and `dd_tracker`, with every project check
passing in both grades, the gating check and its run on a gate held open
among them; the layouts are byte for byte those of run signoff_clean_10 at
4f2d2bd. In the same clean tree `make handoff` built the 4.0 set (126
files), with the stand-alone constraints written by a writer that now
reads the AXI gate's lookup by instance and keeps `scan_en` at 1 in shift
(run handoff_sdc_03). The release bars (`signoff run --release`, run
release_08) pass on `corr_part_1250` and `corr_part` and fail on
`dd_tracker_1250` and `dd_tracker` on the mutant bar alone, 23 of 30
against 26, as the first item listed under release 4.1 says, so the tops are not signed off at
a release. CI passed 22 of 22 steps in a clean clone of bedd639 with an
empty home folder, in 17 minutes beside that run, and again at b633cf5,
which adds only records and a report script, in 14 minutes.

To rebuild release 3.0, check out 4d5ceec in a clean clone and run `make
signoff` there. The lock now holds the limits of release 4.0, whose 1.25 GHz
grade adds power goals that the 3.0 layouts do not meet, so the rebuild runs
either beside the lock of release 3.0 or with no lock beside the clone, in
which case the lock check is the one item that does not pass.

What stayed open at release 4.0 carries over to release 4.1, as listed there.

## Release 3.0

Release 3.0 is the 1.25 GHz grade on new base layers: the function, ports,
registers and `ID` (`0x0DD70002`) of release 2.1, with `clk` at 800 ps and
`axi_clk` at 1,600 ps and the grade's port budgets, so that the tracker
keeps up with 59 Msample/s. The same layout of each level is signed off in
both grades, so the same masks serve the 1.0625 GHz part
(*Delay-Doppler tracker specification*, section *Speed grades*).

* Constraints: the func constraints of both levels take the grade from
  `GRADE` (1250 or 1062). `corr_part_1250` and `dd_tracker_1250` include the
  grade's locked limits, `corr_part` and `dd_tracker` the requirements', and
  each top names the partition run of its own grade. What both grades share
  stands in `signoff/corr_part_layout.toml` and
  `signoff/dd_tracker_layout.toml`.
* Speed: the partition keeps its 941 ps netlist, since 800 ps synthesis
  adds 3.5% of cell area that its utilization limit cannot take (run
  corr_part_trial_01). The Vt stage (`flow/common/vt_stage.tcl`) swaps the
  cells of failing paths RVT to LVT and then LVT to SLVT, after placement
  and on the built tree, and setup repair then changes failing paths alone
  (runs corr_part_layout_1250_01 and vt_stage_01). The top is synthesized
  against 800 ps. No useful skew and no RTL change were needed.
* Pins: the top places its pins from a table of the released 2.0 and 2.1
  top, so its abstract equals release 2.1's in size and every pin (run
  dd_tracker_pins_01). The partition's pins come from its own script, as
  before, and are unchanged.
* Sign-off: `make signoff` builds each level once and runs the four
  sign-offs, partitions first, then flat timing of both grades and the
  project's checks. The hand-off (`make handoff`) holds the one layout's
  views and the stand-alone constraints, port budgets and reports of both
  grades.

Its release commit is 4d5ceec. A first candidate, 3ad5846, did not land:
CI failed there at the scan shift check, whose simulation build verilated
the partition twice at once (run ci_scan_01). Commit 4d5ceec changes only
that build. One clean `make signoff` at 4d5ceec (run signoff_clean_09) gave
SIGNOFF PASS on `corr_part_1250`, `corr_part`, `dd_tracker_1250` and
`dd_tracker`, with every project check passing in both grades, in 78
minutes, on layouts equal byte for byte to those of run signoff_clean_08,
so the figures it recorded left `runs/signoff.csv` as it was. The release
bars (`signoff run --release`) passed on all four on that build, `make
handoff` built the 3.0 set from the clean tree at 4d5ceec, and CI passed
20 of 20 steps in a clean clone of 4d5ceec with an empty home folder, in
32.5 minutes beside the sign-off run (run release_06). Later commits add
run records and documents, commit e13da93 runs CI's sign-off steps in
the background (run ci_time_01), and commit dec7100 adds a flat timing
target on the sign-off's extraction (run flat_extraction_01); none changes
the design or a step that builds or signs it off.

What stayed open at release 3.0 carries over to release 4.0, as listed there.

## Release 2.1

Release 2.1 is the first change made in metal alone. `STATUS[4]` is the flag
`PEAK_SAT` (write 1 to clear), set when a measurement is formed whose peak
cell is saturated, and `ID` reads `0x0DD70002`, so that firmware can tell
whether the flag exists (*Interface of the delay-Doppler tracker*). The
change was made from 12 spare cells of the top's centre on the routed top of
release 2.0, whose base layers, partition, ports, pins, outline, abstract
and upper masks it kept, and took the masks M1 to M5 and V1 to V4. Its
release commit is 040f91a, signed off by one clean `make signoff` there
(run signoff_clean_07) with the release bars passed (run release_04).

The change is now folded into the sources: `rtl/` and `tests/` hold what
its patches gave, and the model, bench and cases of release 2.1 are the
locked ones. Its 17 faults are `[[fault]]` rows of the top's sign-off
configurations on the folded sources. The patches, the change's stage on
the routed 2.0 top, its sign-off configuration and the release digests
left the head of main.

To rebuild release 2.1, check out 040f91a in a clean clone and run `make
signoff` there. It rebuilds both levels of release 2.0, checks them
against the release digests, applies the change and signs off
`corr_part`, `dd_tracker` and `dd_tracker_eco2`. The sign-off command's
lock check compares every locked file, and the lock now holds the limits
of later releases beside the 2.1 sources, so the rebuild runs either beside the
lock of release 2.1 or with no lock beside the clone, in which case the
lock check is the one item that does not pass.

## Release 2.0

Release 2.0 is a new base-layer revision with exactly the function of
release 1.1, ready for metal-only changes. Its release commit is 73bd109,
which adds to 27c2e91 of run signoff_clean_05 only the figures that run
recorded. One clean `make signoff` at 73bd109 (run signoff_clean_06) gave
SIGNOFF PASS on `corr_part` and `dd_tracker`, every project check passing
and the same layouts and figures. The release bars (`signoff run
--release`) passed on both levels, and `make handoff` built the 2.0 set
from a clean tree at 73bd109, 67 files with the stand-alone constraints and
the spare-cell lists (run release_03). Later commits add only run records
and documents. What changed:

* The 1.1 change is in the RTL, model, bench and cases, which the lock
  holds. Its nine faults are `[[fault]]` rows of the top's sign-off
  configuration, and the unit benches of `meas_out` and the `STATUS` flag
  run by `make unit` in CI and `make signoff`. The case generator of the
  ECO went, since the locked case script reproduces every case.
* Spare cell clusters of 13 cells at both levels, fixed in the floorplan
  step on a staggered grid of free row spots, with their flops on the scan
  chains and their clocks: 24 in the partition and 79 at the top (centre,
  channels and margins, two of them on the AXI clock). `make spare-check`
  judges them on the routed levels and `make spare-check-place` on the
  placed partition in CI (specification, *Spare cells and fill*).
* Decap cells in every gap that takes one and fillers in the rest, before
  detailed routing. The share check counts them as fill, apart from the
  functional cells.
* The sample ring SRAM sits on the die's middle line with M5 straps every
  1.08 um. The top's own VSS share fell from 0.90% to 0.61% (run
  dd_tracker_ir_03).
* The stand-alone shift constraints disable the timing of `test_mode` in
  place of holding it, so that a plain OpenSTA session times every port
  (run handoff_sdc_02).

The ECO patches, the ECO stage and its configuration left the head of
main. Releases 1.0 and 1.1 are rebuilt at commit 719cac9 by its own `make
signoff` (run signoff_clean_04): check out 719cac9 in a clean clone and run
`make signoff`, which builds release 1.0, applies the ECO and signs off
`corr_part`, `dd_tracker` and `dd_tracker_eco1`.

Its open items carry over to release 2.1, as listed there.

## Release 1.1

Release 1.1 is commit 719cac9. It changed two register fields of the top:
`MEAS_COUNT[31:16]` stops at 65,535, and `STATUS[3]` is the flag `MEAS_LOST`
(write 1 to clear). It was a functional ECO of 18 cells on release 1.0's
routed top, signed off by one clean `make signoff` (run signoff_clean_04)
with the release bars passed (run release_02).

## Release 1.0

Release 1.0 is the design at commit a06b7e2, signed off by a clean `make
signoff` (run signoff_clean_02, reproduced at b33921b by run
signoff_clean_03), with the release bars passed (run release_01).

## RTL freeze

The RTL was frozen at commit b8e83e5, the last one that changed `rtl/` or
`macros/` before release 1.0. At freeze the partition outline is 111.618 x
97.2 um (core 109.458 x 95.04 um), which gives 54.0% utilization of cells,
taps and memories at the floorplan, and the die is 544.05 x 108.81 um
(59,198 um2), 5:1. Release 2.0's RTL is release 1.1's, which the lock holds
since commit 20f153c, and its outlines are unchanged.

## Use

The test command is `make ci`, which `.ci/run` calls. It first checks that
the team's tools are installed (`make tools-check`), then runs the sign-off
command's lock, design, bench and mutant checks on both levels in both
grades, with coverage, the unit benches, the partition's flow through
placement with its checks, the spare check of the placed partition, the
proof that the placed partition equals its RTL, the early constraint checks
of both levels in both grades, the port budget reader and its faults, the
floorplan checks of both levels, the four-state, latency and scan shift
checks, and the gating check with its run on a gate held open. The top's
run also plants the faults of releases 1.1 and 2.1 and one in the map
reads' broadcast slot, and expects the bench or the unit benches to catch
each.
The four sign-off runs read only the sources, so they run in the
background beside the flow's steps, and their verdicts are counted at the
end. CI took 12.6 minutes alone in a clean clone of commit e13da93, against
23.6 minutes with every step in turn at b0a8a6e (run ci_time_01).

| Target | What it does |
|---|---|
| `make place`, `make gds` | partition through placement, or to GDS |
| `make top-place`, `make top-gds` | top through placement, or to GDS with the partitions merged |
| `make top-clock-report` | H-tree lengths, tap spread, insertion and skew at SS and FF |
| `make flat-timing-grades`, `make flat-timing` | flat timing of both levels in both grades, or in the grade of `GRADE` (1250 or 1062) |
| `make flat-timing-signoff-rc` | flat timing of both grades on the parasitics that the sign-off runs extracted, and the net capacitance of both extractions compared, after `make signoff` |
| `make share-check` | utilization and cell shares, SLVT and hold buffers among them |
| `make scan-check`, `make x-check`, `make latency-check` | scan shift, four-state outputs after reset, latencies |
| `make sources-check`, `make bump-currents` | IR sources of both levels against the routed layouts, and the current of each bump in the top's IR run |
| `make spare-check-place`, `make spare-check` | spare cells of the placed partition, or of both routed levels, against the step that placed them |
| `make top-check-floorplan`, `make top-check-pins-fault` | outline, partition row, released pins and chains of the placed top, and the pin check on a copy with one pin moved, which must fail |
| `make spare-check-faults`, `make share-check-faults` | the spare check on thirteen bad copies of the placed top, and the share check with the fill counted as cells, each of which must fail |
| `make unit` | unit benches of `meas_out`, the `STATUS` flag, power-on reset from random start states and map reads outside a hold at the top's ports, on `rtl/` |
| `make gating-check`, `make gating-check-fault` | each clock gate's passed edges in the sustained workload against its unit's work, and the check on a copy with one gate held open, which must fail |
| `make equiv` | the placed partition's netlist against its RTL, the spare cells taken out once their outputs are seen open |
| `make handoff-sdc`, `make handoff-sdc-check`, `make handoff-sdc-paths` | stand-alone constraints of both levels in both grades from the routed layouts, their port slacks against the committed constraints in the router, and the ports that a plain OpenSTA session times |
| `make handoff-sdc-fault`, `make handoff-budgets-fault` | the port slack comparison, the stand-alone writer and the port budget reader on bad inputs, each of which must fail |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command with `--record` on `corr_part_1250`, `corr_part`, `dd_tracker_1250` and `dd_tracker`, and the checks above |
| `make handoff` | the 4.1 set in `build/handoff/` with a manifest: GDS, LEF, netlist and SPEF of both levels, the partition's Liberty, the stand-alone SDCs and port budgets of both grades, the spare-cell lists, the H-tree script and the reports of all four sign-offs with their instance power tables, of flat timing in both grades and of the clock tree, refusing a missing or stale file |
| `make shell SCRIPT=file.tcl` | a router session with the partition's settings (`LEVEL_ENV=top` for the top's), for reading paths |

The project needs the `signoff` command, the team's synthesis, layout,
simulation and equivalence tools (see `tools/README.rst`), Verilator,
OpenROAD, KLayout, the ASAP7 platform under `$FLOW_HOME`, GNU make, GNU
patch and Python 3 with NumPy.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface manual, integration notes, design review |
| `rtl/`, `macros/` | RTL, and simulation models of the SRAM macros and the clock gate |
| `tests/gating/`, `tests/models/` | the gating check's bounds and monitors, the gate closure check, and the strong clock gate's simulation model |
| `model/`, `tb/`, `tests/` | reference model, testbench, generated cases, unit tests and project checks |
| `constraints/`, `flow/`, `tools/` | constraints by level and mode, layout stages, tool scripts |
| `signoff/`, `design.json`, `designs/` | sign-off configurations of both levels in both grades |
| `scripts/`, `mk/` | project checks and their make targets |
| `runs/` | record of the runs that decided something |
