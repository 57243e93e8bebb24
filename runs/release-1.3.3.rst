Release 1.3.3
=============

Release 1.3.3 is the 1.0 GHz block and the 1.2 GHz grade built with the ECO
round of dee7b4a. The round opens only the nets that it changed, and it routes
them in its own session only after a probe session has routed them to the end
without stopping. Everything else is as in release 1.3.2: every ring clock
leaf drives a cluster of at most 30 um across and 20 sinks, and both blocks
carry ECO 1's function and the reset-pair mend.

.. image:: release-1.3.3.png
   :width: 100%

The picture shows the 1.2 GHz grade colored by unit (``make picture
GRADE=1200 PICTURE_STAGE=6_final``).

The ECO round's route
---------------------

In release 1.3.2's run (at e98e364) the grade's ECO round put in 21 buffers
on 12 nets for slew, resized one cell and put in 2 hold buffers, and stopped
(``runs/release-1.3.2.rst``). Runs on copies of that run's routed grade, from
the ECO round on, at 7 or 8 threads, found two causes.

- The round opened every net of every cell that it touched, 1,507 nets. One
  buffer took 77 sinks of a net, and every other net of those 77 cells was
  opened with them. Opening, for a cell that kept its master and place, only
  the nets of its pins whose net changed gives 38 nets.
- The router's third pass stopped with DRT-1231 on the scan input of
  ``g_hyp[0].u_recon_newest.g_slot[1].product_a[8]``, whose net the round
  left alone, with 1,507 nets opened as with 38. A route that followed in the
  same session then reported the violations held when the route stopped, and
  no more route removed them. With 38 nets opened the router's passes read
  440 and 12 violations before the stop, and:

  - opening the 64 nets of that register and its neighbors and routing again
    read 563 violations in the first pass and the same 12 from the fourth
    pass to the last;
  - opening the 10 nets that the report named and routing again left the
    same 12;
  - opening 732 nets, every net with a global route guide within 1 um of one
    of the 12, and routing again left the same 12.

  A run that added wider guides to the 10 named nets was stopped before its
  last route, once the database had shown that the 12 were not in it.

  The database that the last of these wrote, read in a fresh session, holds
  none of the 12: ``_02722_``, which the report placed on M6 beside seven of
  the rails' via stacks, is routed on M2 to M5 there, and
  ``drt::check_drc`` found no marker at the places of the other five. In the
  windows around the 12 it found 6 markers elsewhere, each on one net's own
  shapes (M3 end-of-line on ``_29260_``, M4 corner spacing on ``net7217``),
  the kind that it finds on the route stage's database too (153 on the
  whole grade before the round, where the router had reported 0). Release
  1.3.2's run, with 1,507 nets opened, shows the same in its counts: its
  first route read 152 violations when it stopped, and every later route
  read 152. Its database was not checked.

The round now routes its changes first in a probe session, on a copy of the
database and the guides, and routes them in its own session only after a
probe that finished. Pins that a probe names with DRT-1231 have every signal
net of their cell and of the cells within 1 um opened before the next probe.
The route of every net, which the round ran only after such a stop, is gone.
On the grade the first probe stopped on the same pin, the round opened 64
nets, and the second probe finished with 0 violations; the round's own route
then read 551, 17, 25 and 0 violations, the same as the probe.

How it was run
--------------

A clean clone of dee7b4a with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record`` from 05:18 on 2026-12-25. Until 06:16 the grade's
ECO round ran beside it on a copy of release 1.3.2's routed grade (8
threads), and after 08:25 a CI run (10 threads) and the ``--release`` runs
did. The times below come from the files' dates.

- The 1.0 GHz chain at 10 threads: the base's synthesis ended at 05:19 and
  its GDS at 06:29; the 1.0 GHz block's synthesis at 06:30 and its GDS at
  07:23; its hand-off at 07:37; the base's sign-off at 07:47 and the block's
  at 07:57; the own checks at 08:08 and the coupling bound at 08:13.
- The grade's chain at 5 threads: global route ended at 05:45, detailed
  route at 07:08, the ECO round with its corner repair at 08:11 and the GDS
  at 08:15; its hand-off at 08:28, its sign-off at 08:48, and its own checks
  and coupling bound after (below).

