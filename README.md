# Tamworth-RMS

Tamworth-RMS is the Tetra2 remosaic engine of a 200-megapixel sensor's logic
die. It turns one 2,040-column stripe of a color filter that repeats in 4x4
same-color clusters into standard Bayer at one pixel per clock, with a latency
of six line times plus 48 clocks. Eight abutted instances cover the array's
16,320 columns and trade four edge columns a row with their neighbors. The
block, `tamworth_rms`, is hardened flat on ASAP7 at 1.0 GHz with nine
`fakeram7_256x256` SRAMs (five hypotheses, `NUM_HYP` = 5).

![Routed block of release 1.1](runs/release-1.1.png)

## Release 1.1

Release 1.1 is commit cda844a, and it is signed off. It is release 1.0's
block at the same clock, outline, pins and function, with the setup slack that
1.0 left unused taken back as power. A clean clone of that commit, with an
empty build folder, ran `make signoff NUM_CORES=12` in one pass without a hand
step: synthesis to GDS, the hand-off folder, the whole sign-off
(`SIGNOFF PASS tamworth_rms: 30 passed`) and the own checks
(`checks: 11 passed, 0 failed`). `signoff run signoff/tamworth_rms.toml
--release` then passed on the same build, with nothing pending. The record is
[runs/release-1.1.rst](runs/release-1.1.rst), and the recovery itself, with the
power of release 1.0 that it starts from, is
[runs/power_recovery.rst](runs/power_recovery.rst).

| Release | Commit | Setup, SS | Hold, FF | Standard cells over the workload, TT | Leakage, SS | Hold buffers | Cells | Standard-cell area |
|---|---|---|---|---|---|---|---|---|
| 1.0 | 4935f63 | +144.2 ps | +4.0 ps | 17.146 mW (35.87 mW with the SRAMs) | 0.997 mW | 1,866 | 39,086 | 5,800.7 um2 |
| 1.1 | cda844a | +10.5 ps | +5.1 ps | 13.201 mW (31.92 mW with the SRAMs) | 0.153 mW | 383 | 37,154 | 5,612.6 um2 |

The block goes to chip integration as the hand-off folder that `make handoff`
builds (GDS, LEF abstract, a late and an early Liberty model at SS, TT and FF,
both netlists, SPEF, stand-alone constraints of `func` and `shift`, pin
match). The abstract, the models, the constraints and the pin match are
committed in `views/`. The integration notes
([doc/integration.rst](doc/integration.rst)) give abutment, clocks, supplies,
reset, scan and blockages, and say what the sign-off did not judge.

Targets of release 1.1, which are the project's own and not limits of the
specification:

| Target | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|
| Standard-cell leakage at SS, 100 C, at least 40% below 1.0 | 0.997 mW | 0.153 mW, 84.7% below (met) | `flow/power_split.tcl` |
| Standard-cell busy power at TT over the workload, at least 10% below 1.0 | 23.055 mW (sign-off: 35.87 mW with the SRAMs) | 17.902 mW, 22.4% below (sign-off: 31.92 mW) (met) | `tests/idle_power.tcl`, signoff `power` |
| Hold buffers, at most 933 | 1,866 | 383 (met) | `flow/hold_classes.tcl` |
| Standard-cell area, at most 5,800.7 um2 | 5,800.7 um2 | 5,612.6 um2 (met) | signoff `placement` |
| Every limit at `SIGNOFF PASS`, outline, pins and views' ports unchanged | met | met: same die, 116 pins at the same places and layers | signoff, `tests/pin_match.tcl` |
| Idle power at most 12%, clock tree within its limits at every corner | 9.0%, met | 7.8%, insertion at most 321.6 ps, skew at most 65.2 ps (met) | `tests/idle_power.tcl`, `tests/clock_tree.tcl` |

Closed in this release:

- Every gate is RVT unless its path needs speed: after the clock tree, every
  gate outside the clock network goes to RVT, and setup repair moves a gate
  to LVT or SLVT only where its path would keep less than 80 ps at SS. 98.5%
  of the cells are RVT and 0.76% SLVT ([doc/plan.rst](doc/plan.rst)).
- Hold repair may use the kit's delay cells `HB1xp67` to `HB4xp67` in RVT,
  in every stage, the ECO round included. The platform's `*xp*_ASAP7*`
  pattern had barred them.
