Release 1.3.2
=============

Release 1.3.2 is the 1.0 GHz block built with the ring clock leaf rule of
e98e364: every ring clock leaf drives a cluster of at most 30 um across and 20
sinks, as the plan's leaf rule says. The 1.2 GHz grade was built in the same
run and is not part of the release, because its ECO round stopped.

Release 1.3.3 (:doc:`release-1.3.3`) supersedes it. Its record shows that the
152 violations below were not in the written database: after the route
stopped, every later route in the same session reported what the stopped one
held.

.. image:: release-1.3.2.png
   :width: 100%

The picture shows the 1.0 GHz block colored by unit (``make picture
BUILD=build/eco1/flow PICTURE_STAGE=6_final``).

How it was run
--------------

A clean clone of e98e364 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record`` from 22:25 on 2026-12-24, with no other build on the
machine until 01:30. The times below come from the files' dates.

- The 1.0 GHz chain at 10 threads: the base's synthesis ended at 22:26 and
  its GDS at 23:23; the 1.0 GHz block's synthesis at 23:24 and its GDS at
  00:21; its hand-off at 00:38; the base's sign-off at 00:51 and the block's
  at 01:04; the own checks at 01:19 and the coupling bound at 01:26.
- The grade's chain at 5 threads: global route ended at 22:54 and detailed
  route at 00:27. Its ECO round stopped at 01:27 (below), so its hand-off,
  sign-off, own checks and bound did not run.

The clock tree step printed the ring clock's groups:

.. code-block:: text

   base:           ring clock middle branch, 65 pins over 53.1 um in 5 leaves
   1.0 GHz block:  ring clock middle branch, 65 pins over 21.5 um in 4 leaves
   1.2 GHz grade:  ring clock middle branch, 65 pins over 33.8 um in 5 leaves

The 1.0 GHz chain's verdicts:

.. code-block:: text

   SIGNOFF PASS tamworth_rms: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL tamworth_rms_eco1 (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
   checks: 11 passed (reset_xcheck, scan_shift, vt_mix, pin_match, pin_match_views, outline,
           halo_budget, abutted_timing, clock_tree, idle_power, views_timing)
   floorplan check passed

``rebuilt`` compares the committed views with the hand-off, and the committed
views were release 1.3.1's. ``make release-views`` copied the new hand-off's
views, and 3450f04 committed them with the base's and the block's rows of
``runs/signoff.csv``; it changes no file that a build step reads. The same
clone then pulled 3450f04 and ran ``signoff run ... --release -j 2`` on its
build, the two configurations side by side:

.. code-block:: text

   SIGNOFF PASS tamworth_rms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tamworth_rms_eco1: 30 passed; not applicable: frozen, antenna, levels, faults

The 1.2 GHz grade's ECO round
-----------------------------

The project's clock tree check (``tests/clock_tree.tcl``) on the grade's
routed database before the round, with the round's own extraction
(``5_2_eco.odb`` and ``5_2_eco.spef``), passed where release 1.3.1's grade
failed:

.. code-block:: text

   clock_tree: TT clock pin slew at most 39.6 ps (u_sequencer.sram_access[2]$_SDFF_PP0_/CLK), limit 54 ps at TT, within
   clock_tree: TT ring_clk flops        71 pins  latency min  112.5 mean  114.4 max  124.0 ps  skew  11.4 ps
   clock_tree: PASS at SS, TT and FF, clock pin slew judged at TT

It is not the hand-off block, which the round would have changed, so it is no
sign-off of the grade.

Before the round the grade read setup +22.5 ps and hold +4.3 ps on the
extracted wires. Repair put in 21 buffers on 12 nets for slew, resized one
cell and put in 2 hold buffers, and the round opened 1,507 nets. The router's
passes on them read 1,341, then 152 violations, and its third pass stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin g_hyp\[0\].u_recon_newest.g_slot\[1\].product_a\[8\]$_DFF_P_/SI does not have access point
   eco: the router found 1 pins without access (DRT-1231), so 64 nets of their cells and neighbors are routed again too
   eco: the route left 152 violations, so their 87 nets are routed again
   Error: fillcell.tcl, 16 eco: the route left 152 violations (1507 nets routed again, and 64 nets at pins without access, and 87 nets at violations), see .../5_2_eco_drc.rpt

The 152 violations are 62 metal spacing, 54 end-of-line keep-out, 16 cut
spacing, 11 shorts and 9 end-of-line spacing, 59 of them on M6 and 58 on M2.
Half name VDD or VSS. On M6 they stand beside the small via stacks that join
the rails to the M9 straps: ``_02722_``, for one, runs on M6 along the rail
at y = 49.3 um and meets the stacks 4.32 um apart, at x = 182.5 to 208.4 um. Routing the 87 nets again gave the same 152 in every pass.

Runs on copies of the grade's routed build, at 5 threads, from the ECO round
on:

- With a probe session before the route (the first pass run alone in a
  session of its own, to find pins without access), the probe found none,
  and the round's own route then read 1,341 and 152 violations again and
  stopped with DRT-1231 on the same pin in its third pass. The stop is
  therefore not a state of the session: the router reaches it from those 152
  violations. The route of every net that followed, in the same session,
  read 14,116 and then 1,445 violations in its first two passes, and was
  stopped there. The probe is not committed.
- With the round opening, for a cell that kept its master and place, only the
  nets of the pins whose net changed (every net of the cell before), the
  router's passes read 440, then 12 violations, and its third pass stopped
  with DRT-1231 on the same pin. This change is not committed either, since it
  would change the 1.0 GHz block's round too.

The register ``g_hyp[0].u_recon_newest.g_slot[1].product_a[8]`` stands at
(196.1, 45.9) um, beside the M6 violations of ``_02722_``. Why the router
finds no access point on its scan input in the third pass, when the first two
went through, is open. On the routed database before the round
(``5_2_eco.odb``), a fresh session that opened only that pin's net
``_05407_`` and ran ``detailed_route`` routed it with 0 violations and no
DRT-1231, so the pin loses its access only after the round's changes. The
grade's next build has to route this round clean before the grade can be
signed off.

Local CI
--------

``.ci/run`` on a clean clone of 89c1346 with an empty HOME and
``NUM_CORES=15`` passed 5 of 5 (function, grade, abutted, reset_pair, flow)
in about 15 minutes, from 02:39 to 02:54, beside one router session at 4
threads.

What was not run
----------------

- The grade's hand-off, sign-off, own checks and coupling bound at e98e364.
- The own checks and the sign-off on the base beyond its ``make signoff``
  steps; ``make power-split`` and the hold buffer count on any block.
