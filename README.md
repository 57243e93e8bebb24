# Tamworth-RMS

Tamworth-RMS is the Tetra2 remosaic engine of a 200-megapixel sensor's logic
die. It turns one 2,040-column stripe of a color filter that repeats in 4x4
same-color clusters into standard Bayer at one pixel per clock, with a latency
of six line times plus 48 clocks. Eight abutted instances cover the array's
16,320 columns and trade four edge columns a row with their neighbors. The
block, `tamworth_rms`, is hardened flat on ASAP7 at 1.0 GHz with nine
`fakeram7_256x256` SRAMs (five hypotheses, `NUM_HYP` = 5).

![Routed block](runs/release2.png)

## Targets and results

Figures come from the runs named beside them (commit in brackets). The block
is signed off: the second rebuild from a clean checkout
([runs/release2.rst](runs/release2.rst), flow of commit 4019230) passed the
whole sign-off run in both modes, `SIGNOFF PASS`, 28 checks passed and none
failed. The block has one level, so its sign-off timing is already flat
timing.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | Routed, extracted: setup +17.9 ps (func SS), +245.8 ps (shift SS); hold +2.9 ps (FF) | signoff `slack`, [runs/release2.rst](runs/release2.rst) (4019230) |
| Throughput | one pixel per clock, at least 1,000 pixels per 1,000 clocks | 1,000 | bench `workload` (4019230) |
| Latency | at most 15,408 clocks | 15,408 | bench `workload` (4019230) |
| Size | about 50,000 cells, 3 to 5 hypotheses | 35,816 cells at synthesis, 45,398 routed (6,805 of them hold buffers from global route), `NUM_HYP` 5 | signoff `size`, `placement` (4019230) |
| Outline | 2:1 at 53% starting utilization | die 345.6 x 172.8 um (59,719.68 um2), 53.06% | `tests/outline.tcl` (4019230) |
| Vt mix | SLVT at most 25% of cells | 9.24% (routed) | `tests/vt_mix.tcl` (4019230) |
| Abutment pins | each west pin at its east partner's offset and layer | 25 of 25 pairs on the database and on the LEF; 116 of 116 ports agree across LEF, six Liberty models and netlist | `tests/pin_match.tcl` (4019230) |
| Halo links | 350 ps each side, three instances abutted | counted from the mean clock arrival at the registers: outputs at most 240.6 ps, inputs at most 310.9 ps (from the clock port, outputs take up to 516.6 ps); three instances flat: setup +398.9 ps (SS) and hold +81.7 ps (FF) across the seams with 50 ps neighbor skew | `tests/halo_budget.tcl`, `tests/abutted_timing.tcl` (block of 4019230; halo script of aaf71ce) |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7, no supply above M9 | signoff `routing` (4019230); `tests/floorplan_check.tcl` on the placed block in CI |
| Clock tree | at most 350 ps insertion, 80 ps skew, every corner | routed: insertion 303.8 ps (SS), 238.1 (TT), 203.7 (FF); skew 53.8 to 55.8 ps; SRAM pins 8 to 15 ps ahead of the flops; clock slew 42.3 ps (TT), port skew 24.9 ps | `tests/clock_tree.tcl`, signoff `clocks` (4019230) |
| Idle power | at most 12% of full load | 8.9% (2.087 of 23.326 mW, routed) | `tests/idle_power.tcl` (4019230) |
| Static IR drop | at most 2% per rail | VDD 0.41%, VSS 0.39% | signoff `ir` (4019230) |
| Layout rules | deck, routing and LVS clean | 0 judged markers, 0 routing misses, 0 opens and shorts; the GDS holds every wire | signoff `drc`, `routing`, `lvs` (4019230) |
| Liberty views | SS, TT and FF, arcs within 10 ps of the block | a late and an early model at each corner; every arc within 3.4 ps (late) and 0.1 ps (early) at 5 and 20 fF | `make views`, `tests/views_timing.tcl` (4019230) |
| Scan | sixteen chains, shift through every chain | 16 of 16 chains shift two patterns, every flop compared | `tests/scan_shift.sh` (4019230) |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | signoff `coverage` (4019230) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | signoff `mutants`, [runs/function.rst](runs/function.rst) (4019230) |

## Status

The RTL, the reference model, the testbench and the three-instance test are
complete at full size and pass. The RTL is frozen: it has not changed since
commit e4e97a3, and a change now needs a reason from a report, a review or a
failing test. At the specification's 53% starting utilization the die is
345.6 x 172.8 um (`die_area_um2` 59,719.68).

`make signoff` built the block from a clean checkout to GDS and ran the whole
sign-off, the views and the own checks. That sign-off run failed only because
the pending rows of the earlier misses still stood with nothing failing under
them. With the rows removed, the same command on the same block
(`--out build/signoff/pass`) gave `SIGNOFF PASS`, and `signoff/pending` is
now empty.
Of the own checks, only the halo budget failed in that run: it counted each
output from the clock port with the tree's insertion in full, and each input
from its pin with no clock. It now counts both sides from the mean clock
arrival at the registers, the reference of the sign-off's port budgets and
of the constraints. On the same block, `make checks` at commit aaf71ce then
passed all 11 own checks (`checks: 11 passed, 0 failed`).

Known weaknesses:

- RVT makes up 70% of the cells, although the plan names LVT the main
  flavor. A probe that leaves RVT out ([runs/vt_probe.rst](runs/vt_probe.rst))
  placed with the same slack and area and half the SLVT cells, but the flow is
  not yet changed, since that needs a full rebuild.
- Hold repair at global route, at its 25 ps margin, adds 6,805 buffers and
  takes 70 minutes.
- The margins are thin: hold +2.9 ps at FF (an SRAM's write data) and setup
  +17.9 ps at SS (a halo input).
- CI takes about 30 minutes (29 min 53 s on a clean clone of commit
  6a9eb78), most of it the flow through placement at 4 threads, over the
  20-minute aim.

`runs/signoff.csv` is written by `signoff run --record` and holds the
release-2 figures. `make checks` runs the own checks on the routed block, and
`make signoff` builds from a clean checkout to GDS, runs the whole sign-off,
writes the views and then runs the own checks.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface, integration notes and review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Bit-exact reference model |
| `tb/` | Self-checking testbench (six runs) |
| `tests/` | Three-instance abutted test, floorplan check, CI checks |
| `constraints/` | SDC by clock and interface, one top file per mode |
| `flow/` | Flow settings and Tcl for floorplan, pins, power grid, scan, clock and ECO |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `runs/` | Table of runs, run records, pictures and report excerpts |

## Tools

The project needs OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the `signoff` command, which is
the project's sign-off. `.ci/run` installs the Debian packages that the checks
use.

## Test command

```
make ci
```

It runs `signoff run signoff/tamworth_rms.toml --only lock,design,bench,coverage,mutants`,
the three-instance test, and the flow through placement with the floorplan
check and `signoff run --early` on the placed database. It ends with a line
`ci: N passed, M failed`.
