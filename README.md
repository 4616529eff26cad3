# Wishram-TRK delay-Doppler tracker

The tracker is the FFT-based correlator of one inter-satellite link of a LEO
ranging receiver SoC. It correlates each block of 128 samples against a
128-chip code segment over 128 lags and 32 Doppler bins, interpolates the
peak of each dwell and steers the link's carrier and code NCOs. It is built
in ASAP7 at 1.0625 GHz as a top `dd_tracker` and four copies of one hardened
partition `corr_part`, joined by a scripted clock H-tree, with 22 SRAM
macros.

![Routed top of release 2.1, partitions west to east](runs/dd_tracker_eco2_route.png)

The routed top of release 2.1 (the layout of runs dd_tracker_eco2_01 and
signoff_clean_07, commit 040f91a), which is release 2.0's with the change's
wire on M1 to M5: the four partitions in one row, the left pair mirrored,
and the centre region with the code store against the partitions' north
edge, the sample ring on the die's middle line and the top's logic, all
under the M8 and M9 power grid that feeds them from the SoC's bumps. Spare
cell clusters and decap fill stand in the rows of both levels.

## Targets and results

Timing is at SS with 5% OCV and 30 ps of setup uncertainty, and hold also at
FF, with parasitics extracted from the routed layouts. Figures that rest on
the SRAM macros' typical-only views (memory paths, power, IR drop) are
estimates. Release 2.1 figures come from run signoff_clean_07, a clean
`make signoff` at commit 040f91a, which rebuilt release 2.0, found it equal
to the release and made the 2.1 top from it. Release 2.0 figures come from
run signoff_clean_05 at commit 27c2e91, which run signoff_clean_07
reproduced. Cells are counted without taps, spare cells and fill.

| Target | Limit | Release 2.1 | Release 2.0 |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS, setup +33.1 ps, hold +10.8 ps (the 2.0 partition) | PASS, setup +33.1 ps, hold +10.8 ps |
| Top sign-off | SIGNOFF PASS | PASS (`dd_tracker_eco2`), setup +30.0 ps, hold +9.1 ps | PASS, setup +47.1 ps, hold +9.1 ps |
| Flat timing of both levels, both modes, SS and FF | no negative slack | setup +15.4 ps, hold +8.4 ps | setup +23.5 ps, hold +8.5 ps |
| Hold on cross-partition paths | no negative slack | +27.1 ps at the worst, FF | +27.1 ps |
| Base layers against release 2.0 | the same cells in the same places, fill included | 0 cells added, removed, moved or resized | |
| Masks that change | M1 to M5 and V1 to V4 only | M1 to M5 and V1 to V4 (9 of 43 layers) | |
| Rerouted nets | at most the changed nets listed before routing | 27 of 27 (16 existing, 11 new) | |
| Spare cells used | centre clusters nearest the register file | 11 gates and one flop of clusters 36 and 46 | |
| Throughput | 2,700 cycles a block | 2,688 | 2,688 |
| Partition cells | estimate 26,000, ceiling 52,000 | as 2.0 | 24,901 synthesized, 26,291 placed, 27,589 routed |
| Top's own cells | estimate 14,000, ceiling 28,000 | 17,133 routed, 12 of them spares that the change took | 12,610 synthesized, 14,565 placed, 17,121 routed |
| Spare cells, partition and top | 24 clusters, and the top's centre and channels | 24 clusters (312 cells), 79 clusters (1,015 cells left) | 24 clusters (312 cells), 79 clusters (1,027 cells) |
| Spare reach, partition, top centre and channels | 15 um | 20.8 um (listed miss), 12.4, 9.3 and 11.0 um | the same |
| Partition utilization | 54 +- 3% | 56.8% routed | 54.0% at the floorplan, 56.8% routed |
| SLVT share | 25% of cells | 0% | 0% |
| Hold buffers | 10% of cell area | 2.0% | 2.0% |
| H-tree root-to-tap wire | within 2% | 0.45% | 0.45% |
| Tap-to-tap spread, SS and FF | 15 ps | 0.6 and 0.5 ps | 0.6 and 0.5 ps |
| Insertion to partition flops, SS | 595 ps | 281.6 ps | 281.6 ps |
| Insertion to AXI flops, SS | 420 ps | 316.4 ps | 316.4 ps |
| Skew over both clocks, SS and FF | 100 ps | 48.7 and 25.2 ps | 48.7 and 25.2 ps |
| Static IR drop of the partition, VDD and VSS | 1.0% | 0.19% and 0.33% | 0.19% and 0.33% |
| Static IR drop of the top, fed at the bumps, worst rail | 2.0% | 1.28% | 1.28% |
| Top's own share of that drop, VDD and VSS | 0.5% planned | as 2.0 (run dd_tracker_ir_03) | 0.70% and 0.61% |
| Power at SS | none | 213.9 mW, of which the partitions 4 x 49.8 mW | 213.9 mW |
| Wire length, partition and top | none | 140,440 and 100,993 um | 140,440 and 100,860 um |
| Broadcast to the outer partitions | 5 cycles | 3 | 3 |
| Last map write to NCO words | 40 cycles | 29 | 29 |
| Scan chain length | 500 flops | 499 at the top, 495 in the partition | 499 and 495 |
| Bench mutants caught, top | 26 of 30, 14 of 20 in control | 26 and 17 | 26 and 17 |
| Faults in the change caught | all | 17 of 17 (2.1), 9 of 9 (1.1) | 9 of 9 (1.1) |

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
lock check compares every locked file, and the lock now holds release
3.0's limits beside the 2.1 sources, so the rebuild runs either beside the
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
command's lock, design, bench, coverage and mutant checks on both levels,
the unit benches, the partition's flow through placement with its checks,
the spare check of the placed partition, the proof that the placed
partition equals its RTL, the early constraint checks of both levels, the
floorplan checks of both levels, and the four-state, latency and scan shift
checks. The top's run also plants the faults of releases 1.1 and 2.1 and
expects the bench or the unit benches to catch each.

