# Wishram-TRK delay-Doppler tracker

The tracker is the FFT-based correlator of one inter-satellite link of a LEO
ranging receiver SoC. It correlates each block of 128 samples against a
128-chip code segment over 128 lags and 32 Doppler bins, interpolates the
peak of each dwell and steers the link's carrier and code NCOs. It is built
in ASAP7 at 1.0625 GHz as a top `dd_tracker` and four copies of one hardened
partition `corr_part`, joined by a scripted clock H-tree, with 22 SRAM
macros.

![Routed top, partitions west to east](runs/dd_tracker_route.png)

The routed top (run dd_tracker_route_03, commit 9ece938): the four
partitions in one row, the left pair mirrored, and the centre region with the
sample ring, the code store and the top's logic.

## Targets and results

Timing is at SS with 5% OCV and 30 ps of setup uncertainty, and hold also at
FF, with parasitics extracted from the routed layouts. Figures that rest on
the SRAM macros' typical-only views (memory paths, power, IR drop) are
estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS; setup +18.3 ps, hold +7.1 ps | corr_part_signoff_03, 02b1b14 |
| Top timing, sign-off checks | 941 ps | setup +20.4 ps, hold +10.2 ps | dd_tracker_grid_01, 421cc72 |
| Flat timing of both levels, both modes | no negative slack | setup +13.9 ps, hold +10.3 ps | `make flat-timing`, f7a927b |
| Hold on cross-partition paths | no negative slack | +21.3 ps at the worst, FF | `make flat-timing`, f7a927b |
| Throughput | 2,700 cycles a block | 2,688 | bench run workload, badf32a |
| Partition cells, taps aside | estimate 26,000, ceiling 52,000 | 24,901 synthesized, 25,818 placed | corr_part_signoff_03, corr_part_place_04 |
| Top's own cells, taps aside | estimate 14,000, ceiling 28,000 | 14,633 placed | dd_tracker_place_01 |
| Cells of the tracker, taps aside | estimate 118,000 | 117,905 placed (4 x 25,818 + 14,633) | corr_part_place_04, dd_tracker_place_01 |
| SRAM macros | 22 | 22 | same |
| Partition utilization | 54% | 54.0% at the floorplan, 56.4% routed | corr_part_signoff_02 |
| SLVT share | 25% of cells | 0% | `make share-check`, f7a927b |
| Hold buffers | 10% of cell area | 2.0% | `make share-check`, f7a927b |
| H-tree root-to-tap wire | within 2% | 1.19% | `make top-clock-report`, 9ece938 |
| Tap-to-tap spread, SS and FF | 15 ps | 0.1 and 0.2 ps | same |
| Insertion to partition flops, SS | 595 ps | 278 ps | same |
| Insertion to AXI flops, SS | 420 ps | 296 ps | same |
| Skew over both clocks, SS and FF | 100 ps | 39.5 and 18.0 ps | same |
| Static IR drop, partition and top | 1.0% and 2.0%, 3% together | 0.74% and 1.31%, estimates, the top's without the partitions' current | corr_part_grid_01, dd_tracker_grid_01 |
| Broadcast to the outer partitions | 5 cycles | 3 | `make latency-check`, 4fe105f |
| Last map write to NCO words | 40 cycles | 29 | same |
| Scan chain length | 500 flops | 493 | `make scan-check`, 4fe105f |
| Bench mutants caught, top and partition | 85% of 30 | 87% and 100% | corr_part_signoff_02 and signoff mutants, 62fcf42 |

The partition `corr_part` is signed off (SIGNOFF PASS, run
corr_part_signoff_03). The top and so the design are not. The open items stand in `signoff/pending`:
the top's IR run still loads no partition current and is fed over its M9
pins rather than at the bump positions, so the top's drop is not yet known;
a whole run of the top on the signed-off partition, and the top's recorded
figures.

## RTL freeze

The RTL is frozen at commit b8e83e5, the last one that changed `rtl/` or
`macros/`. At freeze the partition outline is 111.618 x 97.2 um (core
109.458 x 95.04 um), which gives 54.0% utilization of cells, taps and
memories at the floorplan, and the die is 544.05 x 108.81 um (59,198 um2),
5:1. After freeze an RTL change needs a reason from a report, a review or a
failing test.

## Use

The test command is `make ci`, which `.ci/run` calls. It first checks that
the team's tools are installed (`make tools-check`), then runs the sign-off
command's lock, design, bench and mutant checks on both levels, the
partition's flow through placement with its checks, the proof that the
placed partition equals its RTL, the early constraint checks of both levels,
the floorplan checks of both levels, and the four-state, latency and scan
shift checks.

| Target | What it does |
|---|---|
| `make place`, `make gds` | partition through placement, or to GDS |
| `make top-place`, `make top-gds` | top through placement, or to GDS with the partitions merged |
| `make top-clock-report` | H-tree lengths, tap spread, insertion and skew at SS and FF |
| `make flat-timing`, `make share-check` | flat timing of both levels, utilization and cell shares |
| `make scan-check`, `make x-check`, `make latency-check` | scan shift, four-state outputs after reset, latencies |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the checks above |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, port budgets, the H-tree script and the sign-off, flat and clock reports in `build/handoff/` with a manifest, refusing a missing or stale file |

The project needs the `signoff` command, the team's synthesis, layout,
simulation and equivalence tools (see `tools/README.rst`), Verilator,
OpenROAD, KLayout, the ASAP7 platform under `$FLOW_HOME`, GNU make and
Python 3 with NumPy.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface manual, design review |
| `rtl/`, `macros/` | RTL, and simulation models of the SRAM macros and the clock gate |
| `model/`, `tb/`, `tests/` | reference model, testbench, generated cases, unit tests and project checks |
| `constraints/`, `flow/`, `tools/` | constraints by level and mode, layout stages, tool scripts |
| `signoff/`, `design.json`, `designs/` | sign-off configuration of both levels |
| `scripts/`, `mk/` | project checks and their make targets |
| `runs/` | record of the runs that decided something |
