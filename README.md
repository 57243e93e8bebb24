# Tamworth-RMS

Tamworth-RMS is the Tetra2 remosaic engine of a 200-megapixel sensor's logic
die. It turns one 2,040-column stripe of a color filter that repeats in 4x4
same-color clusters into standard Bayer at one pixel per clock, with a latency
of six line times plus 48 clocks. Eight abutted instances cover the array's
16,320 columns and trade four edge columns a row with their neighbors. The
block, `tamworth_rms`, is hardened flat on ASAP7 with nine `fakeram7_256x256`
SRAMs (five hypotheses, `NUM_HYP` = 5), in two speed grades of one outline and
one pin list: 1.0 GHz (release 1.2's ECO 1 block) and 1.2 GHz.

![Routed 1.2 GHz grade of release 1.3](runs/release-1.3-1200.png)

## Toward release 1.4: the grade under the coupling bound

Release 1.3 is still the signed-off release. The sign-off grounds every
coupling capacitor once and analyzes no crosstalk, so the grade's thin margins
(+4.3 ps of setup at SS, +2.7 ps of hold at FF) say nothing about a neighbor
that switches against a path. `make coupling-bound` now times a routed block
under a worst-case coupling bound: early paths read the extraction with every
coupling capacitor removed, late paths with it doubled, the outside of every
port stays at the nominal mean clock arrival, and the halo seams are timed flat
with three instances ([runs/coupling_bound.rst](runs/coupling_bound.rst)). It
fails the grade below 0 ps and only reports ECO 1's block.

| Block (check at 39aa01b, blocks rebuilt at 6ef8c9e) | Setup at SS, nominal / bound | Hold at FF, nominal / bound | Seams, hold at FF, bound |
|---|---|---|---|
| 1.0 GHz ECO 1 block | +49.2 / -137.7 ps (66 endpoints, TNS -2,490.7 ps) | -0.6 / -24.7 ps (408 endpoints) | +11.0 ps |
| 1.2 GHz grade of release 1.3 | -4.9 / -234.3 ps (535 endpoints, TNS -25,763.2 ps) | -0.6 / -36.4 ps (459 endpoints) | -7.3 ps |

The nominal column keeps every coupling capacitor, where the sign-off drops
those under 0.1 fF, and reads the ports against the mean arrival rather than
a reference register, so it differs from the sign-off's figures. OpenSTA's
`read_spef -coupling_reduction_factor` takes every factor but 0 as 1, so the
bound is read from a copy of the extraction with the coupling doubled; a
reading with the factor of 2 gave the grade -12.3 ps of setup, the early side
only.

Done so far, each at its cause (the review table is
[doc/design_review.rst](doc/design_review.rst), K1 to K6 and M1 to M12):

- K1: the check above, and the plan's section "Closing under the coupling
  bound" in [doc/plan.rst](doc/plan.rst), with the budget by class.
- K2: the grade's route stage checks the die for corners between two nets
  after its own detailed route and after the ECO round's, by the database's
  escaped names, blocks a corner that survives a round and fails on one that
  remains. In the grade's rebuild of 2026-12-24 the route stage took 20
  corners to 0 in one round ([runs/corner_repair.rst](runs/corner_repair.rst)
  has the first run, on release 1.3's rebuilt grade).
- K3: every setup repair of the grade runs without SLVT before it runs with
  every flavor (`flow/vt_order.tcl`); the repair after the tree now makes
  2,899 swaps to LVT first.
- K4: every run time below names the machine and what ran beside it.
- K5 and K6: the check lists the north input and the read-data select as
  classes of their own, nominally and under the bound.
- M1: the ECO round repairs hold under the bound in a session for each
  corner, FF then SS, with every port's outside at the nominal mean arrival
  as the check holds it (`flow/eco_corner.tcl`, `flow/fixed_arrival.tcl`),
  and applies the sessions' netlist edits. On the grade's routed database its
  FF session read the check's figures (-28.7 ps, 324 endpoints) and closed
  them to +3.0 ps.
- M6, in part: the round stops at 933 hold buffers (422 new ones in that
  run), taking out the new ones with the most hold slack through them.
- M2 and the first attempt at setup under the bound: the SS session repairs
  setup under the bound after the hold buffers, which took its reading from
  -139.2 to -39.9 ps by resizing alone, none of it to SLVT.

Open:

- The grade does not reach a final database at HEAD, so `make signoff` at
  HEAD does not sign it off. In every rebuild so far the ECO round's
  incremental route stopped on one scan-enable pin (DRT-1231 at
  `g_hyp[1].u_recon_newest.g_slot[1].product_a[11]$_DFF_P_/SE`), and every
  route after it settled at 892 or 1,423 violations between the wires that
  the round keeps and the new hold buffers' pins; a route that leaves a
  violation now stops the stage. Routing past the pin and opening the 1,002
  nets of the violations left the same 1,423, so their cause lies in where
  the new cells stand. Both causes are open
  ([runs/grade-1200-bound.rst](runs/grade-1200-bound.rst), runs E to H).
- Under the bound, after that route, the grade read -15.5 ps of hold at FF
  (28 endpoints) and -91.2 ps of setup at SS in the ECO round's own sessions
  (run F). Before the round, on the route stage's database,
  `make coupling-bound` read -140.7 ps of setup at SS (348 endpoints) and
  -28.7 ps of hold at FF. Spacing on the long nets of near-critical paths
  (run G) has not finished its route, and cloning `fetch_word` and the grade
  patch are not made.
- The views and record of the grade are still release 1.3's, so
  `signoff/pending` lists them and the bound for the grade.
- ECO 1's block fails the bound (the table above; a rebuild of 2026-12-24
  read the same figures). Its base layers are fixed, so a fix is a later
  metal-only job. The 1.0 GHz chain, rebuilt from a clean clone at 1cf926a,
  is still `SIGNOFF PASS` for both configurations with its record and views
  unchanged.

## Release 1.3

Release 1.3 adds a 1.2 GHz speed grade, `tamworth_rms_1200`, beside release
1.2's 1.0 GHz block. The grade has release 1.2's function (the frozen RTL
with ECO 1's patch, synthesized on new base layers), a pixel clock of
0.833 ns, and the same outline, pins, layers, port list and pin order, so
that it takes the 1.0 GHz block's place in the array. Release 1.2's two
configurations, `tamworth_rms` (the base) and `tamworth_rms_eco1` (ECO 1),
stay buildable and signed off at HEAD beside it.

Release 1.3 is commit 9669119, and it is signed off: a clean checkout of
exactly that commit, with an empty build folder, ran `make signoff` to exit 0
in 2 h 27 min 33 s (15 cores and 48 GB, its two chains side by side at 10 and
5 threads; what else ran on the machine then was not recorded) and then `signoff run ... --release` on the three
configurations, each to `SIGNOFF PASS` with nothing pending: `tamworth_rms`
(29 passed), `tamworth_rms_eco1` (31 passed) and `tamworth_rms_1200` (30
passed), with the own checks passing on both hand-off blocks (11 of 11 on
ECO 1, 12 of 12 on the grade). The record is
[runs/release-1.3.rst](runs/release-1.3.rst).

The two grades side by side. The release run repeated each sign-off's
figures digit for digit; the rest come from the closing builds (the grade's:
[runs/grade-1200.rst](runs/grade-1200.rst)):

| Figure | 1.0 GHz, release 1.2 ECO 1 block | 1.2 GHz grade | Source |
|---|---|---|---|
| Pixel clock | 1.000 ns | 0.833 ns | specification |
| Setup at SS (func) | +49.9 ps | +4.3 ps (`u_sequencer.fetch_word[8]` to `u_line_store.read_stage[149]`) | signoff `slack` |
| Hold at FF | +5.7 ps | +2.7 ps (`halo_e_in_pixel[1]`) | signoff `slack` |
| Standard cells over the workload, TT | 13.81 mW, 13.81 pJ a pixel | 16.68 mW, 13.89 pJ a pixel | signoff `power`, `make power-split` |
| With the SRAMs | 32.53 mW | 38.89 mW | signoff `power` |
| Full load (busy) and idle, standard cells | 18.655 mW, idle 8.6% | 22.577 mW, idle 8.5% | `tests/idle_power.tcl` |
| Standard-cell leakage, SS | 0.172 mW | 0.471 mW | `make power-split` |
| Vt mix (SLVT, LVT, RVT) | 0.82%, 1.04%, 98.14% | 8.13%, 1.11%, 90.76% | `tests/vt_mix.tcl` |
| Standard cells routed, with spares | 37,968, 544 spares | 37,977, 544 spares (1.43%) | signoff `placement`, `flow/spares.tcl` |
| Standard-cell area without and with the spares | 5,653.9 and 5,710.4 um2 | 5,629.3 and 5,685.8 um2 | signoff `placement`, odb count |
| Hold buffers | 480 | 574 | `flow/hold_classes.tcl` |
| Clock insertion to the flops, SS, TT, FF | 299.3, 224.9, 185.8 ps | 310.8, 234.3, 195.5 ps | `tests/clock_tree.tcl` |
| Clock skew with the SRAM pins, SS, TT, FF | 54.9, 42.6, 37.2 ps | 68.5, 53.6, 48.2 ps | `tests/clock_tree.tcl` |
| Clock pin slew, TT | 41.9 ps | 48.7 ps | `tests/clock_tree.tcl`, signoff `clocks` |
| Halo links inside the block, SS | outputs 169.0 ps, inputs 224.2 ps | outputs 189.7 ps, inputs 218.5 ps | `tests/halo_budget.tcl` |
| Three instances abutted, middle clocks 50 ps early or late | setup +551.9 ps, hold +31.3 ps | setup +369.5 ps, hold +17.9 ps | `tests/abutted_timing.tcl` |
| Static IR drop, VDD and VSS | 0.38%, 0.35% (1.5 mW an SRAM) | 0.47%, 0.40% (1.8 mW an SRAM) | signoff `ir` |
| Throughput and latency | 1,000 pixels per 1,000 clocks, 15,408 clocks | the same at 0.833 ns | bench `workload` |

The 1.0 GHz column is release 1.2's release run of b4a6bb6, except leakage
and hold buffers (its closing build). The grade's column is its closing
build (sign-off with `--record` and the own checks on its hand-off), whose
sign-off figures and own checks the release run of 9669119 repeated.

Targets of release 1.3 (the locked limits are the specification's; the rest
are the project's own):

| Target | Measured | Status | Source |
|---|---|---|---|
| `tamworth_rms_1200` at `SIGNOFF PASS`, every own check passing on its hand-off block; `tamworth_rms` and `tamworth_rms_eco1` still at `SIGNOFF PASS`; the locked testbench on the base, the patched one on ECO 1 and the grade | release run of 9669119: `SIGNOFF PASS` with `--release` for `tamworth_rms` (29 passed), `tamworth_rms_eco1` (31 passed) and `tamworth_rms_1200` (30 passed); own checks 11 of 11 on the ECO 1 block and 12 of 12 on the grade; the locked bench passes on the base and the patched one on ECO 1 and on the grade at 0.833 ns | met | signoff, `tests/own_checks.sh` |
| Drop-in: outline, 116 pins (place, layer, direction) and pin order equal release 1.2's views | 116 LEF pins and 124 ports in each of six models alike, size 345.6 x 172.8 um, supply straps included | met | `tests/pin_match_release.tcl` |
| Every halo input and output at most 250 ps inside the block at SS; three grade instances abutted at 0.833 ns with the middle one's clocks 50 ps early or late | outputs 189.7 ps, inputs 218.5 ps; seams setup +369.5 ps (SS), hold +17.9 ps (FF) | met | `tests/halo_budget.tcl`, `tests/abutted_timing.tcl` |
| Clock tree within 350 ps insertion and 80 ps skew at every corner with the SRAM pins; every clock pin's slew at most 54 ps at TT | 310.8 ps and 68.5 ps at most (SS); 48.7 ps at TT | met | `tests/clock_tree.tcl` |
| SLVT at most 25% of cells, LVT and RVT beside it | 8.13%, LVT 1.11%, RVT 90.76% | met | `tests/vt_mix.tcl` |
| Idle power at most 12% of full load at 1.2 GHz | 8.5% (1.914 of 22.577 mW) | met | `tests/idle_power.tcl` |
| Standard cells over the workload at TT at most 20.57 mW at 1.2 GHz (release 1.0: 17.146 mW at 1.0 GHz), full load beside it | 16.68 mW; full load 22.577 mW | met | signoff `power`, `make power-split` |
| Standard-cell leakage at SS at most 0.997 mW | 0.471 mW, 0.378 mW of it in 3,088 SLVT cells | met | `make power-split` |
| Standard-cell area at most 5,800.7 um2 without the spares; spares 1 to 2%; at most 933 hold buffers | 5,629.3 um2; 544 spares, 1.43%; 574 hold buffers | met | signoff `placement`, `flow/hold_classes.tcl` |
| One pixel per clock and latency within 15,408 clocks at 0.833 ns | 1,000 per 1,000 clocks, 15,408 clocks (bench at 834 ps) | met | bench `workload` |

Closed in this release (the review table is [doc/design_review.rst](doc/design_review.rst)):

- F5: release 1.3 ran whole at one commit. The closing runs' views and
  `runs/signoff.csv` were committed first, and the clean-checkout
  `make signoff` and `--release` ran on exactly that commit.
- F6: the router's rule check ran over the whole routed block of release 1.2
  and of the grade, classed by type, layer and net
  ([runs/rule_check.rst](runs/rule_check.rst)). Most markers have one net on
  both sides and are no break by the deck; the corners of two nets that the
  detailed router leaves 19.7 nm apart (29 in release 1.2's base) are routed
  again in the grade's ECO round, and 5 remain there.
- F7: CI places only the grade and runs each bench once: 13 min 43 s on a
  clean clone of cba9772 and 13 min 51 s on one of 92c28d8
  ([runs/ci_time.rst](runs/ci_time.rst)).
- F8: every figure of the README and the plan names the run that made it.
- G1 to G5 and H1 to H9 of the grade's plan review, as the review table
  gives them.

Open:

- The grade keeps only +4.3 ps of setup at SS and +2.7 ps of hold at FF.
  The sign-off does not analyze crosstalk; release 1.2's clock coupling
  bound ([runs/clock_coupling.rst](runs/clock_coupling.rst)) was not rerun on
  the grade.
- The grade's corner repair looks nets up by unescaped names, so it skipped
  3 corners on nets with bus indices; 5 corners of two nets 19.7 nm apart
  remain in the grade, against 29 in release 1.2's base. Neither the deck nor
  the sign-off judges them. Mending the lookup changes the grade's build and
  views and was left to the grade's next build.
- Setup repair chose SLVT for almost every flavor swap, so LVT stayed near 1%
  against the plan's 20 to 35%; leakage at SS rose from 0.172 to 0.471 mW,
  within the target.
- SRAM figures rest on the typical-only view and are estimates.

Releases:

| Release | Commit | Setup, SS | Hold, FF | Standard cells over the workload, TT | Leakage, SS | Hold buffers | Cells, routed, with the SRAMs | Standard-cell area |
|---|---|---|---|---|---|---|---|---|
| 1.0 | 4935f63 | +144.2 ps | +4.0 ps | 17.146 mW (35.87 mW with the SRAMs) | 0.997 mW | 1,866 | 39,086 | 5,800.7 um2 |
| 1.1 | cda844a | +10.5 ps | +5.1 ps | 13.201 mW (31.92 mW with the SRAMs) | 0.153 mW | 383 | 37,154 | 5,612.6 um2 |
| 1.2 | b4a6bb6 | +49.9 ps | +5.7 ps | 13.81 mW (32.53 mW with the SRAMs) | 0.172 mW (spares 0.0008) | 480 | 37,977, 544 of them spares | 5,653.9 um2 (5,710.4 with the spares) |
| 1.3, 1.2 GHz grade | 9669119 | +4.3 ps | +2.7 ps | 16.68 mW at 1.2 GHz (38.89 mW with the SRAMs) | 0.471 mW (spares 0.0008) | 574 | 37,986, 544 of them spares | 5,629.3 um2 (5,685.8 with the spares) |

Release 1.3's 1.0 GHz block is release 1.2's, unchanged. Each row holds the
figures of that release's run record. Release 1.2's row comes from its
release run of b4a6bb6, except the leakage and the hold buffers, which
`make power-split` and `flow/hold_classes.tcl` gave on the closing build's
base. Release 1.1's leakage, hold buffers and cells come from the power and
area recovery's closing run (146208d), which its release run repeated.
Release 1.3's row is the grade's closing build, whose sign-off figures the release run of 9669119 repeated.

## Release 1.2

Release 1.2 is commit b4a6bb6, and it is signed off: `SIGNOFF PASS` for both
of its configurations. Its base, `tamworth_rms`, is release 1.1's block with
spare cells and a spacing rule for the clock trunk in the base layers, and
with the halo inputs and the clock slew mended at their causes. ECO 1,
`tamworth_rms_eco1`, is a metal-only change on the base's routed database:
in a frame whose threshold is 511, every output pixel is the non-directional
hypothesis' value (interface specification, configuration fields). The
hand-off and the committed views are the ECO 1 block's. A clean clone ran
`make signoff NUM_CORES=10` and then `signoff run ... --release` on both
configurations, with nothing pending. The record is
[runs/release-1.2.rst](runs/release-1.2.rst).

The block goes to chip integration as the hand-off folder that `make handoff`
builds from the ECO 1 block (GDS, LEF abstract, a late and an early Liberty
model at SS, TT and FF, both netlists, SPEF, stand-alone constraints of `func`
and `shift`, pin match). The abstract, the models, the constraints and the pin
match are committed in `views/`, and the 1.2 GHz grade's, from
`make handoff GRADE=1200`, in `views/1200/`. The integration notes
([doc/integration.rst](doc/integration.rst)) give abutment, clocks, supplies,
reset, scan and blockages, and say what the sign-off did not judge.

Targets of release 1.2, which are the project's own and not limits of the
specification:

| Target | Release 1.1 (cda844a) | Release 1.2 (release run of b4a6bb6) | Source |
|---|---|---|---|
| Both configurations at `SIGNOFF PASS`, every own check passing on the hand-off block, the locked testbench passing on the base unchanged | one configuration | met: `SIGNOFF PASS` with `--release` for `tamworth_rms` (29 passed) and `tamworth_rms_eco1` (31 passed); 11 of 11 own checks on the ECO 1 block; the locked testbench passes on the base and the patched one on ECO 1 | signoff, `make checks` |
| ECO 1 metal-only by `[frozen]`, M6 to M9 unchanged | no ECO | met: ports, pins, pin order, outline, base layers, clock tree and M6 to M9 with 0 changes; 0 cells added, removed, moved or resized | signoff `frozen`, `flow/eco1_check.tcl` |
| `nets_rerouted` equal to the nets that the ECO script lists | no ECO | met: 62 rerouted, 62 listed (26 new, 29 joined, 7 tie nets opened) | signoff `frozen`, `eco1_nets.txt` |
| Trunk rule held, 0 misses in a fresh router session on both final databases | no rule | `clock_trunk` on 92 nets; 0 misses after the router's 64 iterations, on the closing build's base and its ECO 1 database (met) | `flow/reroute_study.tcl` |
| Every halo input at most 300 ps | 339.5 ps | 224.2 ps at most (`halo_e_in_pixel[0]`), `halo_e_in_valid` 221.3 ps (met) | `tests/halo_budget.tcl` |
| Every clock pin's slew at most 54 ps at TT | 57.8 ps | 41.9 ps at TT (met); 55.3 ps at SS and 37.6 ps at FF beside it, not traced to a run of the release | signoff `clocks`, `electrical` |
| Spare cells 1 to 2% of the standard cells, area and leakage stated | none | 544 cells in 34 clusters, 1.5% at placement and 1.45% routed; 56.5 um2; 0.0008 mW at SS (closing build) | `flow/spares.tcl`, `tests/floorplan_check.tcl`, `flow/power_split.tcl` |
| Leakage at SS at least 40% below release 1.0 (0.997 mW) | 0.153 mW | 0.172 mW on the closing build, 82.7% below (met) | `flow/power_split.tcl` |
| Busy power at least 10% below release 1.0 (23.055 mW) | 17.902 mW | 18.655 mW, 19.1% below (met) | `tests/idle_power.tcl` |
| At most 933 hold buffers | 383 | 480 on the closing build (met) | `flow/hold_classes.tcl` |
| Standard-cell area at most 5,800.7 um2 without the spares | 5,612.6 um2 | 5,653.9 um2 (met); 5,710.4 um2 with the spares | signoff `placement` |
| Idle power at most 12%, clock tree within 350 ps and 80 ps at every corner with the SRAM pins | 7.8%; 321.6 ps, 65.2 ps | 8.6% (met); insertion to the flops at most 299.3, 224.9 and 185.8 ps and skew with the SRAM pins 54.9, 42.6 and 37.2 ps at SS, TT and FF (met) | `tests/idle_power.tcl`, `tests/clock_tree.tcl` |
| Outline, pins and views' ports unchanged | met | met: die 345.6 x 172.8 um, 116 pins at the same places and layers, 116 of 116 ports alike in the abstract, models and netlist | `tests/pin_match.tcl`, signoff `frozen` |

Closed in this release:

- F1: spare clusters of 15 RVT gates and a tie cell, placed after global
  placement by `flow/spares.tcl` on a grid over the rows and at the select,
  configuration, sequencer and homogeneity units. No flop. The CI floorplan
  check holds their count, mix, ties and spread.
- F2: the trunk carries `clock_trunk`, twice the kit's spacing on M4 to M7 and
  the kit's spacing on M1 to M3, where release 1.0's fresh-session misses lay
  at the buffer pins. The route stage, the ECO round and ECO 1 hold it, and a
  fresh router session reads 0 misses on both final databases. With the clock
  nets' coupling counted twice or not at all, hold at FF keeps at least
  +1.8 ps, against -1.5 ps on release 1.1
  ([runs/clock_coupling.rst](runs/clock_coupling.rst)).
- F3: the east halo leaf hung 135 um off its branch buffer, which put its
  registers' clock 66 ps after the reference at FF (placement estimate of the
  release 1.1 rebuild) and made hold repair put two `HB4xp67` before the east
  valid input in release 1.1. Leaves farther than 60 um from their driver are
  now repeated.
- F4: leaves take at most 20 sinks.
- ECO 1 is built by make from the base's routed database as a metal-only
  stage, with its own sign-off configuration, and never routes nets that it
  did not change.

Open: the weaknesses listed under the targets table.

The RTL is frozen: it has not changed since commit e4e97a3, and a change now
needs a reason from a report, a review or a failing test. No power report of
this release gave one, and the power and area recovery study found only 127
registers idle over the workload on release 1.0's block (0.111 mW). The die
and core are set as coordinates in `flow/floorplan.tcl`.

## Targets and results

This table is the 1.0 GHz block's. Its figures come from the release 1.2 run
of the ECO 1 block (commit b4a6bb6,
[runs/release-1.2.rst](runs/release-1.2.rst)), unless the row names another
run. The base's own sign-off figures equal them where ECO 1 does not reach.
The 1.2 GHz grade's figures are in the release 1.3 section above.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Pixel clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | Routed, extracted: setup +49.9 ps (func SS, `g_hyp[2].u_homog.difference[85]`), +186.3 ps (shift SS); hold +5.7 ps (FF, a scan link into `u_line_store.column_pixels[61]`) | signoff `slack` |
| Throughput | one pixel per clock, at least 1,000 pixels per 1,000 clocks | 1,000 | bench `workload` |
| Latency | at most 15,408 clocks | 15,408 | bench `workload` |
| Size | about 50,000 cells, 3 to 5 hypotheses | 35,833 cells at synthesis for the base and 35,668 for ECO 1's patched RTL (both sign-offs of the release run); 37,968 standard cells routed besides the nine SRAMs, 544 of them spares and 480 hold buffers (closing build); `NUM_HYP` 5; count by unit in [doc/plan.rst](doc/plan.rst) | signoff `size`, `placement`; `flow/hold_classes.tcl` |
| Outline | 2:1 at 53% starting utilization | die 345.6 x 172.8 um (`die_area_um2` 59,720), 53.02% | signoff `goals`, `tests/outline.tcl` |
| Vt mix | SLVT at most 25% of cells | SLVT 0.82%, LVT 1.04%, RVT 98.14% (spares counted, all RVT) | `tests/vt_mix.tcl` |
| Abutment pins | each west pin at its east partner's offset and layer | 25 of 25 pairs on the database and on the LEF; 116 of 116 ports agree across LEF, six Liberty models and netlist | `tests/pin_match.tcl` |
| Halo links | 350 ps each side, three instances abutted | outputs at most 169.0 ps, inputs at most 224.2 ps (SS); three instances flat with the middle one's clocks 50 ps early or late: setup +551.9 ps (SS) and hold +31.3 ps (FF) across the seams | `tests/halo_budget.tcl`, `tests/abutted_timing.tcl` |
| Layers | signals M1 to M7, power M8 and M9 | no signal above M7, no supply above M9 | signoff `routing`; `tests/floorplan_check.tcl` on the placed block in CI |
| Clock tree | at most 350 ps insertion, 80 ps skew, every corner | insertion to the flops at most 299.3 ps (SS), 224.9 (TT), 185.8 (FF); skew 54.9, 42.6 and 37.2 ps with the SRAM pins; clock slew 41.9 ps (TT), port skew 16.2 ps | `tests/clock_tree.tcl`, signoff `clocks` |
| Idle power | at most 12% of full load | 8.6% (1.601 of 18.655 mW of the standard cells, routed) | `tests/idle_power.tcl` |
| Static IR drop | at most 2% per rail | VDD 0.38%, VSS 0.35% (SRAM power estimated) | signoff `ir` |
| Layout rules | deck, routing and LVS clean | 0 judged markers, 0 routing misses, 0 opens and shorts; the GDS holds every wire | signoff `drc`, `routing`, `lvs` |
| Liberty views | SS, TT and FF, arcs within 10 ps of the block | a late and an early model at each corner; every late arc within 1.5 ps and every early arc within 0.1 ps | `make handoff`, `tests/views_timing.tcl` |
| Hand-off constraints | stand alone, no helper | worst setup and hold of both modes at every corner equal to the project's own | `tests/handoff_sdc.tcl` in `make handoff` |
| Scan | sixteen chains, shift through every chain | 16 of 16 chains shift, longest 445 flops | `tests/scan_shift.sh` |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches (ECO 1's patched RTL) | signoff `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 on the patched RTL | signoff `mutants`, [runs/function.rst](runs/function.rst) |

`runs/signoff.csv` holds both configurations' figures, written by
`signoff run --record` in the release run.

Known weaknesses:

- Hold at FF is still +5.7 ps, on a scan link. With every clock net's
  coupling counted as zero it falls to +1.8 ps
  ([runs/clock_coupling.rst](runs/clock_coupling.rst)); the sign-off does not
  analyze crosstalk.
- The SRAM clock schedule could not be moved earlier within the 80 ps skew
  at SS ([runs/power_recovery.rst](runs/power_recovery.rst)).
- SRAM figures rest on the typical-only view and are estimates.
- Eleven spare clusters (the far grid points and most pin-channel ones) stand
  where placement left almost no logic, and 37 spares of the kinds that ECO 1
  needs lie within 25 um of the select registers. Neither count is traced to
  a run of the release. ECO 1 used 26 spares in the release run.
- ECO 1's route holds every other net as fixed shapes, which carry no
  corner-to-corner spacing in the router. The stage finds such misses with a
  rule check and routes again with keep-outs; in the release run the first
  route left 8, the second none.
- The release run built the base at commit a43afd9 and ran `make signoff` at
  95a7f12, which differs only in ECO 1's rule check and documents; the
  views and record it produced were committed as b4a6bb6, on which
  `--release` ran.
- Mutant survivors 104 and 107 are unproved ([runs/function.rst](runs/function.rst)).
- CI places only the 1.2 GHz grade, so a change that breaks only the base's
  placement shows first in `make signoff`.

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
  compare its abstract and models with release 1.2's views.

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
