# Tamworth-RMS

Tamworth-RMS is the Tetra2 remosaic engine of a 200-megapixel sensor's logic
die. It turns one 2,040-column stripe of a color filter that repeats in 4x4
same-color clusters into standard Bayer at one pixel per clock, with a latency
of six line times plus 48 clocks. Eight abutted instances cover the array's
16,320 columns and trade four edge columns a row with their neighbors. The
block, `tamworth_rms`, is hardened flat on ASAP7 at 1.0 GHz with nine
`fakeram7_256x256` SRAMs (five hypotheses, `NUM_HYP` = 5).

![Routed block](runs/release.png)

## Targets and results

Figures come from the runs named beside them (commit in brackets). The block
is not signed off. The last rebuild from a clean checkout
([runs/release.rst](runs/release.rst)) met timing at every corner in both
modes, but its whole sign-off run failed on routing, DRC, LVS and one clock
slew (see Status). The block has one level, so its sign-off timing is already
flat timing.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | Routed, extracted: setup +12.7 ps (func SS), +256.2 ps (shift SS); hold +1.4 ps (FF) | signoff `slack`, [runs/release.rst](runs/release.rst) (84b9dce) |
| Throughput | one pixel per clock, at least 1,000 pixels per 1,000 clocks | 1,000 | bench `workload` (84b9dce) |
| Latency | at most 15,408 clocks | 15,408 | bench `workload` (84b9dce) |
| Size | about 50,000 cells, 3 to 5 hypotheses | 35,816 cells at synthesis, 45,394 routed (6,688 of them hold buffers from global route), `NUM_HYP` 5 | signoff `size`, `placement` (84b9dce) |
| Outline | 2:1 at 53% starting utilization | die 345.6 x 172.8 um (59,719.68 um2), 53.06% | `tests/outline.tcl` (d532e82) |
| Vt mix | SLVT at most 25% of cells | 9.22% (routed) | `tests/vt_mix.tcl` (84b9dce) |
| Abutment pins | each west pin at its east partner's offset and layer | 25 of 25 pairs on the database and on the LEF; 116 of 116 ports agree across LEF, six Liberty models and netlist | `tests/pin_match.tcl` (84b9dce) |
| Halo links | 350 ps each side, three instances abutted | inputs 291.9 ps; outputs 529.4 ps from the clock port, the tree's insertion counted in full (fail); three instances flat: setup +380.4 ps (SS) and hold +76.4 ps (FF) across the seams with 50 ps neighbor skew | `tests/halo_budget.tcl`, `tests/abutted_timing.tcl` (84b9dce) |
| Layers | signals M1 to M7, power M8 and M9 | held by the floorplan check | `tests/floorplan_check.tcl` (84b9dce) |
| Clock tree | at most 350 ps insertion, 80 ps skew, every corner | routed: insertion 309.2 ps (SS), 243.2 (TT), 208.5 (FF); skew 59.1 to 61.9 ps; SRAM pins 10 to 17 ps ahead of the flops | `tests/clock_tree.tcl` (84b9dce) |
| Idle power | at most 12% of full load | 9.1% (2.140 of 23.413 mW, routed) | `tests/idle_power.tcl` (84b9dce) |
| Static IR drop | at most 2% per rail | VDD 0.41%, VSS 0.44% | signoff `ir` (84b9dce) |
| Liberty views | SS, TT and FF, arcs within 10 ps of the block | a late and an early model at each corner; at the 5 fF port load every arc within 10 ps (early within 0.4 ps); at 20 fF the unbuffered scan outputs up to 13.1 ps slower than the late model at FF (fail) | `make views`, `tests/views_timing.tcl` (84b9dce) |
| Scan | sixteen chains, shift through every chain | 16 of 16 chains shift two patterns, every flop compared | `tests/scan_shift.sh` (84b9dce) |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | signoff `coverage` (84b9dce) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | signoff `mutants`, [runs/function.rst](runs/function.rst) (84b9dce) |

## Status

The RTL, the reference model, the testbench and the three-instance test are
complete at full size and pass. The RTL is frozen: it has not changed since
commit e4e97a3, and a change now needs a reason from a report, a review or a
failing test. At the specification's 53% starting utilization the die is
345.6 x 172.8 um (`die_area_um2` 59,719.68).

The second clock tree ([runs/clock_tree.rst](runs/clock_tree.rst)) meets its
targets at every corner, and the rebuild from a clean checkout met setup,
hold, slew, port skew and IR drop in the sign-off. Its open misses, each in
`signoff/pending`:

- Routing and DRC: the ECO round extracted the wires in the session that
  wrote the database, which dropped the router's patches. Mended in commit
  6d16f20. The same routed block filled without the round passes the
  routing check (6 of 6) and LVS; the rebuild with the mended round has not
  been made.
- DRC: 58 V8 spacing and 12 V8 width markers in the grid's M8 to M9 vias.
- LVS (`gds/wires`) and DRC: 8 M2 wires of the database are missing from the
  GDS, where KLayout's DEF reader joined the reordered paths of the ECO round
  above. The same block filled without the round passes LVS.
- Clock slew 69.5 ps at TT against 60 ps at one register that hangs 90 um
  from its leaf buffer.
- The halo output budget, read from the clock port, is over 350 ps, and no
  tree within the port-skew rule can meet it (the three abutted instances
  meet timing flat).
- The Liberty models miss the 10 ps bar at 20 fF on the unbuffered scan
  outputs.

RVT makes up 70% of the cells, although the plan names LVT the main flavor.
The margin of 25 ps at global route added 6,688 hold buffers. `runs/signoff.csv`
is written by `signoff run --record` (through `make signoff
SIGNOFF_ARGS=--record`) and holds the release run's figures.

`make checks` runs the own checks on the routed block, and `make signoff`
builds from a clean checkout to GDS, runs the whole sign-off, writes the views
and then runs the own checks.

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
