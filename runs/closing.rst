Closing run: signed off at the frozen outline
=============================================

This run rebuilt the block with the closure changes of commit 446c6d3 and
signed it off at the frozen outline (345.6 x 172.8 um, ``die_area_um2``
59,719.7, within the goal of 59,719 to 59,720). A clean clone of commit
55ca43f ran ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in an empty
build folder. Synthesis to detailed routing ran once and was kept. The ECO
round then stopped or went wrong three times, and each fix changed only
``flow/eco.tcl`` or the round's margin in ``flow/config.mk``:

=======  ==========================================================  ==========================================
Commit   ECO round                                                   Outcome
=======  ==========================================================  ==========================================
55ca43f  3 hold buffers, the changed nets routed again               ``[ERROR DRT-1231] Pin g_hyp\[2\]...operand\[30\]$_DFF_P_/SE does not have access point``
0e9e640  Unchanged cells locked, neighbors' nets routed again too    The same error on the same pin
f8b0d5e  Every net routed again from the guides, 5 ps hold margin    Routed clean, ``SIGNOFF PASS``, but 41 ``HB4xp67`` and a ``BUFx2`` of RVT in the block
5839624  The flow's don't-use list applied in the round              This record
=======  ==========================================================  ==========================================

For each retry the same clone was moved to the new commit and the results
from the fill stage on were removed, so ``make`` started again at the ECO
round from the same routed database. The stages before it are the same at
every one of these commits. At 12 threads the flow repeats exactly, and the
tree stage again added 850 hold buffers, as it had in an earlier try of the
same flow.

.. image:: closing.png
   :width: 100%

Flow
----

================  ==========================================================
Stage             Result
================  ==========================================================
Synthesis         35,712 cells, 29,629.9 um2 with the SRAMs, 2 minutes
Floorplan         die and core from coordinates, 53.03% starting utilization
Placement         setup WNS +193.4 ps (func, SS, placement estimates),
                  12 minutes
Clock tree        4 stray sinks moved to a nearer leaf; scan links between
                  leaves 2,802 before and 801 after the regrouping; 850 hold
                  buffers at a 10 ps margin (557 endpoints under it);
                  3 minutes
Global route      973 hold buffers at the 10 ps margin (661 endpoints under
                  it) in 359 s; setup WNS +139.8 ps; no overflow,
                  11.71% usage; 10 minutes
Detailed route    12,181 violations after the first pass, 0 at the end,
                  29 minutes at 12 threads
