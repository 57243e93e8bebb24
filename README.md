# Tamworth-RMS

Tamworth-RMS is the Tetra2 remosaic engine of a 200-megapixel sensor's logic
die. It turns one 2,040-column stripe of a color filter that repeats in 4x4
same-color clusters into standard Bayer at one pixel per clock, with a latency
of six line times plus 48 clocks. Eight abutted instances cover the array's
16,320 columns and trade four edge columns a row with their neighbors. The
block, `tamworth_rms`, is hardened flat on ASAP7 at 1.0 GHz with nine
`fakeram7_256x256` SRAMs (five hypotheses, `NUM_HYP` = 5).

![Routed block of release 1.0](runs/release-1.0.png)

## Release 1.0

Release 1.0 is commit 4935f63, and it is signed off. A clean clone of that
commit, with an empty build folder, ran `make signoff NUM_CORES=12` in one
pass without a hand step: synthesis to GDS in 61 minutes, the hand-off
folder, the whole sign-off (`SIGNOFF PASS tamworth_rms: 30 passed`) and the
own checks (`checks: 11 passed, 0 failed`). `signoff run
signoff/tamworth_rms.toml --release` then passed on the same build
(`SIGNOFF PASS tamworth_rms: 30 passed`), with nothing pending, the committed views
rebuilt byte for byte and the figures within the record of
`runs/signoff.csv`. The record is [runs/release-1.0.rst](runs/release-1.0.rst).

The block goes to chip integration as the hand-off folder that `make handoff`
builds (GDS, LEF abstract, a late and an early Liberty model at SS, TT and FF,
both netlists, SPEF, stand-alone constraints of `func` and `shift`, pin
match). The abstract, the models, the constraints and the pin match are
committed in `views/`. The integration notes
([doc/integration.rst](doc/integration.rst)) give abutment, clocks, supplies,
reset, scan and blockages, and say what the sign-off did not judge.

Closed in this release:

- The block meets every sign-off limit and every target in the table below
  at the frozen outline, with +144.2 ps of setup slack at SS and +4.0 ps of
  hold slack at FF. The size differs from the early estimate of about 50,000
  cells, and the specification gives the measured size
  ([doc/plan.rst](doc/plan.rst)).
- The release run repeats the closing run's databases byte for byte, from a
  clean checkout in one pass.
- The hand-off constraints of `shift` now time the registers behind the clock
  gates and equal the sign-off's figures (+19.93 ps hold at SS, +4.03 ps at
  FF). Before, the project's sessions left those registers untimed in shift.

Open: the weaknesses listed under the targets table.

The RTL is frozen: it has not changed since commit e4e97a3, and a change now
needs a reason from a report, a review or a failing test. The die and core
are set as coordinates in `flow/floorplan.tcl`.

## Targets and results

