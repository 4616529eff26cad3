# Wishram-TRK delay-Doppler tracker

The tracker is the FFT-based correlator of one inter-satellite link of a LEO
ranging receiver SoC. It correlates each block of 128 samples against a
128-chip code segment over 128 lags and 32 Doppler bins, interpolates the
peak of each dwell and steers the link's carrier and code NCOs. It is built
in ASAP7 as a top `dd_tracker` and four copies of one hardened partition
`corr_part`, joined by a scripted clock H-tree, with 22 SRAM macros. One
layout serves two speed grades of the SoC: 1.0625 GHz, the requirements'
clock, and 1.25 GHz.

![Routed top of release 3.0, partitions west to east](runs/dd_tracker_route.png)

The routed top of release 3.0 (run signoff_clean_08, commit d9f8741, the same
layout byte for byte as run signoff_clean_09 at the release commit 4d5ceec): the four
partitions in one row, the left pair mirrored, and the centre region with
the code store against the partitions' north edge, the sample ring on the
die's middle line and the top's logic, all under the M8 and M9 power grid
that feeds them from the SoC's bumps. Spare cell clusters and decap fill
stand in the rows of both levels. The partition alone is in
`runs/corr_part_route.png`.

## Targets and results

Timing is at SS with 5% OCV and 30 ps of setup uncertainty, and hold also at
FF, with parasitics extracted from the routed layouts. Figures that rest on
the SRAM macros' typical-only views (memory paths, power, IR drop) are
estimates. Release 3.0 figures come from run signoff_clean_09, a clean `make
signoff` at the release commit 4d5ceec, which built each level once and
signed it off in both grades; run signoff_clean_08 at commit d9f8741 gave
the same layouts and figures. Release 2.1 figures come from run signoff_clean_07 at
commit 040f91a. Cells are counted without taps, spare cells and fill.

| Target | Limit | Release 3.0, 1.25 GHz grade | Release 3.0, 1.0625 GHz grade | Release 2.1 |
|---|---|---|---|---|
| Clocks `clk`, `axi_clk` | | 800 ps, 1,600 ps | 941 ps, 1,882 ps | 941 ps, 1,882 ps |
| Partition sign-off | SIGNOFF PASS | PASS, setup +11.5 ps, hold +9.8 ps | PASS, setup +152.5 ps, hold +9.8 ps | PASS, setup +33.1 ps, hold +10.8 ps |
| Top sign-off | SIGNOFF PASS | PASS, setup +63.5 ps, hold +7.8 ps | PASS, setup +137.5 ps, hold +7.8 ps | PASS (`dd_tracker_eco2`), setup +30.0 ps, hold +9.1 ps |
| Flat timing of both levels, both modes, SS and FF | no negative slack | setup +4.1 ps, hold +7.6 ps | setup +135.4 ps, hold +7.6 ps | setup +15.4 ps, hold +8.4 ps |
| Hold on cross-partition paths | no negative slack | +19.7 ps at the worst, FF | +19.7 ps | +27.1 ps |
| Register read path and measurement formation, setup at SS | 20 ps in the 1.25 GHz grade | +121.1 ps and +96.0 ps | +262.1 ps and +160.0 ps | |
| Throughput | 2,700 cycles a block | 2,688 | 2,688 | 2,688 |
| Partition utilization | 54 +- 3% at the floorplan and routed | 54.0% at the floorplan, 55.0% placed, 56.3% routed | as 1.25 GHz (one layout) | 56.8% routed |
| SLVT share, partition, top and die | 25% of cells | 10.3%, 0.0% and 8.8% | as 1.25 GHz | 0% |
| Hold buffers | 10% of cell area | 2.0% and 2.0% | as 1.25 GHz | 2.0% |
| Partition cells | estimate 26,000, ceiling 52,000 | 25,213 synthesized, 26,983 routed | as 1.25 GHz | 27,589 routed |
| Top's own cells | estimate 14,000, ceiling 28,000 | 14,278 synthesized, 17,666 routed | as 1.25 GHz | 17,133 routed |
| H-tree root-to-tap wire | within 2% | 0.72% | as 1.25 GHz | 0.45% |
| Tap-to-tap spread, SS and FF | 15 ps | 1.2 and 0.8 ps | as 1.25 GHz | 0.6 and 0.5 ps |
| Insertion to partition flops, SS | 595 ps | 280.5 ps | as 1.25 GHz | 281.6 ps |
| Insertion to AXI flops, SS | 420 ps | 299.9 ps | as 1.25 GHz | 316.4 ps |
| Skew over both clocks, SS and FF | 100 ps | 43.6 and 24.6 ps | as 1.25 GHz | 48.7 and 25.2 ps |
| Useful skew offsets | within the skew limit | none needed | none | none |
| Static IR drop of the partition, worst rail | 1.0% | 0.37% | 0.33% | 0.33% |
| Static IR drop of the top, fed at the bumps, worst rail | 2.0% | 1.46% | 1.27% | 1.28% |
| Power at SS (estimate) | none | 247.9 mW, of which the partitions 4 x 57.8 mW | 216.3 mW, of which the partitions 4 x 50.4 mW | 213.9 mW |
| Broadcast to the outer partitions | 5 cycles | 3 | 3 | 3 |
| Last map write to NCO words | 40 cycles | 29 | 29 | 29 |
| Scan chain length | 500 flops | 499 at the top, 495 in the partition | as 1.25 GHz | 499 and 495 |
| Spare reach, partition | 15 um | 20.6 um (listed miss) | as 1.25 GHz | 20.8 um (listed miss) |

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