| Target | What it does |
|---|---|
| `make place`, `make gds` | partition through placement, or to GDS |
| `make top-place`, `make top-gds` | top through placement, or to GDS with the partitions merged |
| `make top-clock-report` | H-tree lengths, tap spread, insertion and skew at SS and FF |
| `make flat-timing`, `make share-check` | flat timing of both levels, utilization and cell shares |
| `make scan-check`, `make x-check`, `make latency-check` | scan shift, four-state outputs after reset, latencies |
| `make sources-check`, `make bump-currents` | IR sources of both levels against the routed layouts, and the current of each bump in the top's IR run |
| `make spare-check-place`, `make spare-check` | spare cells of the placed partition, or of both routed levels, against the step that placed them |
| `make spare-check-faults`, `make share-check-faults` | the spare check on thirteen bad copies of the placed top, and the share check with the fill counted as cells, each of which must fail |
| `make unit` | unit benches of `meas_out` and the `STATUS` flag on `rtl/` |
| `make equiv` | the placed partition's netlist against its RTL, the spare cells taken out once their outputs are seen open |
| `make handoff-sdc`, `make handoff-sdc-check`, `make handoff-sdc-paths` | stand-alone constraints of both levels from the routed layouts, their port slacks against the committed constraints in the router, and the ports that a plain OpenSTA session times |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command with `--record` on `corr_part` and `dd_tracker`, and the checks above |
| `make handoff` | GDS, LEF, netlist, SPEF and stand-alone SDC of both levels, the partition's Liberty and port budgets, the spare-cell lists, the H-tree script and the sign-off, flat and clock reports in `build/handoff/` with a manifest, refusing a missing or stale file |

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
| `signoff/`, `design.json`, `designs/` | sign-off configuration of both levels |
| `scripts/`, `mk/` | project checks and their make targets |
| `runs/` | record of the runs that decided something |
