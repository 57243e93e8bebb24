Release 1.0
===========

Release 1.0 is the block of commit 4935f63, built and signed off in one pass
from a clean clone. The clone was made into an empty build folder, and
``make signoff NUM_CORES=12`` ran synthesis to GDS, the hand-off folder, the
whole sign-off and the own checks without a hand step. ``signoff run
signoff/tamworth_rms.toml --release -j 12`` then ran on the same build. Both
passed, with nothing pending.

Two earlier starts of the same command, on commits c54c6db and 071cf46, were
stopped in synthesis and in the floorplan to take in the clock-gate fix of the
hand-off constraints (below). Nothing from them was kept.

.. image:: release-1.0.png
   :width: 100%

The flow repeats exactly at 12 threads. The placed, clock-tree, global-route,
detailed-route and final databases, the final DEF and the final netlist are
byte for byte the closing run's (:doc:`closing`), so every figure of the block
equals that run's, and this run is the single clean pass that the closing run
was not. The picture is also the same.

Flow
----

================  ==========================================================
Stage             Result
================  ==========================================================
Synthesis         35,703 cells by the sign-off's count, 1 minute
Floorplan         die 345.6 x 172.8 um from coordinates, 2 minutes
Placement         8 minutes
Clock tree        850 hold buffers, 2 minutes
Global route      973 hold buffers, no overflow, 7 minutes
Detailed route    0 violations, 20 minutes at 12 threads
ECO round         ``eco: before the round, setup 158.7 ps, hold -1.6 ps``;
                  85 cells added, resized or removed, every net routed
                  again, 0 violations;
                  ``eco: after the round, setup 148.7 ps, hold 4.0 ps``;
                  21 minutes
Fill and report   4 minutes
Hand-off          ``handoff: PASS in 12 min 52 s``
================  ==========================================================

Synthesis to GDS took 61 minutes. The stages ran faster than in the closing
run because nothing else ran beside them.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/tamworth_rms.toml -j 12``, which
took 10 minutes and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 0 s
   PASS  slack        42 of 42 items passed, 92 s
   PASS  clocks       16 of 16 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 181 s
   PASS  ir           2 of 2 items passed, 466 s
   PASS  routing      6 of 6 items passed, 480 s
   PASS  drc          3 of 3 items passed, 572 s
   PASS  mutants      2 of 2 items passed, 618 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tamworth_rms: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/tamworth_rms.toml --release -j 12 --out
build/signoff/release`` then ran on the same build in 10 minutes, from the
clean clone, with ``signoff/pending`` empty:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 0 s
   PASS  slack        42 of 42 items passed, 82 s
   PASS  ir           2 of 2 items passed, 474 s
   PASS  routing      6 of 6 items passed, 506 s
   PASS  drc          3 of 3 items passed, 579 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tamworth_rms: 30 passed; not applicable: frozen, antenna, levels, faults

Every recorded figure equalled the one in ``runs/signoff.csv``, apart from
the power, 35.866 mW against 35.867. ``rebuilt`` found each of the 14
committed views equal to the one in the hand-off folder. The N/A items are
``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no
antenna rules), ``levels`` (no hardened block inside) and ``faults`` (none
listed).

The other figures of both runs: clock slew 43.8 ps at TT (limit 60), port
skew on ``clk`` 27.4 ps at SS and 29.5 ps at FF (limit 50), IR drop 0.42% on
``VDD`` and 0.39% on ``VSS`` (limit 2%), 35.87 mW over the workload at TT, 0
routing misses in 40,984 signal nets, 0 opens and shorts in LVS, 0 judged DRC
markers (62,362 markers in 20 rules that stock blocks break too).

Timing, with extracted wires, 5% OCV and the specification's uncertainty:

=======  ===============  ===============  ===============  ===============
Corner   func setup (ps)  func hold (ps)   shift setup      shift hold
=======  ===============  ===============  ===============  ===============
SS       +144.2           +19.9            +252.6           +19.9
TT       +207.7           +13.8            +463.9           +13.8
FF       +241.3           +4.0             +576.6           +4.0
=======  ===============  ===============  ===============  ===============