To rebuild release 3.0, check out 4d5ceec in a clean clone and run `make
signoff` there. The lock now holds the limits of release 4.0, whose 1.25 GHz
grade adds power goals that the 3.0 layouts do not meet, so the rebuild runs
either beside the lock of release 3.0 or with no lock beside the clone, in
which case the lock check is the one item that does not pass.

These stay open and listed:

* The partition's 24 spare clusters reach 20.6 um at worst, against 15 um,
  at the south edge and in the pockets between the macros, as in release
  2.0. The spare check lists the miss up to 21.5 um.
* The top's own share of the drop, planned at 0.5% inside the top's 2.0%,
  reads 0.87% on VDD and 0.73% on VSS in the 1.25 GHz grade, at core clock
  buffers of the centre region (run dd_tracker_ir_04, on the layout of
  signoff_clean_08), against 0.70% and 0.61% in release 2.0. The whole
  top reads 1.46%, within its 2.0% limit.
* The partition's routed utilization, 56.3%, leaves little room under
  its 57% ceiling for a later change of the base layers.
* The fault that decodes the read of `STATUS` bit 4 on the low address bits
  alone survives the top-level bench, since the AXI slave drives read data
  to 0 on every SLVERR. Only the unit bench of the flag catches it.
* Decap cells have no power view, so their leakage is not counted, and the
  IR analysis is static, so their benefit is not claimed.
* The bench's surviving mutants, as in release 2.1; the top-level bench
  cannot reach 65,535 losses, so saturation is tested by the unit bench of
  `meas_out` and the model's tests.
* OpenSTA reads up to about 40 ps more slack than the router on output
  budgets that count from a register pin (runs handoff_sdc_01 and
  handoff_sdc_02).
* Flat timing reads the router's extraction of each level, which gives the
  nets about 10% more capacitance than the sign-off's own extraction. Flat
  setup at 1.25 GHz reads +4.1 ps on the partition's first twiddle
  multiplier on the router's extraction and +10.8 ps on the sign-off's,
  against +11.5 ps in the partition's sign-off; worst flat hold at FF reads
  +7.6 ps on the router's and +7.4 ps on the sign-off's (run
  flat_extraction_01, `make flat-timing-signoff-rc`). Which extraction is
  nearer to silicon was not judged.
* The Vt stage estimates each swap's gain from fixed medians of the kit's
  tables, and on the partition's tree both of its passes stopped at their
  round limits, leaving the last 15 failing endpoints to setup repair (run
  vt_stage_01).
* Flat timing counts the top's output budgets from the mean arrival over
  every register of `clk`, about 75 ps ahead of the mean over the top's own
  registers that the top's sign-off and the integration notes use. The Vt
  stage gives the top's output paths 80 ps more target to cover it.
* The figures that rest on the SRAMs' typical-only views are estimates, and
  the sign-off DRC judges a sample of windows.

No item stands open in the sign-off's pending list, and no locked limit
was found to misstate the requirements.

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
floorplan checks of both levels, and the four-state, latency and scan shift
checks. The top's run also plants the faults of releases 1.1 and 2.1 and
expects the bench or the unit benches to catch each.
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
| `make unit` | unit benches of `meas_out` and the `STATUS` flag on `rtl/` |
| `make equiv` | the placed partition's netlist against its RTL, the spare cells taken out once their outputs are seen open |
| `make handoff-sdc`, `make handoff-sdc-check`, `make handoff-sdc-paths` | stand-alone constraints of both levels in both grades from the routed layouts, their port slacks against the committed constraints in the router, and the ports that a plain OpenSTA session times |
| `make handoff-sdc-fault`, `make handoff-budgets-fault` | the port slack comparison, the stand-alone writer and the port budget reader on bad inputs, each of which must fail |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command with `--record` on `corr_part_1250`, `corr_part`, `dd_tracker_1250` and `dd_tracker`, and the checks above |
| `make handoff` | the 3.0 set in `build/handoff/` with a manifest: GDS, LEF, netlist and SPEF of both levels, the partition's Liberty, the stand-alone SDCs and port budgets of both grades, the spare-cell lists, the H-tree script and the reports of all four sign-offs, of flat timing in both grades and of the clock tree, refusing a missing or stale file |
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
| `model/`, `tb/`, `tests/` | reference model, testbench, generated cases, unit tests and project checks |
| `constraints/`, `flow/`, `tools/` | constraints by level and mode, layout stages, tool scripts |
| `signoff/`, `design.json`, `designs/` | sign-off configurations of both levels in both grades |
| `scripts/`, `mk/` | project checks and their make targets |
| `runs/` | record of the runs that decided something |
