Design review
=============

The plan was reviewed against the requirements before design work, by readers
who had no part in it. They worked concrete cases through it and reported only
faults they could show. A second reading of the plan later added R13 to R16,
a reading of the power recovery plan for release 1.1 added R17 to R24, and
release 1.2 added F1 to F4 (findings on release 1.1) and E1 to E20 (a
reading of the plan for spare cells, the trunk rule and ECO 1). Release 1.3
added F5 to F8 (findings on release 1.2), G1 to G5 (a reading of the 1.2 GHz
grade's plan before its limits were fixed) and H1 to H9 (a reading of the
grade's plan in this specification). The work on the coupling bound added K1
to K6 (findings on release 1.3) and M1 to M12 (a reading of the plan's section
on closing under the bound). The reset-pair mend added P1 to P3 (findings on
release 1.3) and P4 to P11 (a reading of the mended plan's configuration
handshake and resets).
Each row gives the failing case, its severity, the fix now in the design (or
the reason for none) and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An update 100 ns before a frame start reaches instances 0 to 4 before
       it and 5 to 7 after it, because the ring takes 140 ns end to end. If it
       turns bypass on, three stripes leave six lines after the others.
     - serious
     - The host issues no update in the line time before a frame start.
     - ``tests/run_abutted.sh``: updates just before the guard window and just
       after the frame start; ``+fault=guard`` shows the split.
   * - R2
     - Row 0 leaves at line 6 and its kernels need rows -5 to -1, which came
       from SRAM words of the previous frame or from unknown values after
       power-up.
     - serious
     - The window's row select puts fill rows in place of rows outside the
       frame, built only from rows already received and keeping each color.
       The count leaves rows outside the frame out.
     - Bench runs ``phases`` (both halves) and ``workload``: first frame after
       power-up, first and last six rows at every phase.
   * - R3
     - With a toggle handshake reset to 0 in each domain, a pixel reset after
       two updates gives defaults and after one restores the last
       configuration.
     - serious
     - Four-phase handshake whose levels clear only through their own
       domain's reset. A pixel reset requests the holding register again, and
       a ring reset alone sends nothing.
     - Bench runs ``reset_pixel`` and ``reset_ring``, each reset alone after one
       and after two updates.
   * - R4
     - A second update while the pixel domain is in reset was dropped, while a
       read-back of the ring showed it.
     - serious
     - Every update goes into a staging register, the last one wins, and it
       is loaded into the holding register whenever no transfer is in flight.
     - Bench run ``ring``: two updates while the pixel domain is in reset, two
       within one frame.
   * - R5
     - Synchronous resets behind a gate that opens only for lines never see a
       clock edge during reset.
     - serious
     - Every clock gate is forced open while its domain's synchronized reset is
       asserted, and a reset lasts at least two clocks.
     - ``tests/reset_xcheck.sh`` (four-state, gated clocks watched), bench run
       ``reset_pixel`` with a reset in mid-line.
   * - R6
     - The stock grid put straps on M2, M5, M6 and M7, which are signal layers
       here, and would block 8% of M5 and 15% of M6 in the center.
     - serious
     - Straps on M8 and M9 only, with cell rails and via stacks below.
     - ``tests/floorplan_check.tcl`` in CI.
   * - R7
     - Two instances that each spend 600 ps on their side of a halo link pass
       their own checks and need 1,200 ps against 970 ps when abutted.
     - moderate
     - At most 350 ps from clock to a halo output pin and from a halo input
       pin to its register, with the halo registers at the pins.
     - Own halo budget script on the routed block, flat timing of three
       instances.
   * - R8
     - The 3x3 count at own columns 0 and 2039 needed stripe columns -1 and
       2048, which no instance sends.
     - moderate
     - The count takes only neighbors inside the own columns.
     - Bench runs ``phases`` (columns 0 and 2039 at every phase),
       ``tests/run_abutted.sh`` (720 seam pixels).
   * - R9
     - An odd SRAM count had no place in the paired row.
     - moderate
     - The odd hypothesis SRAM stands alone at the east end with its own
       channel. Five is chosen only after a global route at five.
     - Sizing record (``runs/sizing.rst``): global route at five with no
       overflow.
   * - R10
     - 50 ps of hold on each of about 2,000 SRAM inputs would need 4,000 to
       10,000 buffers.
     - moderate
     - The SRAM clock pins are scheduled early within the skew target, and
       the remaining buffers are budgeted in the pin channels.
     - Clock tree and hold figures of the first full run.
   * - R11
     - The kit's SRAM view charges 1.345 pJ on every clock edge, so an
       ungated SRAM draws about 2.7 mW at 1 GHz.
     - minor
     - Each SRAM's clock is gated by its own access.
     - Power report of the first full run.
   * - R12
     - The block's 2% IR budget leaves nothing for the chip's grid above it.
     - not taken
     - The block has one level, and 2% is its own requirement at its M9
       pins. The integration notes give the measured drop.
     - IR result of the first full run.
   * - R13
     - Halo and ring registers face each other across the abutment with 0 ps
       of minimum input and output delay, so the only hold margin is the
       launching flop's clock-to-output. A receiving instance whose clock
       arrives 60 ps late takes the next pixel.
     - serious
     - The integration notes bound the clock skew between neighbors for both
       clocks, and the halo and ring ports carry that much negative minimum
       delay in the constraints.
     - Hold at FF in sign-off, flat three-instance timing with clocks offset
       both ways.
   * - R14
     - An update issued 100 ns before frame N, meant for frame N+1, is legal
       under a rule that only guards the target frame, and still splits frame
       N between two configurations.
     - serious
     - No update in the line time before any frame start, whatever frame it
       is meant for.
     - Interface specification, ``tests/run_abutted.sh +fault=guard``.
   * - R15
     - A frame that starts right after a pixel reset ran on the defaults,
       because the reload handshake takes 20 to 40 clocks.
     - serious
     - The pixel domain stays in reset until the reload is complete, and its
       inputs are accepted from the 128th clock edge after the reset input
       rises.
     - Bench run ``reset_pixel``: frame start at edge 128 after a pixel reset,
       on a non-default configuration.
   * - R16
     - A ring reset cleared the holding register, so a later pixel reset
       reloaded cleared values.
     - serious
     - The staging and holding registers clear only while both domains are in
       reset.
     - Bench run ``reset_ring``: ring reset followed by a pixel reset.
   * - R17
     - Hold repair at FF may put an RVT ``HB1xp67`` to ``HB4xp67`` on a net that
       its 23 fF limit allows, but at SS its output slew reaches 322 ps at
       15 fF, over the 320 ps limit.
     - serious
     - None needed on the builds so far. On a trial build of the recovery flow
       472 of the 473 hold buffers were ``HB4xp67``, and the sign-off's slew
       and capacitance checks passed at SS, TT and FF.
     - Sign-off ``electrical`` at every corner, on each build.
   * - R18
     - The SRAM clock pins cannot move early enough to save their inputs' hold
       time: at SS only 12 ps of skew was left, and a stage less on the SRAM
       branch moves the pins about 22 ps at SS but 13 ps at FF.
     - moderate
     - Smaller leaf clusters cut the flops' skew at SS from 62 to 36 ps, which
       leaves 21 ps. A shorter branch was still no help: with a stage less on
       each run the SRAM pins came 4 ps earlier at SS and 1 ps later at FF. The
       RVT flops' longer clock-to-output and the delay cells cover the rest,
       and the SRAM inputs' hold buffers fell from 1,132 to 220.
     - ``tests/clock_tree.tcl`` at SS, TT and FF with the SRAM pins, and the
       SRAM class of ``flow/hold_classes.tcl`` (``runs/power_recovery.rst``).
   * - R19
     - Synthesis from three flavors of equal area has no reason to prefer RVT,
       and took SLVT for 4,387 gates of a trial build.
     - moderate
     - After the clock tree every gate outside the clock network is set to
       RVT, and setup repair moves only the gates of missing paths.
     - ``tests/vt_mix.tcl`` (SLVT 0.76% in release 1.1) and the flavor table
       of ``flow/power_split.tcl``.
   * - R20
     - The SRAM view is typical only, so a path closed near 0 ps at SS would
       fail by 80 to 100 ps on an SRAM that is as much slower at SS as the
       kit's cells.
     - moderate
     - The repair that moves gates to RVT derates the SRAMs' arcs and checks by
       1.4 and keeps an 80 ps margin. SRAM figures remain estimates.
     - ``flow/sram_slow_study.tcl`` on the routed block: with the 1.4 derate
       the SRAM paths keep at least 155.7 ps at SS
       (``runs/power_recovery.rst``).
   * - R21
     - LVT leaves took the tree's insertion to 351.8 ps at SS and its skew to
       74.5 ps on the placement estimate of a trial build, with no margin for
       routing.
     - serious
     - Leaf clusters at most 30 um across: 336.3 ps and 59.0 ps on the same
       placement. The clock gates keep their flavor.
     - ``tests/clock_tree.tcl`` on the routed block at SS, TT and FF: at most
       321.6 ps and 65.2 ps in release 1.1.
   * - R22
     - The block takes the whole 2% of static IR drop, and the chip's grid
       adds its own drop at the block's pins.
     - minor
     - None in the block: the specification gives the 2% to the block, and the
       integration notes give the block's drop for the chip's budget. Lower
       power lowers it.
     - Sign-off ``ir``.
   * - R23
     - Hold across an abutted seam at FF depends on the halo flops' clock
       arrival on the two sides, up to the full skew of the tree.
     - moderate
     - None new: the halo ports carry the neighbor skew in their minimum delays
       (R13), and RVT flops lengthen the clock-to-output that holds the data.
     - ``tests/abutted_timing.tcl`` at FF with the middle instance 50 ps early
       and late: +38.7 ps of hold across the seams in release 1.1.
   * - R24
     - The leakage table counted a buffer at half its leakage, because the
       timer weighs its two states as if input and output were independent.
     - minor
     - ``flow/power_split.tcl`` takes the mean leakage that the kit states for
       each cell, 0.997 mW at SS for release 1.0 against the timer's 0.660 mW.
     - ``runs/power_recovery.rst``.
   * - F1
     - Release 1.1 holds no spare cell, so ECO 1 cannot be made in metal on it.
     - serious
     - Spare clusters of 15 gates and a tie cell, placed after global placement
       by ``flow/spares.tcl``.
     - ``tests/floorplan_check.tcl`` (count, mix, spread) in CI; ECO 1's sign-off.
   * - F2
     - The 1 GHz trunk ran at the kit's minimum spacing, so a signal switching
       the other way beside it moves its arrival by an amount that nothing
       measures.
     - serious
     - Rule ``clock_trunk``, double spacing on M4 to M7 and the kit's spacing
       on M1 to M3, where release 1.0's 56 fresh-session misses lay at the
       buffer pins. Held in the route stage, the ECO round and ECO 1.
     - ``flow/reroute_study.tcl`` on both final databases;
       ``flow/clock_coupling.tcl`` before and after.
   * - F3
     - Two ``HB4xp67`` before ``u_halo.east_pin_valid`` gave 215 ps at SS, so
       the east valid input used 339.5 of its 350 ps.
     - moderate
     - The cause was the east halo leaf, hung 135 um off its branch buffer
       without a repeater, which put the register's clock 66 ps after the
       reference at FF. Leaves farther than 60 um from their driver are now
       repeated.
     - ``tests/halo_budget.tcl`` at SS, every halo input at most 300 ps.
   * - F4
     - A leaf ``BUFx6f`` driving 31 flops put their clock pins at 57.8 ps of
       slew at TT against 60.
     - moderate
     - Leaves take at most 20 sinks (``-sink_clustering_size 20``).
     - Sign-off ``clocks`` and ``electrical``; the clock pins' worst slew at
       TT, SS and FF in the release record.
   * - E1
     - A detailed route on the routed database moves neighbors and trunk wires
       whatever their wire type, and the ECO round falls back to routing every
       net.
     - serious
     - ECO 1 routes only its nets in a session where every other net is held as
       fixed shapes, and stops with an error instead of falling back.
     - ECO 1's ``frozen`` check (layers M6 to M9, base layers, clock tree).
   * - E2
     - The locked testbench programs 511 in one frame of each phase run and
       expects the horizontal hypothesis there.
     - serious
     - 511 is redefined only in ECO 1. The testbench patch changes that frame's
       expected output, and the interface and integration notes state it.
     - Locked testbench on the base; patched testbench on ECO 1;
       ``tests/threshold_510_511.sh``.
   * - E3
     - A spare flop stops the tree builder, fails the scan check outside a
       chain, and adds a sink to a frozen tree when clocked.
     - serious
     - The spare mix holds no flop.
     - ``tests/floorplan_check.tcl`` (mix).
   * - E4
     - Each spare input that an ECO uses comes off a tie net, which is then
       routed again too.
     - moderate
     - The rerouted-net target counts the connected nets and the opened tie
       nets, as the ECO script lists them.
     - ECO 1's sign-off ``nets_rerouted`` against the script's list.
   * - E5
     - Clock-pin slew is judged at TT, and the kit's SS slew is about 1.5 times
       the TT one.
     - minor
     - The slew target is 54 ps at TT, with SS and FF reported beside it.
     - Sign-off ``clocks``.
   * - E6
     - ECO 1 puts an RVT gate and a detour on the path into ``winner_value``,
       which a metal-only change cannot resize.
     - serious
     - Clusters stand at the select and output registers, and the stage picks
       the nearest free spare. The base keeps 194.8 to 262.0 ps of setup at SS
       at those ten D pins (release 1.1 rebuild, route stage).
     - ECO 1's sign-off ``slack`` at SS; the base's slack at ``winner_value``
       in the release record.
   * - E7
     - In the base, other nets can take every M2 track over an open spare
       output, and with every other net held the ECO cannot reach that pin.
     - serious
     - Tried and taken out: squares of M2 and M3 kept free over each open
       output also covered the inputs of the packed clusters, and the first
       base route stood at 734 violations after seven iterations, most of
       them tie nets shorted to the squares. The ECO stage instead takes the
       next free spare of the same kind when a pin cannot be reached.
     - ECO 1's stage routes with 0 violations and no unrouted net.
   * - E8
     - The 511 detect would drive 20 gate inputs in several clusters from one
       x1 gate.
     - moderate
     - The low-active select comes from a spare inverter beside the select
       registers. From the NAND3x1 itself the ten inputs reached 323.4 ps of
       slew at SS against 320 in the first ECO 1 sign-off.
     - Sign-off ``electrical`` on ECO 1.
   * - E9
     - A metal-only change cannot add a hold cell, and the spare mix holds
       none.
     - moderate
     - None in the mix. The new paths start at flops of the same clock and pass
       two gates.
     - Sign-off hold at FF on ECO 1.
   * - E10
     - A net that the ECO routes again on M1 to M5 loses any M6 or M7 wiring it
       had, which breaks the frozen upper layers.
     - moderate
     - The stage routes again only nets that used no M6 or M7 in the base, and
       stops otherwise. ECO 1 reads the sequencer's threshold, whose flops lie
       within 7 by 5 um.
     - ECO 1's ``frozen`` check on M6 to M9, and the stage's own check of the
       upper layers. The held wires carry no corner spacing in the routing
       session, so the stage also checks the rules with every net ordinary and
       routes again with keep-outs (8 corner misses in the first ECO 1 sign-off).
   * - E11
     - A patch with a bypass term, or one that reads another copy of the
       threshold, differs from the netlist change.
     - moderate
     - The patch reads the sequencer's threshold with no bypass term, exactly
       as the netlist does.
     - ECO 1's ``equiv`` and ``rtl`` checks.
   * - E12
     - A run of 510, 511, 510 alone misses bypass at 511 and a stale copy.
     - moderate
     - The ``threshold_switch`` run programs 510, 511, 510, 511 in bypass and
       511 again, compares every pixel with the patched model, and requires 511
       to change pixels of the first and last rows.
     - Patched testbench run ``threshold_switch``.
   * - E13
     - Global routing may put long trunk runs on M2 or M3, where the rule keeps
       only the kit's spacing.
     - moderate
     - Measured, no change needed. On the release 1.2 base
       ``flow/clock_layers.tcl`` gives the trunk 2,635 um on M4 and 1,429 um on
       M5, against 17 um on M2 and 52 um on M3, which the pin stubs take.
     - ``make clock-layers`` on the closing build's base.
   * - E14
     - The halo inputs' minimum delay could be raised to the neighbor's own
       launch time.
     - moderate
     - Not taken. The specification sets the minimum input delay at 0, so the
       fix is at the late leaf (F3).
     - ``tests/halo_budget.tcl``.
   * - E15
     - One ``TIELOx1`` ties 38 inputs, and no cluster has a tie-high.
     - minor
     - Kept. A spare inverter whose input is tied gives a constant 1 when a
       change needs one.
     - Sign-off ``electrical`` (fanout).
   * - E16
     - The plan named the threshold copy but did not show that it lines up with
       every pixel's counts.
     - minor
     - The derivation is in the plan, section ECO 1.
     - Patched testbench run ``threshold_switch``.
   * - E17
     - The spares' spread was undefined in the SRAM pin channels and in its
       measure of distance.
     - minor
     - The standard-cell area is the rows, the SRAM pin channels included. The
       floorplan check samples it every 5 um and holds every point within 40
       um in a straight line of a cluster, which is up to 57 um of wire.
     - ``tests/floorplan_check.tcl``, shown to fail on a case.
   * - E18
     - The plan stated at most 20 sinks a leaf without a check, and called the
       leaf nets short.
     - minor
     - The sentence is corrected. The leaf size is read on the routed block.
     - ``tests/clock_tree.tcl`` and the release record.
   * - E19
     - Scan capture into ``winner_value`` changes when the threshold flops hold
       ones.
     - minor
     - Stated in the plan. Shift is unchanged.
     - ``tests/scan_shift.sh`` on ECO 1.
   * - E20
     - The plan gave two cell counts for the same synthesis.
     - minor
     - The floorplan section names its earlier run.
     - Reading of the plan.
   * - F5
     - Release 1.2 built its base at a43afd9, ran ``make signoff`` at 95a7f12
       and ``--release`` at b4a6bb6. A fault that a later commit brings into a
       script that the base stage reads is never run by the release run.
     - serious
     - The closing runs' views and ``runs/signoff.csv`` are committed first,
       and the clean-checkout ``make signoff`` and ``--release`` then run on
       exactly that commit.
     - The release 1.3 record.
   * - F6
     - ECO 1's rule check reports 57 misses between held nets around the
       select registers that no sign-off check explains. If they are breaks
       in the base, a later ECO meets them; if not, the ECO stage's count means
       something other than it says.
     - moderate
     - The same check runs on the whole routed block of both grades, and its
       misses are classed by type, layer and net. Of release 1.2's 189,
       143 have one net on both sides and 29 are corners of two nets 19.7 nm
       apart, made by the detailed router, which the deck does not judge. The
       grade routes such nets again in its ECO round and keeps 5 of them
       (release 1.2's base keeps its 29); a name lookup fault of that repair
       left 3 of the 5 unrouted.
     - ``make rule-check``, ``runs/rule_check.rst``.
   * - F7
     - CI took 26.5 minutes against its 20-minute aim before the grade added
       its own bench and placement.
     - moderate
     - CI places the grade only, runs each bench once and leaves the base's
       flow to ``make signoff``. A clean clone of cba9772 passed in 13 min
       43 s, and one of 92c28d8 in 13 min 51 s.
     - The CI time in the README.
   * - F8
     - The README's size row gave commit cda844a's synthesis (35,842 cells)
       as the release's, while the release run's sign-off read 35,833 for the
       base and 35,668 for ECO 1.
     - minor
     - Every figure of the README and the plan names the run that made it.
     - Reading of the README and the plan.
   * - G1
     - North and south budgets as shares of the period would give the
       readout 333 ps at 0.833 ns, and a block that spent the rest would
       arrive 67 ps after the edge.
     - serious
     - The grade keeps the specification's port delays in ps.
     - The grade's sign-off ``sdc`` and ``slack`` checks.
   * - G2
     - An RTL change for the grade in ``rtl/`` would rebuild release 1.2's
       base and move ECO 1's tap on ``value_delay[6][4]``.
     - serious
     - A grade change is a patch on the grade's own copy, after ECO 1's.
     - Release 1.2's two sign-offs at HEAD with their record.
   * - G3
     - The crossings' bound cannot read the mode's period, since shift's
       10 ns exceeds the longest ``set_max_delay``.
     - moderate
     - ``CROSSING_DELAY`` is the grade's functional period in both modes.
     - The ``sdc`` check in both modes of both grades.
   * - G4
     - An energy target of release 1.0's full load scaled to 1.2 GHz
       (27.7 mW) would pass a grade that spends 7% more energy a pixel.
     - moderate
     - The target is the standard cells' power over the workload at TT, at
       most 20.57 mW, with full load beside it.
     - The grade's sign-off power and ``tests/idle_power.tcl``.
   * - G5
     - ECO 1's testbench and model patches were not locked, so a weaker
       ``threshold_switch`` run would judge ECO 1 and the grade.
     - moderate
     - Both patches are locked beside the testbench and model.
     - The ``lock`` check of every configuration.
   * - H1
     - The plan budgeted the seams' setup only. With the middle instance's
       clocks 50 ps late, hold at a halo input needs its data to change after
       that edge.
     - serious
     - The plan states the hold budget that the constraints already carry:
       outputs hold 50 ps past the mean arrival, inputs take data from it,
       and hold repair pads the outputs.
     - ``tests/abutted_timing.tcl`` at 0.833 ns, FF and SS, middle clocks
       50 ps early and late.
   * - H2
     - The plan kept the halo links at 350 ps and also set a 250 ps share.
     - moderate
     - The plan says that 350 ps is what each side may assume of the other,
       and the 250 ps share is the project's own, tighter, constraint.
     - The grade's sign-off ``sdc`` check and ``tests/halo_budget.tcl``.
   * - H3
     - The north input kept 11.0 ps at the grade's first placement against
       the 80 ps margin of setup repair, with its registers 125 um from the
       raw pins.
     - moderate
     - No change to the floorplan. Setup repair after the tree and after
       global route brought every path of the grade to zero or more, and
       the routed grade passed the sign-off's setup at SS with +4.3 ps, its
       worst path a sequencer fan-out, not the north input (closing build,
       ``runs/grade-1200.rst``). The north input's own routed slack was
       not read.
     - ``make timing`` at placement and the grade's sign-off.
   * - H4
     - Constraint files that read the environment are not stand-alone for
       the hand-off, and a missing variable could time a grade at 1.0 GHz.
     - moderate
     - The files set no default, so a missing variable stops the session.
       The hand-off constraints are written by the timer with literal values.
     - ``tests/handoff_sdc.tcl`` in ``make handoff``, and release 1.2's
       sign-offs at HEAD.
   * - H5
     - At 0.833 ns the ring's edges drift across the pixel cycle, so the
       crossings meet every phase and two synchronizer latencies.
     - moderate
     - No change. The drift is what an asynchronous crossing must tolerate,
       and the bench's ring runs now exercise it. The sign-off simulates the
       netlists without delays, so no timing-annotated run is made.
     - The grade's bench (``ring``, ``reset_pixel``, ``reset_ring``) and the
       sign-off's ``crossings`` check.
   * - H6
     - Half of 833 ps is not a whole picosecond, so the testbench's clock runs
       at 834 ps.
     - minor
     - None. The testbench is fixed, and 834 ps is within the sign-off's 1%
       of the period. The plan states it.
     - The grade's bench.
   * - H7
     - The SRAM rows used the sign-off's 10% derate while setup repair uses
       1.4, and were not marked as estimates.
     - minor
     - Both figures are given and marked as estimates.
     - Reading of the plan.
   * - H8
     - The 480 hold buffers did not name their run.
     - minor
     - The plan names the release run of b4a6bb6.
     - Reading of the plan.
   * - H9
     - The planned comparison with release 1.2's views covered signal pins
       only, so a shifted supply strap would pass.
     - minor
     - The comparison of the grade's abstract with release 1.2's covers the
       supply pins too.
     - The grade's own pin checks.

   * - K1
     - The sign-off grounds every coupling capacitor once and analyzes no
       crosstalk. A neighbor that switches with a port register's launching
       path and against its capturing clock breaks hold at FF.
     - serious
     - ``make coupling-bound`` times a routed block under the bound (early
       paths without coupling, late paths with it doubled) in both modes at
       SS and FF. On release 1.3's grade it reads hold at FF -36.4 ps and
       setup at SS -234.3 ps. The finding's own table (-12.3 ps setup) read
       the late side with ``-coupling_reduction_factor 2``, which OpenSTA takes
       as 1, so it understated the bound on setup; the check doubles the
       coupling in a copy of the extraction instead. The grade's closure under
       the bound is open (M1, M2, M6, M11).
     - ``make coupling-bound`` (runs/coupling_bound.rst), and the factor test
       in runs/grade-1200-bound.rst.
   * - K2
     - The corner repair looked nets up by unescaped names and skipped every
       net with an index, and it ran after the detailed route's end.
     - moderate
     - The grade's route stage checks the die for corners between two nets
       after its own detailed route and after the ECO round's, by the
       database's escaped names, routes both nets again with a blocking wire
       at a corner that survives a round, and fails on a corner that remains
       after three rounds (``flow/corner_repair.tcl``). On the routed
       database of the rebuild of release 1.3's grade it went from 18 corners
       to 0 in 2 rounds. With no round it stops with 18 left
       (``tests/cases/corner_repair_no_rounds.tcl``).
     - The route stage's hook. No whole grade build has run with it yet.
   * - K3
     - Setup repair tried the fastest flavor first, so a path that LVT closes
       took SLVT (8.13% SLVT, 1.11% LVT against the plan's 5 to 10% and 20 to
       35%).
     - moderate
     - Every setup repair of the grade runs first with SLVT barred
       (``flow/vt_order.tcl``). In the grade's first rebuild the repair after
       the tree made 2,899 flavor swaps without SLVT before it used any.
     - runs/grade-1200-bound.rst. The Vt mix of a closing build is not yet
       measured.
   * - K4
     - The README gave ``make signoff`` 2 h 27 min with no machine, and the
       same commit took 4 h 50 min elsewhere.
     - minor
     - Each run time in the README names the cores and what else ran.
     - Reading of the README.
   * - K5
     - The north input's routed slack was never read.
     - moderate
     - ``make coupling-bound`` lists the north input as a class, nominally and
       under the bound, at SS and FF in both modes. Release 1.3's grade keeps
       +153.3 ps of setup at SS and +24.8 ps of hold at FF nominally, and
       +57.7 and -26.0 ps under the bound.
     - ``make coupling-bound``.
   * - K6
     - The worst routed path of release 1.3, the ``fetch_word`` fan-out into
       the read-data select, was in no budget.
     - moderate
     - The plan budgets the read-data select as a class, and the check lists it.
     - ``make coupling-bound``.
   * - M1
     - The ECO round repairs with the flow's constraints, whose port delays
       refer to a register's arrival. Under the bound that arrival is read on
       the data side without CRPR, so the inputs are over-repaired and the
       outputs under-repaired. In the grade's second rebuild hold repair
       stopped at -21.9 ps on ``u_halo.east_pin_pixel[1]``, which the check
       reads at -0.2 ps on release 1.3.
     - serious
     - Fixed in the flow. The ECO round repairs hold under the bound in a
       session for each corner (``flow/eco_corner.tcl``), which holds every
       port's outside at the nominal mean arrival of that corner with the
       check's own procedure (``flow/fixed_arrival.tcl``), and applies the
       sessions' netlist edits (``flow/eco_edits.tcl``).
     - On the grade's routed database before the round, the FF session read
       -28.7 ps and 324 endpoints, as ``make coupling-bound`` read on the same
       database (``runs/grade-1200-bound.rst``, run E).
   * - M2
     - Hold repair reads the data nominally on the late side, so a hold
       buffer on the north input can spend its setup under the bound
       (+57.7 ps) while its nominal setup (+153.3 ps) still allows it.
     - serious
     - Partly fixed. The SS session repairs setup under the bound after the
       FF session's hold buffers, so what they spend is bought back there
       (run F: -139.2 to -39.9 ps in that session's reading, by resizing
       alone). The hold repair itself still does not see setup at SS.
     - ``make coupling-bound`` after the ECO round; no run has reached it
       (``runs/grade-1200-bound.rst``, runs E and F).
   * - M3
     - The north input's window is thinner than the plan gave: with 3 ps of
       repair margin and whole hold buffers the usable band at FF is about
       1.4 ps wide.
     - moderate
     - Open. A two-track spacing rule on the 13 raw input nets across the SRAM
       row would widen it before any buffer.
     - ``make coupling-bound``.
   * - M4
     - Closing the halo outputs' hold at FF (14.6 ps) costs about 27.7 ps at
       SS against +12.3 ps of setup under the bound.
     - moderate
     - Open. The seam as a whole keeps room, so the hold budget between the
       outputs' ``-min -50`` and the inputs' ``-min 0`` can move.
     - Per-port figures and the flat seam timing under the bound.
   * - M5
     - The budget had no rows for the halo inputs, the ring ports, hold at SS,
       ``shift`` and the reset input in ``shift`` (-66.4 ps at SS).
     - moderate
     - Open in the budget. The check reports every class in both modes at
       both corners.
     - ``make coupling-bound``.
   * - M6
     - About 458 endpoints fail hold at FF under the bound. One new buffer each
       would take the grade from 574 to about 1,032 hold buffers against the
       limit of 933, and the SRAM inputs need 29 ps each.
     - serious
     - Partly fixed. The ECO round's hold repair stops at the limit: the
       repair's own buffer limit counts insertions, not cells, so the round
       takes out the new hold buffers beyond 933 with the most hold slack
       through them. In run E the FF session put in 429, 7 came out, and
       every endpoint kept +3.0 ps. The loss on the SRAM inputs is still not
       cut at its source, and once the limit is reached a later round has no
       buffers left. The SRAM figures rest on the typical-only view and are
       estimates.
     - The sign-off's limit on hold buffers.
   * - M7
     - On M4 to M7 a wire stays on its track, so the trunk rule's three times
       the spacing puts the neighbor on the same track as twice does.
     - moderate
     - Open. A wider trunk rule must reach the third track (four times the
       spacing) or shield the trunk. The leaf rule is the only spacing change
       that the grade's third rebuild tests.
     - The trunk's coupling total in the extraction.
   * - M8
     - CRPR credits a setup check with the common net's spread between the
       bound's two readings, although launch and capture edges are a period
       apart and a neighbor can act against one and with the other.
     - moderate
     - Open. The check's setup figures are optimistic by that credit.
     - A small tree as a case of the check.
   * - M9
     - Doubling the coupling is not a bound for a slow victim beside a fast
       aggressor. A SPICE case put an opposing aggressor at 66.7 ps against
       39.1 ps with the coupling doubled.
     - moderate
     - The plan no longer says that the bound covers any crosstalk analysis.
       Screening of slow victims is open.
     - None yet.
   * - M10
     - The die is a whole number of M5 and M7 pitches wide, so the edge tracks
       of two abutted instances are one pitch apart, and neither extraction
       holds that coupling.
     - moderate
     - Open. A routing blockage at the west and east edges on M5 and M7, or a
       flat extraction of the three instances.
     - A floorplan check of shapes near those edges.
   * - M11
     - Setup at SS under the bound was declared unreachable without an
       attempt, while SLVT and leakage keep room.
     - serious
     - Open. The plan lists the attempts (setup repair under the whole bound,
       spacing on the failing paths' nets, cloning ``fetch_word``, a grade
       patch that moves a padding stage into the adder trees), each to be
       recorded with WNS and TNS under the bound. The first ran in run F and
       read -39.9 ps (TNS -103.5 ps) in its own session, and lost most of it
       in the route of every net (-91.2 ps); the second (run G) has not
       finished its route; the last two are not made.
     - runs/grade-1200-bound.rst.
   * - M12
     - The check's nominal figures keep every coupling capacitor and read the
       read-data select at -4.9 ps against the sign-off's +4.3 ps.
     - minor
     - The plan gives the difference as the extraction's. The integration
       notes must say that the top level's own coupling is outside the
       block.
     - ``make coupling-bound`` beside the sign-off's figures.
   * - P1
     - ``rst_n`` low for 20 ns, then ``ring_rst_n`` low for 20 ns from 10.6 ns
       after ``rst_n`` rises. The ring domain still saw the pixel reset and
       cleared the holding register after the pixel domain had copied it, so
       the first frame ran on the kept configuration and a later pixel reset
       reloaded the default.
     - serious
     - The ring domain holds its request low while it sees the pixel domain in
       reset and clears only at two edges in a row with both resets, and the
       pixel domain copies only a request that it has seen low since its
       reset.
     - ``tests/reset_pair.sh`` case 1, in CI.
   * - P2
     - A pixel reset 0.9 ns after the edge that loads B, then a ring reset
       7.2 ns after ``rst_n`` rises. The ring reset dropped the request and
       cleared the holding register at one edge while the pixel domain, just
       out of reset, copied it, so the crossing's reason was false.
     - serious
     - A ring reset no longer drops the request. The holding register is
       loaded only between transfers and cleared only while the pixel domain
       is in reset, and the crossing's reason says so.
     - ``tests/reset_pair.sh`` case 2, in CI; sign-off ``crossings``.
   * - P3
     - ``scan_en`` and ``test_mode`` are held by case analysis in both signed
       modes, so none of their paths is timed, while the flow's constraints
       said that the shift mode timed them.
     - moderate
     - Not timed. The flow's comment is corrected, and the integration notes
       list them among what the sign-off did not judge.
     - None. The flow bounds them at 10 ns.
   * - P4
     - ``rst_n`` released while ``clk`` is stopped. The ring domain answered
       the reload before the pixel domain had been clocked out of reset, and
       the pixel domain never saw the request low, so the handshake locked.
     - serious
     - The ring domain takes the pixel reset from the pixel domain's own
       synchronized reset, so it holds the request low until the pixel domain
       has left reset on ``clk``. The band of P1 grows to 12 ns.
     - ``tests/reset_pair.sh`` case 3.
   * - P5
     - An update staged during a long pixel reset, then a ring reset just
       after ``rst_n`` rises. The plan did not say whether the holding
       register is loaded during a pixel reset, and read one way the ring
       reset dropped the update.
     - moderate
     - The plan names the pending flag, and the holding register is loaded
       during a pixel reset while only the request waits.
     - ``tests/reset_pair.sh`` case 4.
   * - P6
     - A reset asserted near an edge can resolve the staging flops of an
       update one by one.
     - moderate
     - The holding register is loaded only on registered conditions (the
       pending flag, the request and the synchronized acknowledge), and a
       staging register that a ring reset interrupts is never loaded without a
       new update, which overwrites it.
     - None. Argued in the plan, not simulated.
   * - P7
     - With ``ring_clk`` stopped, neither reset synchronizer on it releases,
       so resets microseconds apart clear the configuration.
     - moderate
     - The plan and integration notes require ``ring_clk`` running during a
       reset and for three periods after it.
     - None.
   * - P8
     - "Reset ends when the reload is complete" and "exactly 128 cycles"
       disagree when the reload is late.
     - moderate
     - The ports open at edge 128, or later if the reload's copy has not been
       taken by then.
     - None.
   * - P9
     - In test mode the resets act from the ports, so a short pulse is not
       seen by the ring domain.
     - minor
     - The reset rules hold with ``test_mode`` low, as the plan now says.
     - None.
   * - P10
     - A reset input that rises within a synchronizer's setup window releases
       one edge later, so "edge 128" can be edge 129.
     - minor
     - The plan states it.
     - None.
   * - P11
     - Whether the synchronizers and the acknowledge are reset was not
       stated.
     - minor
     - The plan states that the synchronizers have no reset and that a pixel
       reset clears the acknowledge.
     - None.
