# Tamworth-RMS

Tamworth-RMS is the Tetra2 remosaic engine of a 200-megapixel sensor's logic
die. It turns one 2,040-column stripe of a color filter that repeats in 4x4
same-color clusters into standard Bayer at one pixel per clock, with a latency
of six line times plus 48 clocks. Eight abutted instances cover the array's
16,320 columns and trade four edge columns a row with their neighbors. The
block, `tamworth_rms`, is hardened flat on ASAP7 with nine `fakeram7_256x256`
SRAMs (five hypotheses, `NUM_HYP` = 5), in two speed grades of one outline and
one pin list: 1.0 GHz and 1.2 GHz.

![Routed 1.2 GHz grade of release 1.3.3](runs/release-1.3.3.png)

## Release 1.3.3: the 1.0 GHz block and the 1.2 GHz grade

Release 1.3.3 is the 1.0 GHz block and the 1.2 GHz grade. Both are built
with every ring clock leaf over a cluster of at most 30 um and 20 sinks, as
the plan's leaf rule says, and carry ECO 1's function (threshold 511 selects
the non-directional hypothesis) and the reset-pair mend of the configuration
handshake ([runs/reset_pair.rst](runs/reset_pair.rst)). Both are built from
synthesis from ECO 1's patched RTL (`make eco1-block`, `make finish
GRADE=1200`). ECO 1's metal-only stage (`make eco1`, `flow/eco1*.tcl`,
`flow/eco1.mk`) stays in the tree outside `make signoff` and CI, and runs at
commit 1cf926a.

Release 1.3.3 is signed off at commit a64d889. A clean checkout of dee7b4a
with an empty build folder ran `make signoff SIGNOFF_ARGS=--record`. It gave
`SIGNOFF PASS` for `tamworth_rms` (the base, the RTL without ECO 1's patch);
`tamworth_rms_eco1` (the 1.0 GHz block) and `tamworth_rms_1200` (the grade)
each failed only `rebuilt`, because the committed views were the previous
builds'. The own checks passed on both hand-off blocks (11 of 11 on the
1.0 GHz block, 12 of 12 on the grade), and the floorplan check passed.
a64d889 commits the new views and the run's rows of `runs/signoff.csv` and
changes nothing else, and `signoff run ... --release` at a64d889 on that build
gave `SIGNOFF PASS` for all three configurations. Later commits change only
documents, records and the project's own rows of `signoff/pending`. `make
signoff` itself still fails, on the coupling bound of release 1.4 (below). The
run is recorded in [runs/release-1.3.3.rst](runs/release-1.3.3.rst).

The ECO round of dee7b4a is what lets the grade through. It opens only the
nets that it changed, and routes them in its own session only after a probe
session has routed them to the end: the router can stop with DRT-1231 on a
pin, and a route that follows in the same session keeps what the stopped
route held, which is how release 1.3.2's grade stopped in its round.

Releases 1.3.1 and 1.3.2 are superseded. Release 1.3.1 is not signed off:
its grade's own clock tree check failed (55.9 ps of clock pin slew at TT,
over the project's 54 ps), and no single clean checkout ran `make signoff` on
it. Release 1.3.2 was the 1.0 GHz block alone.

| Figure | 1.0 GHz block | 1.2 GHz grade | Source |
|---|---|---|---|
| Pixel clock | 1.000 ns | 0.833 ns | specification, grade |
| Setup at SS (func) | +28.1 ps | +19.6 ps | signoff `slack` |
| Hold at FF | +5.8 ps | +3.0 ps | signoff `slack` |
| Standard cells over the workload, TT (with the SRAMs) | 13.83 mW (32.55 mW) | 16.66 mW (38.88 mW) | signoff `power` |
| Busy and idle, standard cells | 18.685 mW, idle 1.616 mW, 8.6% (limit 12%) | 22.569 mW, idle 1.851 mW, 8.2% (limit 12%) | `tests/idle_power.tcl` |
| Vt mix (SLVT, LVT, RVT) | 0.99%, 1.02%, 97.99% (SLVT limit 25%) | 0.31%, 11.12%, 88.57% | `tests/vt_mix.tcl` |
| Standard cell area | 5,722.2 um2 | 5,729.6 um2 | signoff `placement` |
| Cells at synthesis | 35,815 | 35,815 | signoff `size` |
| Clock insertion to the flops, SS, TT, FF, at most | 304.6, 230.0, 190.0 ps (limit 350) | 308.0, 232.0, 193.1 ps (limit 350) | `tests/clock_tree.tcl` |
| Clock skew with the SRAM pins, SS, TT, FF | 63.5, 50.1, 43.0 ps (limit 80) | 66.7, 52.1, 46.4 ps (limit 80) | `tests/clock_tree.tcl` |
| Clock pin slew at TT, at most | 37.6 ps (project 54, sign-off 60) | 39.6 ps (project 54, sign-off 60) | `tests/clock_tree.tcl` |
| Halo links inside the block, worst input and output at SS | 321.9 and 185.0 ps (limit 350) | 224.6 and 159.0 ps (limit 250) | `tests/halo_budget.tcl` |
| Seams, three instances abutted, hold at FF with the middle clocks 50 ps early or late | +34.8 ps | +15.6 ps | `tests/abutted_timing.tcl` |
| Liberty views against the block | every arc within 1.3 ps (limit 10) | every arc within 2.9 ps (limit 10) | `tests/views_timing.tcl` |
| Static IR drop, worst rail | 0.38% (limit 2%) | 0.45% (limit 2%) | signoff `ir` |
| Scan | 16 chains shift, 6,726 flops | 16 chains shift, 6,726 flops | `tests/scan_shift.sh` |
| Throughput and latency | 1,000 pixels per 1,000 clocks, 15,408 clocks (limit 15,408) | the same | bench `workload` |
| Coverage and mutants | 100% lines, 99.6% branches; 28 of 30 and 16 of 20 caught (bars 26 and 14) | the same | signoff `coverage`, `mutants` |
| Layout rules, LVS, routing | 0 judged markers, clean | 0 judged markers, clean | signoff `drc`, `lvs`, `routing` |

The sign-off figures come from the `--record` run (`runs/signoff.csv`), the
standard cells' share of the power from the sign-off's per-instance power
table with the SRAMs taken out, and the rest from the own checks on the
hand-off blocks. The base reads setup +61.7 ps at SS and hold +5.3 ps at FF.
Leakage at SS and the hold buffer count were not measured on these blocks.

Not judged by the sign-off, and known weaknesses:

- The ECO round works around the router rather than mending it. On the grade
  the router stops with DRT-1231 on the scan input of
  `g_hyp[0].u_recon_newest.g_slot[1].product_a[8]`, whose net the round
  leaves alone, in its third pass; why it finds no access point there is not
  known. The round's probe finds such pins and opens the nets around them
  before its own route ([runs/release-1.3.3.rst](runs/release-1.3.3.rst)).
- `scan_en` and `test_mode` are not timed. The sign-off holds both by case
  analysis in each of its modes (0 in `func`, 1 in `shift`), so no path from
  them to the scan-enable pins, the clock gates' test pins or the resets'
  test-mode selects is timed. The flow bounds these paths at 10 ns and
  repairs their hold, but no sign-off figure covers them. The integration
  notes list this with the rest of what the sign-off did not judge.
- The reset-pair test sees only the bypass bit at the ports and runs on the
  RTL, not on a netlist. A reset asserted within a flop's setup window is not
  simulated.
- SRAM figures rest on the typical-only view and are estimates.
- Mutant survivors 6 (caught by `tests/reset_pair.sh`, which is not one of the
  sign-off's benches), 104 and 107 are unproved
  ([runs/function.rst](runs/function.rst)).

## Toward release 1.4: the grade under the coupling bound

The sign-off grounds every coupling capacitor once and analyzes no crosstalk.
`make coupling-bound` times a routed block under a worst-case coupling bound:
early paths read the extraction with every coupling capacitor removed, late
paths with it doubled, the outside of every port stays at the nominal mean
clock arrival, and the halo seams are timed flat with three instances
([runs/coupling_bound.rst](runs/coupling_bound.rst)). It fails the grade below
0 ps and only reports the 1.0 GHz block, so `make signoff` fails on it, and
`signoff/pending` lists it.

| Block | Setup at SS, nominal / bound | Hold at FF, nominal / bound | Seams, hold at FF, bound |
|---|---|---|---|
| 1.0 GHz block of release 1.3.3 | +35.1 / -177.7 ps (100 endpoints) | -1.8 / -26.1 ps (346 endpoints) | +13.4 ps |
| 1.2 GHz grade of release 1.3.3 | +14.4 / -207.9 ps (270 endpoints) | -8.4 / -30.6 ps (437 endpoints) | -5.6 ps |

The nominal column keeps every coupling capacitor, where the sign-off drops
those under 0.1 fF, and reads the ports against the mean arrival rather than
a reference register, so it differs from the sign-off's figures.

The grade's ECO round can repair under the bound
(`ECO_COUPLING_BOUND=corners` on make's command line, `flow/eco_corner.tcl`),
but its route has not yet ended clean: every rebuild so far settled at 892 or
1,423 violations beside the new hold buffers
([runs/grade-1200-bound.rst](runs/grade-1200-bound.rst), runs E to H). Those
rebuilds ran the round of before dee7b4a, which routed every net again in the
same session after a route that stopped, and such a route keeps what the
stopped one held; the repair under the bound has not been run with the round
of dee7b4a. The grade is therefore built with the round that repairs as the
sign-off reads the wires. The review rows K1 to K6 and M1 to M12 of
[doc/design_review.rst](doc/design_review.rst) give what is done and what is
open.

## Releases

| Release | Commit | Setup, SS | Hold, FF | Standard cells over the workload, TT | Record |
|---|---|---|---|---|---|
| 1.0 | 4935f63 | +144.2 ps | +4.0 ps | 17.146 mW | [runs/release-1.0.rst](runs/release-1.0.rst) |
| 1.1 | cda844a | +10.5 ps | +5.1 ps | 13.201 mW | [runs/release-1.1.rst](runs/release-1.1.rst) |
| 1.2, 1.0 GHz | b4a6bb6 | +49.9 ps | +5.7 ps | 13.81 mW | [runs/release-1.2.rst](runs/release-1.2.rst) |
| 1.3, 1.2 GHz grade | 9669119 | +4.3 ps | +2.7 ps | 16.68 mW | [runs/release-1.3.rst](runs/release-1.3.rst) |
| 1.3.1, 1.0 GHz block, not signed off (no clean-checkout run) | 1e5798c | +29.0 ps | +7.2 ps | 13.83 mW | [runs/release-1.3.1.rst](runs/release-1.3.1.rst) |
| 1.3.1, 1.2 GHz grade, not signed off (own clock tree check failed) | 1e5798c | +10.3 ps | +5.0 ps | 16.65 mW | [runs/release-1.3.1.rst](runs/release-1.3.1.rst) |
| 1.3.2, 1.0 GHz block | 3450f04 | +27.8 ps | +5.8 ps | 13.83 mW | [runs/release-1.3.2.rst](runs/release-1.3.2.rst) |
| 1.3.3, 1.0 GHz block | a64d889 | +28.1 ps | +5.8 ps | 13.83 mW | [runs/release-1.3.3.rst](runs/release-1.3.3.rst) |
| 1.3.3, 1.2 GHz grade | a64d889 | +19.6 ps | +3.0 ps | 16.66 mW | [runs/release-1.3.3.rst](runs/release-1.3.3.rst) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface, integration notes and review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Bit-exact reference model |
| `tb/` | Self-checking testbench (six runs) |
| `eco/` | ECO 1: patches of the RTL, model and testbench that make applies to a copy, and its design file |
| `grade/` | The 1.2 GHz grade: design file and the make rules of its patched copy (no patch of its own) |
| `tests/` | Three-instance abutted test, floorplan check, CI checks |
| `constraints/` | SDC by clock and interface, one top file per mode |
| `flow/` | Flow settings and Tcl for floorplan, pins, power grid, scan, clock and ECO |
| `signoff/` | Sign-off configurations of the base, of ECO 1 and of the 1.2 GHz grade, and the specification's locked limits |
| `runs/` | Table of runs, run records, pictures and report excerpts |
| `views/` | Release views of the ECO 1 block, written by `make handoff`: abstract, Liberty at SS, TT and FF, stand-alone constraints, pin match; the 1.2 GHz grade's in `views/1200/` |

## Tools

The project needs OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the `signoff` command, which is
the project's sign-off. `.ci/run` installs the Debian packages that the checks
use.

## Test command

```
make ci
```

It runs two lanes side by side. The first takes the 1.2 GHz grade
(`GRADE=1200`) through placement and runs `make check-place`, the floorplan and
scan check and `signoff run signoff/tamworth_rms_1200.toml --early` on the
placed database. The second runs
`signoff run signoff/tamworth_rms.toml --only lock,design,bench,coverage,mutants`
on the base RTL, `signoff run signoff/tamworth_rms_1200.toml --only lock,design,bench`
on the grade's patched copy at 0.833 ns, the three-instance test and the
reset-pair test (`tests/reset_pair.sh`, about 30 s), which checks that the
configuration applied after any pair of resets is the one that a later pixel
reset reloads ([runs/reset_pair.rst](runs/reset_pair.rst)).
`NUM_CORES` (8 by default) is split evenly between the lanes, so
`NUM_CORES=15` gives the flow 8 threads. Each check's log is kept in
`build/ci`, and the command ends with a line `ci: N passed, M failed`.

Three runs are left to `make signoff`: the flows of the base and of the
1.0 GHz block, which share their floorplan, scripts and constraint files with
the grade, and ECO 1's testbench at 1.0 ns, which is the patched RTL and
testbench that the grade's bench runs. `make signoff` also runs the floorplan
and scan check on the base's placed design.

On a clean clone of commit cba9772 with an empty HOME, `.ci/run` passed
(4 of 4) in 13 min 43 s at nice 5 with the default 8 threads. The flow lane
took 820 s and the bench lane 230 s. Another flow at 5 threads and other
checks at up to 4 threads ran on the same 15 cores meanwhile, so these are
the times of a loaded machine ([runs/ci_time.rst](runs/ci_time.rst)). A
clean clone of 92c28d8 passed the same way in 13 min 51 s (4 of 4), beside a
flow at 5 threads and the 1.0 GHz own checks.

## Build and sign-off

```
make signoff
```

It builds all three configurations from a clean checkout and fails when one
of its steps fails; every step runs even when an earlier one fails. Two
chains run side by side, each at its own pinned thread count, because the
router's result depends on it:

- at 10 threads (`BASE_CORES`): the 1.0 GHz base from synthesis to GDS in
  `build/flow`, ECO round included; the 1.0 GHz block from ECO 1's patched RTL,
  from synthesis to GDS with the same settings, in `build/eco1/flow`
  (`make eco1-block`); its hand-off in `build/eco1/handoff`; the
  sign-offs of `signoff/tamworth_rms.toml` and `signoff/tamworth_rms_eco1.toml`
  into `build/signoff`; the own checks on the ECO 1 block (`build/checks`);
  and the floorplan and scan check on the base's placed design;
- at 5 threads (`GRADE_CORES`), logged in `build/signoff-1200.log`: the
  1.2 GHz grade from synthesis to GDS in `build/1200/flow`, its hand-off in
  `build/1200/handoff`, the sign-off of `signoff/tamworth_rms_1200.toml` and
  the own checks on the grade's block (`build/checks/1200`), which also
  compare its abstract and models with the 1.0 GHz block's committed views in `views/`.

`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. A release then runs
`signoff run ... --release` on the three configurations on the same build.
In the release 1.3 run (clean checkout of 9669119, on a machine of 15 cores
and 48 GB, with the two chains side by side at 10 and 5 threads and no record
of what else ran) the 1.0 GHz chain took 2 h 0 min 45 s: the base 55 min to GDS, ECO 1 10 min, ECO 1's hand-off 16, the
two sign-offs 12 each and the own checks with the floorplan check 13.5. The
grade's chain took 2 h 27 min 33 s and set the time of the whole target: 98
min to GDS, 15.5 for the hand-off, 20 for the sign-off and 13 for the own
checks ([runs/release-1.3.rst](runs/release-1.3.rst)). A second clean-checkout
run of the same commit with `NUM_CORES=10` took 4 h 50 min (17,407 s), on a
machine whose other load was not recorded, so these times hold only for an
otherwise idle machine of that size. The base's chain at 6ef8c9e took
1 h 33 min to ECO 1's hand-off at 10 threads, beside the grade's build to GDS
at 5 threads (1 h 48 min) and, for most of that time, another grade run at 5
threads and checks at 4 threads.