Figures come from the release 1.0 run (commit 4935f63), whose databases are
byte for byte those of the closing run, unless the row names another run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Pixel clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | Routed, extracted: setup +144.2 ps (func SS, halo input `halo_e_in_pixel[0]`), +252.6 ps (shift SS); hold +4.0 ps (FF, a scan link) | signoff `slack` |
| Throughput | one pixel per clock, at least 1,000 pixels per 1,000 clocks | 1,000 | bench `workload` |
| Latency | at most 15,408 clocks | 15,408 | bench `workload` |
| Size | about 50,000 cells, 3 to 5 hypotheses | 35,712 cells at synthesis, 39,086 routed with the nine SRAMs (1,866 of them hold buffers), `NUM_HYP` 5; count by unit in [doc/plan.rst](doc/plan.rst) | flow synthesis, `flow/hold_classes.tcl` |
| Outline | 2:1 at 53% starting utilization | die 345.6 x 172.8 um (`die_area_um2` 59,720), 53.05% | signoff `goals`, `tests/outline.tcl` |
| Vt mix | SLVT at most 25% of cells | LVT 93.43%, SLVT 6.57%, no RVT | `tests/vt_mix.tcl` |
| Abutment pins | each west pin at its east partner's offset and layer | 25 of 25 pairs on the database and on the LEF; 116 of 116 ports agree across LEF, six Liberty models and netlist | `tests/pin_match.tcl` |
| Halo links | 350 ps each side, three instances abutted | outputs at most 155.9 ps, inputs at most 205.8 ps (SS); three instances flat with the middle one's clocks 50 ps early or late: setup +587.0 ps (SS) and hold +32.0 ps (FF) across the seams | `tests/halo_budget.tcl`, `tests/abutted_timing.tcl` |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7, no supply above M9 | signoff `routing`; `tests/floorplan_check.tcl` on the placed block in CI |
| Clock tree | at most 350 ps insertion, 80 ps skew, every corner | insertion to the flops at most 313.1 ps (SS), 244.1 (TT), 207.5 (FF); skew 59.8, 55.2 and 53.3 ps with the SRAM pins, whose mean arrival is 18 ps (SS) to 10 ps (FF) before the flops' mean; clock slew 43.8 ps (TT), port skew 29.5 ps | `tests/clock_tree.tcl`, signoff `clocks` |
| Idle power | at most 12% of full load | 9.0% (2.082 of 23.055 mW of the standard cells, routed) | `tests/idle_power.tcl` |
| Static IR drop | at most 2% per rail | VDD 0.42%, VSS 0.39% (SRAM power estimated) | signoff `ir` |
| Layout rules | deck, routing and LVS clean | 0 judged markers, 0 routing misses, 0 opens and shorts; the GDS holds every wire | signoff `drc`, `routing`, `lvs` |
| Liberty views | SS, TT and FF, arcs within 10 ps of the block | a late and an early model at each corner; every late arc within 2.8 ps and every early arc within 0.1 ps at 5 and 20 fF | `make handoff`, `tests/views_timing.tcl` |
| Hand-off constraints | stand alone, no helper | worst setup and hold of both modes at every corner, and the slack at all 114 ports, equal to the project's own within 0.01 ps, and to the sign-off's worst slacks | `tests/handoff_sdc.tcl` in `make handoff` |
| Scan | sixteen chains, shift through every chain | 16 of 16 chains shift two patterns, every flop compared | `tests/scan_shift.sh` |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | signoff `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20; of the five survivors, three proved equivalent and two unproved | signoff `mutants`, `make mutant-proofs`, [runs/function.rst](runs/function.rst) |

Against the release-2 block (commit 4019230), the closing flow has 1,866 hold
buffers in place of 8,124, 5,800.7 um2 of standard cells in place of 6,268.2,
a global route stage of 10 minutes in place of 78, and setup +144.2 ps in
place of +17.9 ps ([runs/closing.rst](runs/closing.rst),
[runs/hold_repair.rst](runs/hold_repair.rst)). `runs/signoff.csv` holds the
closing run's figures, written by `signoff run --record`.

Known weaknesses:

- The ECO round routes every net again once it changes a cell, which costs
  about 20 minutes. The routed database, read in a fresh session with one net
  opened, shows the router 57 misses. `flow/reroute_study.tcl` on the release
  build placed 56 of them beside the buffer pins of the 17 clock trunk nets,
  on M1 and M2, which carry the tree builder's double-spacing rule. The last
  one is the opened net. With those rules taken off the nets, the same study
  left only that one after the same two iterations. Taking the rules off in
  the ECO round, so that it routes only the changed nets, was not tried.
- The clock trunk nets keep less than their own double spacing at those 56
  places. The sign-off holds them to the kit's spacing, which they meet.
- Hold at FF is thin: +4.0 ps on a scan link and +5.3 ps on an SRAM input
  (the SRAM's hold rests on its typical-only view).
- Two mutant survivors, 104 and 107, are unproved: 104 is not equivalent at
  its unit, and 107 is equal only where its output is read
  ([runs/function.rst](runs/function.rst)).
- With the 5% derates of the hold check, the SRAM clock pins arrive a median
  12 ps after the flops that feed them at FF, so the SRAM inputs take 1,132
  hold buffers. Scheduling the SRAM clocks
  earlier at FF was not tried.
- CI time varies with the load of the machine. An emulation of `.ci/run` on a
  clean clone of commit 66f2f4b, with an empty HOME and a cleared
  environment, took 16 min 14 s with a two-thread timing check beside it, and
  one of commit 0fafd1f took 30 min 28 s with a detailed route beside it,
  against the 20-minute aim.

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
12. In the release run the target took 100 minutes: 61 to GDS, of which 41
went to the two detailed routes, 13 for the hand-off, 10 for the sign-off and
12 for the own checks. A release then runs
`signoff run signoff/tamworth_rms.toml --release` on the same build, which
adds the release bars and took 10 minutes.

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
when they differ by more than 1 ps. In the release run it took 12 min 52 s
at 12 threads. `make release-views` then copies the abstract, the models, the
constraints and the pin-match table into `views/`, where they are committed
and compared by the sign-off's `rebuilt` check. The views are described in
the integration notes ([doc/integration.rst](doc/integration.rst)).