ECO round         ``eco: before the round, setup 158.7 ps, hold -1.6 ps``; 41
                  endpoints under the 5 ps margin, 43 cells placed (13 hold
                  buffers by the resizer's count, 43 in the database);
                  every net routed again, 0 violations;
                  ``eco: after the round, setup 148.7 ps, hold 4.0 ps``;
                  25 minutes
Final report      4 minutes
================  ==========================================================

The ECO round saw hold at -1.6 ps at FF after extraction, at
``u_input.pixel[7]`` (from ``raw_pixel[7]``), so global route's 10 ps margin
left three endpoints short. In a fresh session the routed database showed 57
M1 and M2 spacing misses around any net that was routed again, also with
only the scan enable net ``net5704`` opened, and the router stopped on the
scan enable pin of ``g_hyp[2].u_recon_center.g_slot[0].operand[30]`` while
mending them. The route stage itself starts from the guides with no wires,
so the round now does the same once it changes a cell. The cost is a second
full detailed route (about 20 minutes), and the margin of 5 ps covers
what that route can move.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/tamworth_rms.toml -j 12 --record``
on the block:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 103 s
   PASS  lvs          7 of 7 items passed, 178 s
   PASS  clocks       16 of 16 items passed, 182 s
   PASS  power        4 of 4 items passed, 227 s
   PASS  ir           2 of 2 items passed, 446 s
   PASS  routing      6 of 6 items passed, 533 s
   PASS  drc          3 of 3 items passed, 604 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS tamworth_rms: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The N/A items are ``frozen`` (the configuration freezes nothing), ``rebuilt``
(no rebuilt view was listed at this commit), ``antenna`` (the kit has no
antenna rules), ``levels`` (no hardened block inside), ``faults`` (none
listed) and ``record`` (written, not compared). The goals include
``die_area_um2`` at 59,720. The notes say what the run did not judge: paths
through the SRAMs rest on their typical-only views, equivalence and the RTL
comparison hold ``scan_en`` and ``test_mode`` at 0, the DRC deck ran on 126 of
the die's 630 windows, LVS traced metal and vias to the cells' pins without a
device deck, and the SRAMs' power is an estimate. ``runs/signoff.csv`` holds
this run's figures.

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
                              (halo unit, a halo input with its 350 ps budget)
func setup, FF        +241.3  the same path
func hold, SS         +19.9   ``u_input.pixel[9]$_SDFF_PP0_/QN`` to
                              ``u_line_store.column_pixels[49]$_DFFE_PP_/SI`` (a scan link from
                              the input unit to the line store)
func hold, FF         +4.0    ``u_window.g_set[1].shift[220]$_DFF_P_/QN`` to
                              ``u_input.bypass_line_start$_SDFF_PP0_/SI`` (a scan link from the
                              window to the input unit)
output setup, SS      +194.1  ``u_halo.halo_e_out_pixel[7]$_SDFF_PP0_/QN`` to ``halo_e_out_pixel[7]``
output hold, FF       +10.9   ``u_halo.halo_w_out_pixel[8]$_SDFF_PP0_/QN`` to ``halo_w_out_pixel[8]``
shift setup, SS       +252.6  ``rst_n`` to ``u_sequencer.stripe_column[9]$_SDFF_PP0_/D``
====================  ======  =====================================================================

The other figures: clock slew 43.8 ps at TT (limit 60), port skew on ``clk``
27.4 ps at SS and 29.5 ps at FF (limit 50), IR drop 0.42% on ``VDD`` and
0.39% on ``VSS`` (limit 2%), 35.87 mW over the workload at TT, 0 routing
misses, 0 opens and shorts in LVS, 0 judged DRC markers (62,362 markers in 20
rules that stock blocks break too).

Own checks
----------

``make signoff`` then wrote the views (``make views``) and ran the own
checks, which ended ``checks: 11 passed, 0 failed``. The make exited with
status 0.

=====================  ======  ==========================================================
Check                  Result  Figure
=====================  ======  ==========================================================
``reset_xcheck``       pass    no control output unknown after reset
``scan_shift``         pass    16 of 16 chains (13 of 444 flops, 2 of 445, 1 of 62 on
                               ``ring_clk``), every flop compared every cycle
``vt_mix``             pass    LVT 93.43%, SLVT 6.57%, RVT 0 of 39,077 cells
``pin_match``          pass    25 of 25 pairs on the database
``pin_match_views``    pass    25 of 25 pairs on the abstract, 116 of 116 ports alike
``outline``            pass    345.6 x 172.8 um, 53.05% starting utilization
``halo_budget``        pass    outputs at most 155.9 ps, inputs at most 205.8 ps (SS)
``abutted_timing``     pass    +587.0 ps setup (SS), +32.0 ps hold (FF) across the seams
                               with the middle clocks 50 ps early or late
``clock_tree``         pass    insertion to the flops at most 313.1 ps (SS), skew with
                               the SRAMs 59.8 ps (SS), 55.2 (TT), 53.3 (FF)
``idle_power``         pass    2.082 mW idle against 23.055 mW busy, 9.0%
``views_timing``       pass    late arcs within 2.8 ps, early arcs within 0.1 ps
=====================  ======  ==========================================================

Before and after
----------------

The release-2 block (:doc:`release2`, flow of commit 4019230) against this
one. Hold buffers are the cells that the flow's hold repair names ``hold``
and a number, counted in the final database by ``flow/hold_classes.tcl``
(:doc:`hold_repair`). Power is the sign-off's figure over the testbench's
sustained workload at TT. Idle power is ``tests/idle_power.tcl``.

====================================  ================  ================
Figure                                release-2         closing
====================================  ================  ================
Setup, func SS (ps)                   +17.9             +144.2
Hold, FF (ps)                         +2.9              +4.0
Cells routed, SRAMs included          45,398            39,086
Hold buffers                          8,124             1,866
Hold buffers: tree, GRT, ECO round    1,320, 6,805, 0   850, 973, 43
Hold buffers on the 50 link paths     257               157
Global route stage (minutes)          78                10
Standard-cell area (um2)              6,268.2           5,800.7
Power over the workload (mW)          36.0              35.9
Busy power, standard cells (mW)       23.326            23.055
Idle power, standard cells (mW)       2.087 (8.9%)      2.082 (9.0%)
Vt mix (RVT, LVT, SLVT)               69.6, 21.2, 9.2%  0, 93.4, 6.6%
Halo inputs, most of 350 ps (SS)      332.1             205.8
Halo outputs, most of 350 ps (SS)     219.5             155.9
Seams, setup and hold at 50 ps skew   +398.9, +81.7     +587.0, +32.0
====================================  ================  ================

The hold check of the seams now lies on the output side alone, so the inputs
no longer carry a -50 ps minimum delay. The halo inputs, whose
hold buffers set the block's worst setup path on release-2
(``halo_w_in_pixel[6]``, +17.9 ps), carry 108 hold buffers in place of 202,
and the worst of them (``halo_e_in_pixel[0]``) now takes 205.8 ps of its
350 ps at SS, a setup slack of +144.2 ps. That path is still the block's
worst setup path.
The scan chains are regrouped by leaf, and global route's hold margin fell
from 25 to 10 ps with the SRAM inputs alone kept at 25 ps, so the global
route stage fell from 78 to 10 minutes. RVT is no longer in the flow, apart
from the port driver model that the constraints name. The class table is in
:doc:`hold_repair`.

Release bars on this block
--------------------------

With the committed views in place (commit d50c357) and ``runs/signoff.csv``
recorded, ``signoff run signoff/tamworth_rms.toml --release`` was run on this
block from the checkout of commit 4feab7e, with ``-D flow`` naming the
closing build and 6 jobs, in 18 minutes:

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tamworth_rms: 30 passed; not applicable: frozen, antenna, levels, faults

This is a check of the release bars on the closing block, not the release,
which needs its own run from a clean checkout of the release commit.

What was not run or not judged
------------------------------

- The run is not a single pass from a clean checkout. Its ECO round ran four
  times on the same routed database, as the table above gives, and the
  release run from a clean checkout of the release commit is still to come.
- ``make signoff`` at commit 5839624 wrote the views with ``make views``. The
  hand-off folder was built afterwards with ``make handoff`` from the commit
  that added it (d50c357), on the same final database, and passed in
  14 min 42 s at 4 threads (doc/integration.rst, section Checks).
- Why a fresh session reads 57 spacing misses in a database that routed clean
  was not traced in this run. Routing every net again sidesteps it at about
  20 minutes a round. The release 1.0 record traces 56 of them to the clock
  trunk nets' double-spacing rule at their buffer pins.
- The stand-alone hand-off constraints agree with the project's own, but both
  read the ``shift`` hold as +33.98 ps at SS and +3.70 ps at FF, where the
  sign-off reports +19.9 and +4.0 ps. The difference was traced after this
  run to the kit's clock gates, whose clock arc is conditioned on ``SE``.
  With ``test_mode`` held at 1 the project's sessions passed no clock through
  them and left the gated registers untimed in shift. Commits 071cf46 and
  4935f63 read the gates without the condition, and the hand-off check then
  gave +19.93 ps at SS and +4.03 ps at FF on this block, the sign-off's
  figures.
- Every SRAM figure (hold at FF, power, IR drop) rests on the typical-only
  SRAM view and is an estimate. DRC ran on 126 of the 630 windows, and there
  is no antenna rule or device-level LVS in the kit.
