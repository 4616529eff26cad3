# Wishram-TRK delay-Doppler tracker

The tracker is the FFT-based correlator of one inter-satellite link of a LEO
ranging receiver SoC. It correlates each block of 128 samples against a
128-chip code segment over 128 lags and 32 Doppler bins, interpolates the
peak of each dwell and steers the link's carrier and code NCOs. It is built
in ASAP7 at 1.0625 GHz as a top `dd_tracker` and four copies of one hardened
partition `corr_part`, joined by a scripted clock H-tree, with 22 SRAM
macros.

![Routed top of release 1.1, partitions west to east](runs/dd_tracker_eco1_route.png)

The routed top of release 1.1 (run signoff_clean_04, commit 719cac9): the
four partitions in one row, the left pair mirrored, and the centre region
with the sample ring, the code store and the top's logic, all under the M8
and M9 power grid that feeds them from the SoC's bumps. It is release 1.0's
routed top with a functional ECO of 18 cells.

## Targets and results

Timing is at SS with 5% OCV and 30 ps of setup uncertainty, and hold also at
FF, with parasitics extracted from the routed layouts. Figures that rest on
the SRAM macros' typical-only views (memory paths, power, IR drop) are
estimates. Release 1.1 figures come from run signoff_clean_04, a clean
`make signoff` at commit 719cac9, whose top is the ECO (`dd_tracker_eco1`).
Release 1.0 figures come from run signoff_clean_02 at commit a06b7e2, and
signoff_clean_04 rebuilt release 1.0 with the same DEF and figures.

| Target | Limit | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS, setup +34.2 ps, hold +10.2 ps (the release 1.0 partition) | PASS, setup +34.2 ps, hold +10.2 ps |
| Top sign-off | SIGNOFF PASS | PASS (`dd_tracker_eco1`), setup +70.3 ps, hold +7.6 ps | PASS, setup +70.3 ps, hold +7.6 ps |
| Flat timing of both levels, both modes, SS and FF | no negative slack | setup +28.0 ps, hold +3.2 ps | setup +28.0 ps, hold +3.2 ps |
| Hold on cross-partition paths | no negative slack | +20.1 ps at the worst, FF | +20.1 ps |
| Throughput | 2,700 cycles a block | 2,688 | 2,688 |
| Partition cells, taps aside | estimate 26,000, ceiling 52,000 | 24,901 synthesized, 26,374 placed | same |
| Top's own cells, taps aside | estimate 14,000, ceiling 28,000 | 12,592 synthesized, 14,502 placed | 12,560 and 14,484 |
| Cells of the tracker, taps aside | estimate 118,000 | 119,998 placed | 119,980 |
| SRAM macros | 22 | 22 | 22 |
| Partition utilization | 54% | 54.0% at the floorplan, 56.6% routed | same |
| SLVT share | 25% of cells | 0% | 0% |
| Hold buffers | 10% of cell area | 2.2% | 2.2% |
| H-tree root-to-tap wire | within 2% | 0.83% | 0.83% |
| Tap-to-tap spread, SS and FF | 15 ps | 1.9 and 1.5 ps | same |
| Insertion to partition flops, SS | 595 ps | 284.9 ps | 284.9 ps |
| Insertion to AXI flops, SS | 420 ps | 305.5 ps | 305.5 ps |
| Skew over both clocks, SS and FF | 100 ps | 48.0 and 15.7 ps | same |
| Static IR drop of the partition, VDD and VSS | 1.0% | 0.19% and 0.33% | same |
| Static IR drop of the top, fed at the bumps, VDD and VSS | 2.0% | 1.26% and 1.35% | same |
| Power at SS | none | 213.7 mW, of which the partitions 4 x 49.8 mW | 213.7 mW |
| Broadcast to the outer partitions | 5 cycles | 3 | 3 |
| Last map write to NCO words | 40 cycles | 29 | 29 |
| Scan chain length | 500 flops | 493 (top chains at most 489) | 493 (top 488) |
| Bench mutants caught, top | 26 of 30, 14 of 20 in control | 26 and 17 | 26 and 17 |
| Faults in the ECO's changed lines caught | all | 9 of 9 | no ECO |
| ECO: cells moved, removed, added | 0, at most 10, at most 60 | 0, 0, 18 | no ECO |
| ECO: nets rerouted | at most 200 | 66 | no ECO |
| Hand-off SDC port slacks against the committed SDC | within 2 ps | 0.00 ps (router) | not handed off stand-alone |

## Release 1.1