- The clock tree's leaves are LVT `BUFx6f` over clusters at most 30 um
  across, and the trunk keeps SLVT `BUFx12`. The clock network's power fell
  from 5.969 to 2.789 mW over the workload.
- The clock trunk carries no wider spacing rule, so the ECO round routes only
  the nets that it changed (9 minutes in place of 21). A fresh router session
  that opens one net of the final database ends with no miss
  (`flow/reroute_study.tcl`).
- The leakage tables count the mean leakage that the kit states for each
  cell. OpenSTA's state-weighted figure halves a buffer's leakage.

Open: the weaknesses listed under the targets table.

The RTL is frozen: it has not changed since commit e4e97a3, and a change now
needs a reason from a report, a review or a failing test. No power report of
this release gave one, since the workload leaves only 127 registers idle
(0.111 mW). The die and core are set as coordinates in `flow/floorplan.tcl`.

## Targets and results

Figures come from the release 1.1 run (commit cda844a), whose sign-off
figures equal those of the recovery flow's closing run in `runs/signoff.csv`
(the `record` check, 22 of 22), unless the row names another run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Pixel clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | Routed, extracted: setup +10.5 ps (func SS, halo input `halo_e_in_valid`), +187.6 ps (shift SS); hold +5.1 ps (FF, `u_select.value_delay[337]`) | signoff `slack` |
| Throughput | one pixel per clock, at least 1,000 pixels per 1,000 clocks | 1,000 | bench `workload` |
| Latency | at most 15,408 clocks | 15,408 | bench `workload` |
| Size | about 50,000 cells, 3 to 5 hypotheses | 35,842 cells at synthesis, 37,154 routed with the nine SRAMs (383 of them hold buffers), `NUM_HYP` 5; count by unit in [doc/plan.rst](doc/plan.rst) | flow synthesis, `flow/hold_classes.tcl` |
| Outline | 2:1 at 53% starting utilization | die 345.6 x 172.8 um (`die_area_um2` 59,720), 53.02% | signoff `goals`, `tests/outline.tcl` |
| Vt mix | SLVT at most 25% of cells | SLVT 0.76%, LVT 0.74%, RVT 98.5% | `tests/vt_mix.tcl`, `flow/power_split.tcl` |
| Abutment pins | each west pin at its east partner's offset and layer | 25 of 25 pairs on the database and on the LEF; 116 of 116 ports agree across LEF, six Liberty models and netlist | `tests/pin_match.tcl` |
| Halo links | 350 ps each side, three instances abutted | outputs at most 159.0 ps, inputs at most 339.5 ps (SS); three instances flat with the middle one's clocks 50 ps early or late: setup +450.8 ps (SS) and hold +38.7 ps (FF) across the seams | `tests/halo_budget.tcl`, `tests/abutted_timing.tcl` |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7, no supply above M9 | signoff `routing`; `tests/floorplan_check.tcl` on the placed block in CI |
| Clock tree | at most 350 ps insertion, 80 ps skew, every corner | insertion to the flops at most 321.6 ps (SS), 243.8 (TT), 201.6 (FF); skew 65.2, 53.1 and 46.3 ps with the SRAM pins, whose mean arrival is 27 ps (SS) to 13 ps (FF) before the flops' mean; clock slew 57.8 ps (TT), port skew 16.4 ps | `tests/clock_tree.tcl`, signoff `clocks` |
| Idle power | at most 12% of full load | 7.8% (1.396 of 17.902 mW of the standard cells, routed) | `tests/idle_power.tcl` |
| Static IR drop | at most 2% per rail | VDD 0.42%, VSS 0.39% (SRAM power estimated) | signoff `ir` |
| Layout rules | deck, routing and LVS clean | 0 judged markers, 0 routing misses, 0 opens and shorts; the GDS holds every wire | signoff `drc`, `routing`, `lvs` |
| Liberty views | SS, TT and FF, arcs within 10 ps of the block | a late and an early model at each corner; every late arc within 1.6 ps and every early arc within 0.1 ps at 5 and 20 fF | `make handoff`, `tests/views_timing.tcl` |
| Hand-off constraints | stand alone, no helper | worst setup and hold of both modes at every corner, and the slack at all 114 ports, equal to the project's own within 0.01 ps, and to the sign-off's worst slacks | `tests/handoff_sdc.tcl` in `make handoff` |
| Scan | sixteen chains, shift through every chain | 16 of 16 chains shift two patterns, every flop compared | `tests/scan_shift.sh` |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | signoff `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20; of the five survivors, three proved equivalent and two unproved | signoff `mutants`, `make mutant-proofs`, [runs/function.rst](runs/function.rst) |

`runs/signoff.csv` holds the recovery flow's closing run's figures, written
by `signoff run --record`.

Known weaknesses:

- The margins are thin. Setup is +10.5 ps at SS, on the halo inputs, where
  hold repair put two `HB4xp67` before the input register (47 and 49 ps at
  FF, 105 and 110 ps at SS), and the worst halo input uses 339.5 of its
  350 ps. Hold is +5.1 ps at FF. Clock slew is 57.8 ps at TT against 60, at a
  leaf `BUFx6f` that drives 31 flops (`clkbuf_leaf_8_clk_regs`).
- The SRAM clock schedule could not be moved earlier within the 80 ps skew
  at SS, and a shorter SRAM branch made the pins later at FF
  ([runs/power_recovery.rst](runs/power_recovery.rst)). The SRAM inputs
  still take 220 hold buffers.
- SRAM figures rest on the typical-only view. With its arcs and checks
  slowed by 1.4 at SS, the SRAM paths keep at least 155.7 ps
  (`flow/sram_slow_study.tcl`).
- Two mutant survivors, 104 and 107, are unproved: 104 is not equivalent at
  its unit, and 107 is equal only where its output is read
  ([runs/function.rst](runs/function.rst)).
- CI time varies with the load of the machine. An emulation of `.ci/run` on a
  clean clone of commit 0a30b46, with an empty HOME and a cleared
  environment, took 17 min 58 s at the lowest priority with a whole flow run beside
  it, against the 20-minute aim.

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
| `views/` | Release views written by `make handoff`: abstract, Liberty at SS, TT and FF, stand-alone constraints, pin match |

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

## Build and sign-off

```
make signoff NUM_CORES=12
```

It builds the block from synthesis to GDS in `build/flow`, ECO round
included, writes the hand-off folder with `make handoff`, runs the whole
sign-off (`signoff run signoff/tamworth_rms.toml`, into
`build/signoff/tamworth_rms`) and then the own checks (`make checks`, logs in
`build/checks`). The steps after the build run even when one fails, and the
target fails after them. `make checks` alone runs the own checks again on
`build/flow` and `build/handoff`; without them each check fails and names the
file that it missed. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
The flow repeats exactly at a fixed thread count, and the release run used
12. In the release 1.1 run the target took 82 minutes: 48 to GDS, of which
21 went to the detailed route and the ECO round, 13 for the hand-off, 9 for
the sign-off and 11 for the own checks. A release then runs
`signoff run signoff/tamworth_rms.toml --release` on the same build, which
adds the release bars and took 9 minutes 27 s.

```
make handoff
```

It builds the hand-off folder `build/handoff` from the routed database in
`build/flow` (set `BUILD` for another flow folder, or `HANDOFF` for another
hand-off folder). The folder holds the GDS, the LEF abstract, a late and an
early Liberty model at SS, TT and FF, the netlist with and without fill, tap
and decap cells, the SPEF of each corner, stand-alone constraints of `func`
and `shift` at each corner and the pin-match table, and `manifest.csv` lists
each file with its corner, mode, command and sha256. The target ends by timing
the netlist with the hand-off constraints and with the project's own, and fails
when they differ by more than 1 ps. In the release 1.1 run it took 13 min 27 s
at 12 threads. `make release-views` then copies the abstract, the models, the
constraints and the pin-match table into `views/`, where they are committed
and compared by the sign-off's `rebuilt` check. The views are described in
the integration notes ([doc/integration.rst](doc/integration.rst)).

```
make power-split
```

It splits the sign-off's power over the workload (TT) into the clock network,
registers, combinational logic, hold buffers and SRAMs, checks the sums
against the sign-off's own groups, and writes the standard cells' leakage at
SS, TT and FF by kind and Vt flavor into `build/power_split`
(`flow/power_split.tcl`). It needs a finished sign-off in
`build/signoff/tamworth_rms`.
