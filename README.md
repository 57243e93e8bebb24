# Tamworth-RMS

Tamworth-RMS is the Tetra2 remosaic engine of a 200-megapixel sensor's logic
die. It turns one 2,040-column stripe of a color filter that repeats in 4x4
same-color clusters into standard Bayer at one pixel per clock, with a latency
of six line times plus 48 clocks. Eight abutted instances cover the array's
16,320 columns and trade four edge columns a row with their neighbors. The
block, `tamworth_rms`, is hardened flat on ASAP7 at 1.0 GHz with nine
`fakeram7_256x256` SRAMs (five hypotheses, `NUM_HYP` = 5).

![Routed block](runs/route.png)

## Targets and results

Figures come from the runs named beside them (commit in brackets). The block
is not signed off. A first routed block and its GDS exist, and the sign-off's
timing and layout checks have been run on it, but no whole sign-off run has
been made.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | Routed, extracted: setup +28.1 ps (func SS), +318.7 ps (shift SS); hold -42.7 ps at FF on 162 endpoints (halo inputs) | signoff `timing`, [runs/signoff_first.rst](runs/signoff_first.rst) (03c036d) |
| Throughput | one pixel per clock, at least 1,000 pixels per 1,000 clocks | 1,000 | bench `workload` (e4e97a3) |
| Latency | at most 15,408 clocks | 15,408 | bench `workload` (e4e97a3) |
| Size | about 50,000 cells, 3 to 5 hypotheses | 35,825 cells at synthesis, 36,197 placed, `NUM_HYP` 5 | `make synth`, [runs/sizing.rst](runs/sizing.rst) (e4e97a3) |
| Outline | 2:1 at 53% starting utilization | die 345.6 x 172.8 um, 53.06% | `tests/outline.tcl` (d532e82) |
| Vt mix | SLVT at most 25% of cells | 9.0% (routed) | `tests/vt_mix.tcl` (03c036d) |
| Abutment pins | each west pin at its east partner's offset and layer | 25 of 25 pairs (placed and routed) | `tests/pin_match.tcl` (d532e82, 03c036d) |
| Halo links | 350 ps each side, three instances abutted | flat setup +443 ps and hold +21.9 ps across the seams with 50 ps neighbor skew, routed | `tests/abutted_timing.tcl`, [runs/signoff_first.rst](runs/signoff_first.rst) (03c036d) |
| Layers | signals M1 to M7, power M8 and M9 | held by the floorplan check (75 of 75) | `tests/floorplan_check.tcl` (d532e82) |
| Clock tree | at most 350 ps insertion, 80 ps skew, every corner | routed: insertion 580.3 ps (SS), 451.0 (TT), 381.1 (FF); `clk` skew 108 to 112 ps; `ring_clk` skew 51 to 61 ps | `tests/clock_tree.tcl`, [runs/signoff_first.rst](runs/signoff_first.rst) (03c036d) |
| Idle power | at most 12% of full load | not measured yet | |
| Static IR drop | at most 2% per rail | not measured yet | |
| Liberty views | SS, TT and FF, arcs within 10 ps of the block | not built yet | |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | signoff `coverage` (e4e97a3) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | signoff `mutants`, [runs/function.rst](runs/function.rst) (e4e97a3) |

## Status

The RTL, the reference model, the testbench and the three-instance test are
complete at full size and pass. The design has been synthesized and placed on
the planned floorplan, with scan flops and sixteen chains, and meets setup at
SS after placement in both modes.

Open:

- The first clock tree is far over the 350 ps insertion target and 80 ps
  skew, and from it come the hold misses at the halo inputs (-42.7 ps at FF),
  the port-register skew (72 ps against 50) and the slew at the line-store
  SRAM clock gates ([runs/signoff_first.rst](runs/signoff_first.rst) gives the
  next changes).
- The first route reached no violations and a GDS, but function, logic,
  power, IR drop, DRC and LVS have not been run on it, no whole sign-off run
  has been made, and no LEF or Liberty view exists yet.
- The power grid has straps on M9 only. M8 straps are allowed but not yet
  built.
- RVT makes up 64% of the cells, although the plan names LVT the main flavor
  (SLVT is 9.4%, within its limit).
- The RTL is not frozen.

The own checks and what each still misses are listed in `signoff/pending`.
`make checks` runs them on the routed block, and `make signoff` builds from a
clean checkout to GDS, runs the whole sign-off and then the own checks.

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
Yosys with `read_slang`, Verilator, KLayout and the `signoff` command, which is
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