```
make checks GRADE=1200
```

It runs the own checks (`tests/own_checks.sh`) on a routed block and its
hand-off. Without `GRADE` they judge the base in `build/flow` and
`build/handoff` at 1.0 GHz, with logs and tables in `build/checks`. With
`GRADE=1200` they judge the 1.2 GHz grade in `build/1200/flow` and
`build/1200/handoff`, patch the reset simulation's copy of the RTL with ECO 1's
and the grade's patches, compare the grade's abstract and models with the
committed views, and write into `build/1200/checks`. The script itself reads
these variables:

| Variable | Meaning | Default |
|---|---|---|
| `CHECK_GRADE` | 1000 or 1200, which sets the pixel clock period, the halo share and the crossings' bound from `flow/grade.mk` | 1000 |
| `CHECK_FLOW` | flow folder of the routed block | `build/flow` |
| `CHECK_HANDOFF` | the block's hand-off folder | `build/handoff` |
| `CHECK_FLOORPLAN` | floorplan database that the outline is judged on | `2_floorplan.odb` of `CHECK_FLOW` |
| `CHECK_RTL_PATCH` | patches of the RTL, model and testbench, in the order they are applied | none |
| `CHECK_RELEASE_VIEWS` | views folder that the hand-off's abstract and six models must match pin for pin (`pin_match_release`) | none, and the check is not run |
| `CHECK_OUT` | folder of the logs and tables | `build/checks` |

