Runs
====

One row for each run that decided something. Slack is setup at SS with 5%
OCV, 10% on the SRAMs and 30 ps uncertainty, in the functional mode unless
marked, and ideal clocks before the tree. Area is the synthesized or placed
standard-cell area plus the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - NUM_HYP
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-3
     - c4a9b96
     - 3
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 22,742
     - :doc:`sizing`
   * - synth-4
     - c4a9b96
     - 4
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 26,068
     - :doc:`sizing`
   * - synth-5
     - c4a9b96
     - 5
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 29,639
     - :doc:`sizing`
   * - grt-probe-5
     - c4a9b96
     - 5
     - global route, no clock tree
     - not timed
     - not timed
     - not timed
     - 0
     - n/a
     - 30,679
     - :doc:`sizing`
   * - place-5
     - d532e82
     - 5
     - detailed placement
     - +175.2 (shift +321.4)
     - 0 (shift 0)
     - not timed
     - 1.34% of tiles (placer estimate)
     - n/a
     - 30,734
     - :doc:`placement`
   * - route-5
     - 03c036d
     - 5
     - GDS; sign-off timing and layout checks
     - +28.1 (extracted, sign-off)
     - 0
     - -42.7 ps at FF, 162 endpoints
     - 0 (global route)
     - 0 (router, after 12,660 at iteration 0)
     - 31,276 (global route)
     - :doc:`route`, :doc:`signoff_first`
   * - route-5b
     - 04b0dc5
     - 5
     - GDS, no ECO round; whole sign-off run
     - +4.9 (extracted, sign-off)
     - 0
     - -6.6 ps at FF, 38 endpoints
     - 0 (global route)
     - 0 (router); 622 V6 markers (deck, 126 of 630 windows)
     - 30,926 (routed)
     - :doc:`clock_tree`
   * - release-1
     - 84b9dce
     - 5
     - GDS from a clean checkout; whole sign-off run
     - +12.7 (extracted, sign-off)
     - 0
     - +1.4 ps at FF (met)
     - 0 (global route)
     - 0 (router); 30,078 deck markers and 32,455 routing misses after the
       ECO round's extraction dropped the router's patches
     - 31,406 (routed)
     - :doc:`release`
   * - vt-probe
     - 4019230
     - 5
     - detailed placement, RVT left out (``ASAP7_USE_VT="LVT SLVT"``)
     - +152.8 (shift +183.7)
     - 0 (shift 0)
     - not timed
     - not routed
     - n/a
     - 30,783.1 (placed)
     - :doc:`vt_probe`
   * - release-2
     - 4019230
     - 5
     - GDS from a clean checkout; whole sign-off run, ``SIGNOFF PASS``
     - +17.9 (extracted, sign-off)
     - 0
     - +2.9 ps at FF (met)
     - 0 (global route)
     - 0 (router); 0 judged deck markers
     - 31,405 (routed)
     - :doc:`release2`
   * - closing
     - 55ca43f, ECO round 5839624
     - 5
     - GDS; whole sign-off run, ``SIGNOFF PASS`` with the outline goal
     - +144.2 (extracted, sign-off)
     - 0
     - +4.0 ps at FF (met)
     - 0 (global route)
     - 0 (router); 0 judged deck markers
     - 30,937.7 (routed)
     - :doc:`closing`
   * - release 1.0
     - 4935f63
     - 5
     - GDS from a clean checkout in one pass; whole sign-off run and ``--release``, ``SIGNOFF PASS``
     - +144.2 (extracted, sign-off)
     - 0
     - +4.0 ps at FF (met)
     - 0 (global route)
     - 0 (router); 0 judged deck markers
     - 30,937.7 (routed)
     - :doc:`release-1.0`
   * - recovery trial
     - d248b39 without its 30 um clusters, 80 ps margin and SRAM derate
     - 5
     - GDS at 8 threads; whole sign-off, every design check passed (views and record not renewed)
     - +41.6 (extracted, sign-off)
     - 0
     - +6.5 ps at FF (met)
     - 0 (global route)
     - 0 (router); 0 judged deck markers
     - 30,834.9 (routed)
     - :doc:`power_recovery`
   * - recovery closing
     - 146208d
     - 5
     - GDS from a clean checkout in one pass; whole sign-off with ``--record``, ``SIGNOFF OPEN`` (views open)
     - +10.5 (extracted, sign-off)
     - 0
     - +5.1 ps at FF (met)
     - 0 (global route)
     - 0 (router); 0 judged deck markers
     - 30,749.6 (routed)
     - :doc:`power_recovery`
   * - release 1.1
     - cda844a
     - 5
     - GDS from a clean checkout in one pass; whole sign-off run and ``--release``, ``SIGNOFF PASS``
     - +10.5 (extracted, sign-off)
     - 0
     - +5.1 ps at FF (met)
     - 0 (global route)
     - 0 (router); 0 judged deck markers
     - 30,749.6 (routed)
     - :doc:`release-1.1`
   * - release 1.2 base, first
     - 1b93f7e
     - 5
     - detailed route, stopped at 734 violations after seven iterations (landings above spare outputs)
     - +80.6 (placement estimate, after the tree)
     - 0
     - +10.0 ps (global route, flow's margin)
     - 0 (global route)
     - 734 (router, iteration 7)
     - not read
     - :doc:`release-1.2`
   * - release 1.2 closing
     - 1b93f7e to 17e31b8 (base), 95a7f12 (ECO 1)
     - 5
     - base to GDS with the route stage again from global route; ECO 1 three times; whole sign-off of both configurations
     - +49.9 (base, extracted, sign-off)
     - 0
     - +5.7 ps at FF (met)
     - 0 (global route)
     - 0 (router); ECO 1's first sign-off 8 corner misses
     - 5,710.4 + 25,137 (routed)
     - :doc:`release-1.2`
   * - release 1.2
     - b4a6bb6 (built from a43afd9 and 95a7f12)
     - 5
     - GDS from a clean checkout; ``make signoff`` and ``--release`` on both configurations
     - +49.9 (extracted, sign-off)
     - 0
     - +5.7 ps at FF
     - 0 (global route)
     - 0 (router); 0 judged deck markers
     - 5,710.4 + 25,137 (routed)
     - :doc:`release-1.2`
   * - rule check
     - b4a6bb6's databases, read at 31d8c98
     - 5
     - router's rule check over the die, kit deck at each marker
     - not timed
     - not timed
     - not timed
     - n/a
     - 189 (router, both final databases; 188 on the route stage's); 4 with a deck marker of their layer
     - n/a
     - :doc:`rule_check`
   * - CI, 1.2 GHz grade
     - cba9772
     - 5
     - detailed placement with ``GPL_ROUTABILITY_DRIVEN=0`` at 4 threads, ``make check-place``, floorplan check, early sign-off
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 5,667 + 25,137 (placed)
     - :doc:`ci_time`
   * - own checks by grade
     - d416ace
     - 5
     - own checks on release 1.2's ECO 1 block at the 1000 and 1200 grades, no new build
     - not rerun
     - not rerun
     - +31.3 ps at FF across the seams
     - not rerun
     - not rerun
     - not rerun
     - :doc:`own_checks_grades`
   * - 1.2 GHz grade, closing build
     - 45f7a17 to the route stage, 92c28d8 from the fill stage; views 9669119
     - 5
     - GDS, hand-off, sign-off with ``--record``, own checks, at 5 threads
     - +4.3 (extracted, sign-off; +9.4 at placement)
     - 0
     - +2.7 ps at FF
     - 0 (global route)
     - 0 (sign-off); 140 router markers, 3 with a deck marker of their layer
     - 5,685.8 + 25,137 (routed)
     - :doc:`grade-1200`
   * - 1.0 GHz chain at HEAD
     - e3165ae
     - 5
     - clean clone, ``make signoff-1000``: base, ECO 1, hand-off, both sign-offs, own checks, floorplan check
     - not read
     - not read
     - not read
     - not read
     - 0 (sign-off)
     - not read
     - README (release 1.3)
   * - release 1.3
     - 9669119
     - 5
     - clean checkout, ``make signoff`` (three configurations, both hand-offs, own checks), then ``--release`` on each
     - +49.9 (1.0 GHz), +4.3 (1.2 GHz), extracted, sign-off
     - 0
     - +5.7 ps and +2.7 ps at FF
     - 0 (global route)
     - 0 (sign-off)
     - 5,710.4 and 5,685.8 + 25,137 (routed)
     - :doc:`release-1.3`
   * - crosstalk bound, ECO 1's block
     - 39aa01b (block 6ef8c9e)
     - 5
     - ``make coupling-bound`` at 4 threads, no limit: PASS in 6.7 min
     - +49.2 nominal, -137.7 bound (coupling removed early, doubled late)
     - 0 nominal, -2,490.7 bound
     - -0.6 ps nominal and -24.7 ps bound at FF; seams +11.0 ps bound
     - not rerun
     - not rerun
     - not rerun
     - :doc:`coupling_bound`
   * - crosstalk bound, 1.2 GHz grade
     - 39aa01b (block 6ef8c9e)
     - 5
     - ``make coupling-bound GRADE=1200`` at 4 threads, limit 0: FAIL, 29 figures below it, in 7.2 min
     - -4.9 nominal (+4.3 with the sign-off's extraction), -234.3 bound
     - -4.9 nominal, -25,763.2 bound
     - -0.6 ps nominal and -36.4 ps bound at FF; seams -7.3 ps bound
     - not rerun
     - not rerun
     - not rerun
     - :doc:`coupling_bound`
   * - grade under the bound, run A
     - uncommitted, before cbe7257 (placement of 6ef8c9e)
     - 5
     - ECO round; first round done, second round killed by the kernel's memory limit
     - -19.3 after the first round, in the repair's reading (late side nominal, ports at the reference register)
     - not read
     - -8.9 ps at FF in the same reading
     - not read
     - not read
     - not read
     - :doc:`grade-1200-bound`
   * - grade under the bound, run B
     - uncommitted, before cbe7257 (placement of 6ef8c9e)
     - 5
     - ECO round; first round done, stopped in the second
     - -25.5 after the first round, in the repair's reading (clock nets doubled late, ports at the reference register)
     - not read
     - -21.9 ps at FF in the same reading; 943 hold buffers
     - not read
     - not read
     - not read
     - :doc:`grade-1200-bound`
   * - corner repair, 1.2 GHz grade
     - 6ef8c9e's route stage database, repaired at 6fde342
     - 5
     - route stage's hook in a session on a copy, at 4 threads; whole-block rule check
     - not timed
     - not timed
     - not timed
     - n/a
     - 150 router markers with 18 corners of two nets, then 132 with none
     - n/a
     - :doc:`corner_repair`
   * - grade route stage for runs E to G
     - d469970
     - 5
     - ``make finish GRADE=1200 NUM_CORES=5`` to the route stage; ``make coupling-bound`` on it at 4 threads
     - +41.7 nominal, -140.7 bound
     - -13,410.3 bound
     - -7.5 ps nominal and -28.7 ps bound at FF (324 endpoints)
     - 0
     - 20 corners of two nets, 0 after the route stage's repair
     - not read
     - :doc:`grade-1200-bound`
   * - grade under the bound, run E
     - 26b64df
     - 5
     - ECO round; round 1 routed every net (DRT-1231), round 2 stopped with RSZ-0074
     - -139.2 bound in the SS session before the round; -5.0 in the round's own reading after round 1
     - not read
     - -28.7 to +3.0 ps at FF bound in the FF session, 933 hold buffers; -8.7 ps after the route
     - n/a
     - 892 router violations after the route of every net
     - not read
     - :doc:`grade-1200-bound`
   * - grade under the bound, run F
     - 537f1e4
     - 5
     - ECO round; routed every net (DRT-1231); stopped in the corner repair
     - -139.2 to -39.9 bound in the SS session; -91.2 bound and +13.6 in the round's own reading after the route
     - -103.5 bound in the SS session
     - -15.5 ps at FF bound after the route (28 endpoints); 933 hold buffers
     - n/a
     - 1,423 router violations after the route of every net
     - not read
     - :doc:`grade-1200-bound`
   * - grade under the bound, run G
     - d34d2dd
     - 5
     - global route with spacing on 930 nets; detailed route with 0 violations; corner repair not ended at the time of writing
     - +21.9 after the global route's repair (estimate)
     - not read
     - 362 hold buffers put in by the global route's repair
     - 0
     - 0 after the detailed route
     - not read
     - :doc:`grade-1200-bound`
   * - grade under the bound, run H
     - b06ccdf
     - 5
     - ECO round; routed past the pin of DRT-1231 and again on the 1,002 nets of the violations; stopped
     - -39.9 bound in the SS session
     - -103.5 bound in the SS session
     - +3.0 ps at FF bound in the FF session, 933 hold buffers
     - n/a
     - 1,423 router violations after each route
     - not read
     - :doc:`grade-1200-bound`
   * - 1.0 GHz chain at 1cf926a
     - 1cf926a
     - 5
     - ``make signoff-1000`` in a clean clone at 10 threads, 00:33 to 02:50; own checks 11 of 11
     - +49.893 for both; the 20 figures of each in runs/signoff.csv equal to their rounding
     - n/a
     - +5.725 ps (base) and +5.68 ps (ECO 1) at FF
     - n/a
     - ``SIGNOFF PASS`` for both configurations
     - n/a
     - :doc:`grade-1200-bound`
   * - base with the reset-pair mend
     - 55bbad8, clock tree on at 901532f
     - 5
     - GDS, ``SIGNOFF PASS`` (28 passed); the first build failed ``clocks`` with 61.4 ps of ring clock slew at TT
     - +62.8
     - 0
     - +5.1 ps at FF
     - n/a
     - 0
     - 5,720.9 + 25,137
     - :doc:`release-1.3.1`
   * - ECO 1 metal-only on the mended base
     - 55bbad8
     - 5
     - ECO 1's second route round; stopped with 2 violations against a keep-out over a spare's pin
     - n/a
     - n/a
     - n/a
     - n/a
     - 2 router violations
     - n/a
     - :doc:`release-1.3.1`
   * - 1.0 GHz block from ECO 1's patched RTL
     - 6d73bb3, ECO round again at e763c61
     - 5
     - GDS, own checks 11 of 11; the first build failed ``clocks`` with 118.8 ps on a register hung on a branch net
     - +29.0
     - 0
     - +7.2 ps at FF
     - n/a
     - 0
     - 5,723.2 + 25,137
     - :doc:`release-1.3.1`
   * - grade with the reset-pair mend
     - 55bbad8
     - 5
     - GDS, own checks 11 of 12 (clock pin slew 55.9 ps at TT against the project's 54)
     - +10.3
     - 0
     - +5.0 ps at FF
     - n/a
     - 0
     - 5,730.4 + 25,137
     - :doc:`release-1.3.1`
   * - base, ring leaves of at most 30 um and 20 sinks
     - e98e364
     - 5
     - GDS, ``SIGNOFF PASS`` (28 passed) in a clean checkout's ``make signoff``
     - +61.7
     - 0
     - +5.3 ps at FF
     - n/a
     - 0
     - 5,719.9 + 25,137
     - :doc:`release-1.3.2`
   * - 1.0 GHz block, ring leaves of at most 30 um and 20 sinks
     - e98e364, views at 3450f04
     - 5
     - GDS, own checks 11 of 11, ``SIGNOFF PASS`` with ``--release`` at 3450f04
     - +27.8
     - 0
     - +5.8 ps at FF
     - n/a
     - 0
     - 5,722.2 + 25,137
     - :doc:`release-1.3.2`
   * - grade, ring leaves of at most 30 um and 20 sinks
     - e98e364
     - 5
     - ECO round; stopped with 152 router violations and DRT-1231 after opening 1,507 nets
     - +22.5 before the round (flow's reading)
     - n/a
     - +4.3 ps before the round (flow's reading)
     - n/a
     - 152 router violations
     - n/a
     - :doc:`release-1.3.2`
   * - grade, ECO round after a probe session, on a copy of release 1.3.2's routed grade
     - e98e364, round as dee7b4a
     - 5
     - ECO round; the probe stopped with DRT-1231, the second probe and the round's route read 0 violations after opening 38 and 64 nets
     - +19.6 after the round (flow's reading)
     - n/a
     - +5.0 ps after the round (flow's reading)
     - n/a
     - 0
     - n/a
     - :doc:`release-1.3.3`
   * - base, ECO round after a probe session
     - dee7b4a
     - 5
     - GDS, ``SIGNOFF PASS`` (28 passed) in a clean checkout's ``make signoff``
     - +61.7
     - 0
     - +5.3 ps at FF
     - n/a
     - 0
     - 5,719.9 + 25,137
     - :doc:`release-1.3.3`
   * - 1.0 GHz block, ECO round after a probe session
     - dee7b4a, views at a64d889
     - 5
     - GDS, own checks 11 of 11, ``SIGNOFF PASS`` with ``--release`` at a64d889
     - +28.1
     - 0
     - +5.8 ps at FF
     - n/a
     - 0
     - 5,722.2 + 25,137
     - :doc:`release-1.3.3`
   * - grade, ECO round after a probe session
     - dee7b4a, views at a64d889
     - 5
     - GDS, own checks 12 of 12, ``SIGNOFF PASS`` with ``--release`` at a64d889
     - +19.6
     - 0
     - +3.0 ps at FF
     - n/a
     - 0
     - 5,729.6 + 25,137
     - :doc:`release-1.3.3`