Worst paths:

====================  ======  =====================================================================
Check                 Slack   Path
====================  ======  =====================================================================
func setup, SS        +144.2  ``halo_e_in_pixel[0]`` to ``u_halo.east_pin_pixel[0]$_SDFF_PP0_/D``
                              (a halo input with its 350 ps budget)
func hold, SS         +19.9   ``u_input.pixel[9]$_SDFF_PP0_/QN`` to
                              ``u_line_store.column_pixels[49]$_DFFE_PP_/SI`` (a scan link)
func hold, FF         +4.0    ``u_window.g_set[1].shift[220]$_DFF_P_/QN`` to
                              ``u_input.bypass_line_start$_SDFF_PP0_/SI`` (a scan link)
output setup, SS      +194.1  ``u_halo.halo_e_out_pixel[7]$_SDFF_PP0_/QN`` to ``halo_e_out_pixel[7]``
output hold, FF       +10.9   ``u_halo.halo_w_out_pixel[8]$_SDFF_PP0_/QN`` to ``halo_w_out_pixel[8]``
shift setup, SS       +252.6  ``rst_n`` to ``u_sequencer.stripe_column[9]$_SDFF_PP0_/D``
====================  ======  =====================================================================

The sign-off's figures line: ``cell_area_um2=5800.7``, ``power_mw=35.866``,
``die_area_um2=59720``, ``wire_length_um=4.3328e+05``,
``timed_endpoints=31399``, ``bench_pixels_per_kclock=1000``,
``bench_latency_clocks=15408``.

Own checks
----------

The own checks then ended ``checks: 11 passed, 0 failed``, and ``make
signoff`` exited with status 0 after 100 minutes in all.

=====================  ======  ==========================================================
Check                  Result  Figure
=====================  ======  ==========================================================
``reset_xcheck``       pass    no control output unknown after reset
``scan_shift``         pass    16 of 16 chains, every flop compared every cycle
``vt_mix``             pass    LVT 93.43%, SLVT 6.57%, no RVT
``pin_match``          pass    25 of 25 pairs on the database
``pin_match_views``    pass    25 of 25 pairs on the abstract, 116 of 116 ports alike
``outline``            pass    345.6 x 172.8 um, 53.05% starting utilization
``halo_budget``        pass    outputs at most 155.9 ps (``halo_e_out_pixel[7]``), inputs
                               at most 205.8 ps (``halo_e_in_pixel[0]``) of 350 ps at SS
``abutted_timing``     pass    +587.0 ps setup (SS), +32.0 ps hold (FF) across the seams
                               with the middle clocks 50 ps early or late
``clock_tree``         pass    insertion to the flops at most 313.1 ps (SS), 244.1 (TT),
                               207.5 (FF); skew with the SRAMs 59.8, 55.2 and 53.3 ps
``idle_power``         pass    2.082 mW idle against 23.055 mW busy, 9.0%
``views_timing``       pass    late arcs within 2.8 ps, early arcs within 0.1 ps
=====================  ======  ==========================================================

Hand-off
--------

``make handoff`` wrote the 21 files of its manifest in 12 min 52 s. The
abstract, the six models, the six constraint files and the pin-match table
are byte for byte the files committed in ``views/``, which the ``rebuilt``
check confirmed (14 of 14). The GDS is the flow's ``6_final.gds``. Its pin
match found 25 of 25 pairs on the database and on the abstract, and 116 of 116
ports alike across the abstract, the six models and the netlist. The hand-off
constraints and the project's own gave the same figures to 0.01 ps:

