# Wishram-TRK delay-Doppler tracker

The tracker is the FFT-based correlator of one inter-satellite link of a LEO
ranging receiver SoC. It correlates each block of 128 samples against a
128-chip code segment over 128 lags and 32 Doppler bins, interpolates the
peak of each dwell and steers the link's carrier and code NCOs. It is built
in ASAP7 at 1.0625 GHz as a top `dd_tracker` and four copies of one hardened
partition `corr_part`, with 22 SRAM macros.

![Placed top, partitions west to east](runs/dd_tracker_place.png)

The placed top (run dd_tracker_place_01, commit 4cc78fe): the four
partitions as abstracts in one row, the left pair mirrored, and the centre
region with the sample ring, the code store and the top's logic.

## Targets and results

Figures are at the SS corner with 5% OCV and 30 ps of setup uncertainty.
Placement figures use ideal clocks. Figures that rest on the SRAM macros'
typical-only timing views are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition placed | 941 ps | WNS +15.8 ps, estimate | corr_part_place_04, 587aed5 |
| Core clock, top placed | 941 ps | WNS +55.2 ps, estimate | dd_tracker_place_01, 4cc78fe |
| Throughput | 2,700 cycles a block | 2,688 | bench run workload, 62fcf42 |
| Cells as placed, without taps | about 118,000 | 117,905 (4 x 25,818 + 14,633) | corr_part_place_04, dd_tracker_place_01 |
| SRAM macros | 22 | 22 | same |
| Partition utilization | 54% | 54.8% | corr_part_place_04 |
| SLVT share | 25% of cells | 0% | same runs |
| Scan chain length | 500 flops | top 488, partition 493 | dd_tracker_place_01, corr_part_place_04 |
| Bench mutants, top and partition | 85% of 30 | 87% and 100% | signoff mutants, 62fcf42 |
| Tap spread, insertion, skew | 15 ps, 595 / 420 ps, 100 ps | not built yet | |
| Hold buffers, IR drop, routed timing | 10% of area, 3%, 941 ps | not built yet | |

The design is not signed off. The open items stand in `signoff/pending`
and `tb/pending`.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks on both levels, the
partition's flow through placement with its checks, the proof that the
placed partition equals its RTL, the early constraint checks of both levels
and the floorplan check. `make top-place` builds both levels through
placement from a clean checkout.

The project needs the `signoff` command, the team's synthesis, layout,
simulation and equivalence tools (see `tools/README.rst`), Verilator,
OpenROAD, KLayout, the ASAP7 platform under `$FLOW_HOME`, GNU make and
Python 3 with NumPy.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface manual, design review |
| `rtl/`, `macros/` | RTL, and simulation models of the SRAM macros |
| `model/`, `tb/`, `tests/` | reference model, testbench, generated cases and unit tests |
| `constraints/`, `flow/`, `tools/` | constraints by level and mode, layout stages, tool scripts |
| `signoff/`, `design.json`, `designs/` | sign-off configuration of both levels |
| `runs/` | record of the runs that decided something |
