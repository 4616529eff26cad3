# Wishram-TRK delay-Doppler tracker

The tracker is the FFT-based correlator of one inter-satellite link of a LEO
ranging receiver SoC. It correlates each block of 128 samples against a
128-chip code segment over 128 lags and 32 Doppler bins, interpolates the
peak of each dwell and steers the link's carrier and code NCOs. It is built
in ASAP7 at 1.0625 GHz as a top `dd_tracker` and four copies of one hardened
partition `corr_part`, joined by a scripted clock H-tree, with 22 SRAM
macros.

![Routed top, partitions west to east](runs/dd_tracker_route.png)

The routed top of run signoff_clean_02 (commit a06b7e2): the four
partitions in one row, the left pair mirrored, and the centre region with the
sample ring, the code store and the top's logic, all under the M8 and M9
power grid that feeds them from the SoC's bumps.

## Targets and results

Timing is at SS with 5% OCV and 30 ps of setup uncertainty, and hold also at
FF, with parasitics extracted from the routed layouts. Figures that rest on
the SRAM macros' typical-only views (memory paths, power, IR drop) are
estimates. Unless the table names another run, the figures come from run
signoff_clean_02, a clean `make signoff` at commit a06b7e2, and the release
runs on the same layouts (run release_01) read the same sign-off figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS, setup +34.2 ps, hold +10.2 ps | signoff_clean_02 |
| Top sign-off | SIGNOFF PASS | PASS, setup +70.3 ps, hold +7.6 ps | signoff_clean_02 |
| Flat timing of both levels, both modes, SS and FF | no negative slack | setup +28.0 ps, hold +3.2 ps | `make flat-timing`, signoff_clean_02 |
| Hold on cross-partition paths | no negative slack | +20.1 ps at the worst, FF | same |
| Throughput | 2,700 cycles a block | 2,688 | bench run workload, signoff_clean_02 |
| Partition cells, taps aside | estimate 26,000, ceiling 52,000 | 24,901 synthesized, 26,374 placed | signoff_clean_02 |
| Top's own cells, taps aside | estimate 14,000, ceiling 28,000 | 12,560 synthesized, 14,484 placed | signoff_clean_02 |
| Cells of the tracker, taps aside | estimate 118,000 | 119,980 placed (4 x 26,374 + 14,484) | signoff_clean_02 |
| SRAM macros | 22 | 22 | same |
| Partition utilization | 54% | 54.0% at the floorplan, 56.6% routed | `make share-check`, signoff_clean_02 |
| SLVT share | 25% of cells | 0% | same |
| Hold buffers | 10% of cell area | 2.2% | same |
| H-tree root-to-tap wire | within 2% | 0.83% | `make top-clock-report`, signoff_clean_02 |
| Tap-to-tap spread, SS and FF | 15 ps | 1.9 and 1.5 ps | same |
| Insertion to partition flops, SS | 595 ps | 284.9 ps | same |
| Insertion to AXI flops, SS | 420 ps | 305.5 ps | same |
| Skew over both clocks, SS and FF | 100 ps | 48.0 and 15.7 ps | same |
| Static IR drop of the partition, VDD and VSS | 1.0% | 0.19% and 0.33% | signoff_clean_02 |
| Static IR drop of the top, fed at the bumps, VDD and VSS | 2.0% | 1.26% and 1.35% | signoff_clean_02 |
| Power at SS | none | 213.7 mW, of which the partitions 4 x 49.8 mW | signoff_clean_02 |
| Broadcast to the outer partitions | 5 cycles | 3 | `make latency-check`, signoff_clean_02 |
| Last map write to NCO words | 40 cycles | 29 | same |
| Scan chain length | 500 flops | 493 | `make scan-check`, signoff_clean_02 |
| Bench mutants caught, partition | 26 of 30, 14 of 20 in control | 30 and 19 | signoff_clean_02 |
| Bench mutants caught, top | 26 of 30, 14 of 20 in control | 26 and 17 | signoff_clean_02 |

Both levels are signed off: one `make signoff` from a clean checkout gave
SIGNOFF PASS at the partition and at the top, and every project check
passed (run signoff_clean_02). No item stands open in the sign-off's
pending list. The runs and their records are in `runs/`, and the surviving
mutants of both levels, with what each changes, in run mutants_01.

## Release 1.0

Release 1.0 is the design at commit a06b7e2, whose layouts every figure
above comes from. Later commits change only documents, run records,
comments, and `make signoff`, which now fails on a missing check target
where it skipped one. A clean `make signoff` at commit b33921b (run
signoff_clean_03) gave the same DEF at both levels and the same recorded
figures. At commit a06b7e2 both levels are
signed off by a clean `make signoff` (run signoff_clean_02), both pass the
sign-off command's release bars with nothing open (`--release`, run
release_01), and `make handoff` collects the full hand-off set from the
final layouts with its manifest (see the integration notes).

No item stands open in the sign-off's pending list. These stay listed as
known weaknesses: the bench's surviving mutants (run mutants_01); the top's
own cells take 0.90% of drop on VSS at the sample ring SRAM, over the 0.5%
that the plan gives them inside the top's 2.0% (run dd_tracker_ir_02); the
figures that rest on the SRAMs' typical-only views are estimates; the
sign-off DRC judges a sample of windows; and the IR analysis is static.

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
| `make sources-check`, `make bump-currents` | IR sources of both levels against the routed layouts, and the current of each bump in the top's IR run |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command with `--record` and the checks above |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, port budgets, the H-tree script and the sign-off, flat and clock reports in `build/handoff/` with a manifest, refusing a missing or stale file |

The project needs the `signoff` command, the team's synthesis, layout,
simulation and equivalence tools (see `tools/README.rst`), Verilator,
OpenROAD, KLayout, the ASAP7 platform under `$FLOW_HOME`, GNU make and
Python 3 with NumPy.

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