.. code-block:: text

   Mode   Cor  Setup HO  Setup PR    Diff   Hold HO   Hold PR    Diff Ports  Result
   func   SS     144.22    144.22   +0.00     19.93     19.93   +0.00   114  pass
   func   TT     207.73    207.73   +0.00     13.76     13.76   +0.00   114  pass
   func   FF     241.33    241.33   +0.00      4.03      4.03   +0.00   114  pass
   shift  SS     252.63    252.63   +0.00     19.93     19.93   +0.00   114  pass
   shift  TT     463.92    463.92   +0.00     13.76     13.76   +0.00   114  pass
   shift  FF     576.55    576.55   +0.00      4.03      4.03   +0.00   114  pass

The kit's clock gates condition their clock arc on ``SE``. Before commit
071cf46, the project's timing sessions read that condition, and with
``test_mode`` held at 1 in shift they passed no clock through the gates. The
registers behind every gate then went untimed in shift, and both sides of this
check read the shift hold as +33.98 ps at SS and +3.70 ps at FF, where the
sign-off read +19.93 and +4.03 ps. The check and the writer of the hand-off
constraints now read copies of the sequential Liberty without the condition,
so the shift constraints refer to a register near the mean arrival of every
register (279.0 ps at SS), and the shift rows equal the sign-off's figures.
With only the check mended (commit 071cf46), it failed on the closing build
with 100 to 200 port slacks apart by about 7 ps in shift, which is what made
the writer's fault visible.

Misses in a fresh session
-------------------------

The ECO round routes every net again because a fresh session, reading a
routed database that the route stage left clean, showed the router 57
misses once one net was opened. ``flow/reroute_study.tcl`` opened the scan
enable net ``net5704`` in this run's ``5_2_route.odb``, routed it again to the
end of the router's second iteration and sorted the misses by the nets beside
them:

.. code-block:: text

   reroute_study: 17 nets with a non-default rule, kept
   reroute_study: Metal Spacing on M1 at (172.9440, 14.5460): net:VSS net:delaynet_4_clk beside delaybuf_4_clk/Y
   reroute_study: Metal Spacing on M2 at (202.8820, 44.1720): net:_19553_ net:clknet_1_1_0_engine_clk beside clkbuf_3_5_0_engine_clk/A
   reroute_study: Recheck on M2 at (137.4430, 42.0660): net:net5704
   reroute_study: 57 misses after iteration 1, 56 of them beside a pin of a net with a non-default rule

The 17 nets are the trunk of the clock trees, which the tree builder gives a
rule of double spacing (``CTS_NDR_0`` to ``CTS_NDR_3``). Every one of the 56
spacing misses lies within 0.2 um of a pin of one of them, on M1 or M2,
against a rail or a neighbor, so the router of a fresh session holds the
trunk to its rule at the buffer pins, where the route stage had flagged
nothing. With
``STUDY_CLEAR_NDR=1`` the rules are taken off first, and the same study ends
with the opened net's own recheck alone:

.. code-block:: text

   reroute_study: 17 nets with a non-default rule, taken off
   reroute_study: 1 misses after iteration 1, 0 of them beside a pin of a net with a non-default rule

Each run took 11 to 13 minutes of routing at 12 threads, since the router
walks the whole die on its first iterations. The kept case was first sorted
with a fault in the script (micrometres taken as whole numbers, 8 of 57
found), and was sorted again from the same report after the fix. The
sign-off holds nets with a non-default rule to the kit's spacing, which they
meet, so the trunk has less than its own double spacing at these 56 places.
Taking the rules off in the ECO round, so that it could route only the
changed nets, was not tried.

What was not run or not judged
------------------------------

- Paths through the SRAMs, their hold at FF, their power and the IR drop
  rest on the typical-only SRAM view and are estimates.
- Equivalence and the RTL comparison hold ``scan_en`` and ``test_mode`` at 0.
  Scan is covered by ``tests/scan_shift.sh``.
- The DRC deck ran on 126 of the die's 630 windows. LVS traced metal and vias
  to the cells' pins without a device deck. The kit has no antenna rules.
- The ECO round routes every net again once it changes a cell, which costs
  20 minutes here. The cause of the misses that made it do so is traced below,
  but the round was not changed.
- Mutant survivors 104 and 107 are unproved (:doc:`function`).