Release 1.1 is commit 719cac9. Later commits add only run records and
documents. It changes two register fields of the top
and nothing else at the ports: `MEAS_COUNT[31:16]` stops at 65,535 in
place of wrapping, and `STATUS[3]` is the new flag `MEAS_LOST` (write 1 to
clear), set when a measurement is lost at `meas_*`. The change is a
functional ECO on release 1.0's routed top (`make eco-route`): the RTL,
model, testbench and case changes are patches in `eco/`, applied to a copy
by `make eco-src`, and the ECO stage adds 18 cells on free sites with no
released cell moved, hangs the new flop on a nearby clock leaf and scan
chain, and routes 66 nets again. See the specification's *Release 1.1 ECO*
and run dd_tracker_eco1_01.

One clean `make signoff` at that commit (run signoff_clean_04) rebuilt
release 1.0, applied the ECO and gave SIGNOFF PASS on `corr_part`,
`dd_tracker` and `dd_tracker_eco1`, with every project check passing on
both tops (flat timing, clock report, share, scan, X and latency checks,
bump currents and the ECO's unit benches). The release bars
(`signoff run --release`) passed on all three configurations (run
release_02), and `make handoff` built the 1.1 set from a clean tree at the
release commit, with stand-alone constraints of both levels.

Release 1.0 stays buildable and signed off as it was: `make signoff`
rebuilds it first, and its configuration `signoff/dd_tracker.toml` still
passes.

No item stands open in the sign-off's pending list. These stay listed as
known weaknesses: the bench's surviving mutants, the same at both releases
(run mutants_01); the top-level testbench cannot reach 65,535 losses, so
saturation is tested by a unit bench of `meas_out` and the model's tests;
the exact cycle of a loss against a clearing write is not fixed at the
ports and is tested exactly only by the unit bench of the flag; OpenSTA
reads 10 to 41 ps more slack than the router on output budgets that count
from a register pin, with either set of constraints (run handoff_sdc_01);
the top's own cells take 0.90% of drop on VSS at the sample ring SRAM, over
the 0.5% that the plan gives them inside the top's 2.0% (run
dd_tracker_ir_02); the figures that rest on the SRAMs' typical-only views
are estimates; the sign-off DRC judges a sample of windows; and the IR
analysis is static.

## Release 1.0

Release 1.0 is the design at commit a06b7e2, signed off by a clean `make
signoff` (run signoff_clean_02, reproduced at b33921b by run
signoff_clean_03), with the release bars passed (run release_01). Its
routed top is the start of the 1.1 ECO.

## RTL freeze

The RTL is frozen at commit b8e83e5, the last one that changed `rtl/` or
`macros/`. At freeze the partition outline is 111.618 x 97.2 um (core
109.458 x 95.04 um), which gives 54.0% utilization of cells, taps and
memories at the floorplan, and the die is 544.05 x 108.81 um (59,198 um2),
5:1. After freeze an RTL change needs a reason from a report, a review or a
failing test, and after release 1.0 it is made as an ECO patch in `eco/`.

## Use

The test command is `make ci`, which `.ci/run` calls. It first checks that
the team's tools are installed (`make tools-check`), then runs the sign-off
command's lock, design, bench, coverage and mutant checks on both levels
and on the ECO's configuration with its patched copy, the ECO's unit
benches, the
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
| `make eco-src`, `make eco-synth` | the released sources with the patches in `eco/` applied, and the patched top resynthesized |
| `make eco-route`, `make eco-gds` | the ECO stage on release 1.0's routed top, and its GDS with the partitions merged and its abstract |
| `make eco-checks`, `make eco-unit` | the project's checks on the ECO's top and patched RTL, and the ECO's unit benches |
| `make handoff-sdc`, `make handoff-sdc-check` | stand-alone constraints of both levels from the routed layouts, and their port slacks against the committed constraints |
| `make signoff` | release 1.0 from a clean checkout to GDS, the ECO of release 1.1, the sign-off command with `--record` on `corr_part`, `dd_tracker` and `dd_tracker_eco1`, and the checks above on both tops |
| `make handoff` | the 1.1 set: GDS, LEF, Liberty, netlists, SPEF, stand-alone SDC, port budgets, the H-tree script and the sign-off, flat and clock reports in `build/handoff/` with a manifest, refusing a missing or stale file |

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
| `signoff/`, `design.json`, `designs/` | sign-off configuration of both levels and of the 1.1 ECO |
| `eco/` | the 1.1 ECO's patches to the RTL, model, testbench and cases |
| `scripts/`, `mk/` | project checks and their make targets |
| `runs/` | record of the runs that decided something |