The ECO rounds printed:

.. code-block:: text

   base:           eco: before the round, setup 61.7 ps, hold 2.6 ps
                   eco: probe 1 of round 1 finished with 0 violations
                   eco: 58 cells added, resized or removed, 16 nets routed again
                   eco: after round 1, setup 61.7 ps, hold 5.3 ps
   1.0 GHz block:  eco: before the round, setup 27.0 ps, hold 3.5 ps
                   eco: probe 1 of round 1 finished with 0 violations
                   eco: 36 cells added, resized or removed, 34 nets routed again
                   eco: after round 1, setup 26.8 ps, hold 5.8 ps
   1.2 GHz grade:  eco: before the round, setup 22.5 ps, hold 4.3 ps
                   eco: probe 1 of round 1 stopped on 1 pins without access
                   eco: the probe's router found 1 pins without access (g_hyp\[0\].u_recon_newest.g_slot\[1\].product_a\[8\]$_DFF_P_/SI), so 64 nets of their cells and neighbors are opened
                   eco: probe 2 of round 1 finished with 0 violations
                   eco: 112 cells added, resized or removed, 38 nets routed again, and 64 nets at pins without access
                   eco: after round 1, setup 19.6 ps, hold 5.0 ps
                   corner repair: 0 corners left after 1 rounds in 940 s

The verdicts of ``make signoff``:

.. code-block:: text

   SIGNOFF PASS tamworth_rms: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL tamworth_rms_eco1 (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
   checks: grade 1000, 11 passed, 0 failed
   floorplan check passed
   SIGNOFF FAIL tamworth_rms_1200 (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
   checks: grade 1200, 12 passed, 0 failed (reset_xcheck, scan_shift, vt_mix, pin_match, pin_match_views,
           pin_match_release, outline, halo_budget, abutted_timing, clock_tree, idle_power, views_timing)

``rebuilt`` compares the committed views with the hand-off, and the committed
views were the previous builds'. ``make release-views`` and ``make
release-views GRADE=1200`` copied the new hand-offs' views, and a64d889
committed them with the run's three rows of ``runs/signoff.csv``; it changes
no file that a build step reads. The same clone then pulled a64d889 and ran
``signoff run ... --release`` on its build, each configuration with its own
``--out``: the base and the 1.0 GHz block side by side at ``-j 5`` from
08:52, the grade at ``-j 12`` from 09:18 to 09:32:

.. code-block:: text

   SIGNOFF PASS tamworth_rms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tamworth_rms_eco1: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tamworth_rms_1200: 30 passed; not applicable: frozen, antenna, levels, faults

The coupling bound (``make coupling-bound``) read, nominal and bound:

.. code-block:: text

   1.0 GHz block: setup at SS +35.1 / -177.7 ps (100 endpoints), hold at FF -1.8 / -26.1 ps (346 endpoints), seams hold +13.4 ps
   1.2 GHz grade: setup at SS +14.4 / -207.9 ps (270 endpoints), hold at FF -8.4 / -30.6 ps (437 endpoints), seams hold -5.6 ps

``make signoff`` fails on the grade's bound, the open target of release 1.4,
and exited with status 2 at 09:14:

.. code-block:: text

   coupling_bound: FAIL
   signoff: the 1.2 GHz grade failed

Local CI
--------

``.ci/run`` on a clean clone of dee7b4a with an empty HOME and
``NUM_CORES=10`` passed 5 of 5 (function, grade, abutted, reset_pair, flow)
from 08:25 to 08:43, beside the end of the grade's chain at 5 threads and,
from 08:52, the ``--release`` runs of the base and the 1.0 GHz block. Later commits change only views,
records and documents, which CI does not read.

What was not run
----------------

- Leakage at SS, ``make power-split`` and the hold buffer count on any
  block.
- The own checks on the base beyond its ``make signoff`` steps.
- The repair under the coupling bound (``ECO_COUPLING_BOUND=corners``) with
  the round of dee7b4a.
- Why the router finds no access point on the grade's scan input in its
  third pass. The round now finds and opens such pins before its own route;
  the router itself is not mended.