The targets that change with the grade:

| Check | 1.0 GHz | 1.2 GHz |
|---|---|---|
| `halo_budget` | every halo input and output at most 350 ps inside the block at SS | at most 250 ps |
| `abutted_timing` | three instances flat at 1,000 ps, middle clocks 50 ps early and late, setup at SS and hold at FF across the seams | the same at 833 ps |
| `idle_power` | standard-cell idle power at most 12% of full load, simulated and reported at 1,000 ps | the same at 833 ps |
| `views_timing` | model arcs within 10 ps of the block at 1,000 ps | the same at 833 ps |
| `pin_match_release` | run when `CHECK_RELEASE_VIEWS` is set | every pin's shapes, layer and direction, and the pin order, equal to release 1.2's abstract and models in `views/` |

The clock tree (at most 350 ps insertion and 80 ps skew at every corner with
the SRAM pins, every register and SRAM clock pin's slew at most 54 ps at TT),
the Vt mix (SLVT at most 25% of cells, LVT and RVT printed beside it), the
outline, the abutment pin pairs and the views' ports are judged alike in both
grades.

```
make handoff
```

It builds the hand-off folder `build/handoff` from the routed database in
`build/flow` (set `BUILD` for another flow folder, such as `build/eco1/flow`, or
`HANDOFF` for another hand-off folder). The folder holds the GDS, the LEF abstract, a late and an
early Liberty model at SS, TT and FF, the netlist with and without fill, tap
and decap cells, the SPEF of each corner, stand-alone constraints of `func`
and `shift` at each corner and the pin-match table, and `manifest.csv` lists
each file with its corner, mode, command and sha256. The target ends by timing
the netlist with the hand-off constraints and with the project's own, and fails
when they differ by more than 1 ps. `make release-views` then copies, from the
ECO 1 block's hand-off, the abstract, the models, the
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
