1.2 GHz grade: first rebuilds under the coupling bound
=====================================================

Release 1.3's grade meets the sign-off with +4.3 ps of setup at SS and
+2.7 ps of hold at FF, and ``make coupling-bound`` reads it at -234.3 ps of
setup at SS and -36.4 ps of hold at FF under the bound (:doc:`coupling_bound`,
plan section "Closing under the coupling bound"). These runs are the first
rebuilds of the grade with the flow's new steps for the bound. None of them
reached a final database, so none has a sign-off or a bound check of its own
yet. Runs A to D are from 2026-12-23, runs E to G from 2026-12-24.

Each run used 5 threads on a machine of 15 cores and 48 GB, beside the other
runs listed here, a rebuild of release 1.2's 1.0 GHz chain at 10 threads and
two checks at 4 threads. Every run started from the placement of a rebuild of
release 1.3's grade (``make finish GRADE=1200 NUM_CORES=5`` at 6ef8c9e), whose
ECO round printed the recorded build's figures (+3.4 ps of setup and +1.3 ps
of hold before it, +2.7 and +1.3 ps after, 130 cells changed, 1,586 nets
routed again), so the placement is release 1.3's.

The runs used the flow of commit cbe7257 before it was committed, with these
differences: run A read the late side with ``-coupling_reduction_factor 2``
(below), run D legalized the round's new cells with a site of padding, which
the commit leaves out because it changed nothing, and run C set
``CLOCK_TRUNK_SPACING=3`` and ``CLOCK_LEAF_SPACING=2`` in the environment.

The reading of the bound
------------------------

A session that reads the late side with ``read_spef -max
-coupling_reduction_factor 2`` times it nominally. With ECO 1's database and
its flow extraction read at SS, the wire capacitance of
``u_sequencer.fetch_merge`` read 0.096 fF with the factor 1, 2 or 0.5, and
0.085 fF with the factor 0 (``report_net``). So the late side of the bound is
read from a copy of the extraction with each coupling capacitor doubled, in
the check and in the flow. The bound figures of release 1.3 that were taken
with the factor of 2 (-12.3 ps of setup at SS) bound the early side only.

Runs
----

========  ==========================================  =========================================  ==========================================
Run       Change against release 1.3's flow           Reached                                    Outcome
========  ==========================================  =========================================  ==========================================
A         Flavor order; 15 ps of setup margin in the  ECO round, first round done, killed in     Round 1 routed every net again (DRT-1231)
          global route's repair; ECO round on the     the second round's route by the kernel's   and took setup in the repair's reading
          bound with the late side read by the        memory limit                               from +20.0 to -19.3 ps; hold -29.8 to
          factor 2, so nominally                                                                 -8.9 ps
B         A, with the late side read from a copy      ECO round, first round done, stopped in    422 hold buffers in round 1; routed every
          with the clock nets' coupling doubled       the second round                           net again (DRT-1231); after it setup
                                                                                                 -25.5 ps, hold -21.9 ps
C         B, with the trunk rule at three times the   ECO round, first round done, second        Clock coupling 664.4 fF against 701.2 fF;
          spacing and a leaf rule at twice, on M4 to  round running at the time of writing       before the round -4.2 ps of setup and
          M7                                                                                     -61.4 ps of hold; 551 hold buffers and
                                                                                                 1,115 cells changed in round 1, 4,544 nets
                                                                                                 routed again; after it -40.4 ps and
                                                                                                 -41.8 ps
D         B, with a site of padding beside each new   ECO round, routing every net again         The same pin as in A and B stopped the
          cell of the ECO round                       (DRT-1231)                                 incremental route
========  ==========================================  =========================================  ==========================================

Flavor order
------------

The repair after the tree, with every gate first set to RVT (-317.9 ps on
the placement estimate, SRAMs derated by 1.4), now runs without SLVT first:

.. code-block:: text

   vt order: setup repair without SLVT, setup -317.9 ps
   [INFO RSZ-0051] Resized 3293 instances: 394 up, 0 up match, 0 down, 2899 VT
   vt order: setup repair with every flavor, setup 12.4 ps
   [INFO RSZ-0051] Resized 1100 instances: 338 up, 0 up match, 0 down, 762 VT

Release 1.3's repair made 3,045 flavor swaps, mostly to SLVT. Here 2,899
swaps to LVT reach +12.4 ps, and the pass with every flavor adds 762 swaps
to reach its 80 ps target where it can. The Vt mix of a routed block is not
yet measured. The global route's repair then met its 15 ps margin with one
flavor swap (-13.1 ps to +19.2 ps on the router's estimate) and put in 349
hold buffers, against 162 after the tree.

The ECO round under the bound
-----------------------------

Run A's round read the routed block at +20.0 ps of setup and -29.8 ps of
hold, with its late side nominal. Run B's, with the clock nets' coupling
doubled on the late side, read +0.9 ps and -55.2 ps. So the clock's own
coupling takes 19 ps of setup and 25 ps of hold at the worst endpoints.

Run B's hold repair found 478 endpoints and put in 422 hold buffers, which
with the 162 and 349 before makes 943 against the limit of 933. It stopped at
-21.9 ps on the east halo input ``u_halo.east_pin_pixel[1]``, because the
repair session times the ports against the reference register's arrival
under the bound, which the check shows is about 25 ps too hard at FF for an
input. ``make coupling-bound`` reads the same input at -0.2 ps on release
1.3. The repair must hold the ports at the nominal mean arrival, as the check
does (M1 in :doc:`../doc/design_review`).

Run C's clock rules took the clock nets' coupling only from 701.2 to
664.4 fF, because the leaves run mostly on M2 and M3, where the rules keep the
kit's spacing, and the trunk's three times the spacing leaves its neighbors on
the same tracks as twice does (M7 in :doc:`../doc/design_review`). Its own
route then read worse than run B's before the round (-4.2 ps of setup and
-61.4 ps of hold), and its hold repair put in 551 buffers, so the spacing as
tried is no fix. Its first round's incremental route went through without
DRT-1231, and still took setup in the repair's reading from -4.2 to -40.4 ps
while hold only rose from -61.4 to -41.8 ps, so the round does not converge
as it stands.

In runs A, B and D the first round's incremental route stopped on the same pin:

.. code-block:: text

   [ERROR DRT-1231] Pin g_hyp\[1\].u_recon_newest.g_slot\[1\].product_a\[11\]$_DFF_P_/SE does not have access point
   eco: the router stopped on the changed nets (DRT-1231), so every net is routed again

The round then routes the whole block again, which took run A from +20.0 ps
to -19.3 ps of setup and run B from +0.9 to -25.5 ps, and takes 35 minutes.
A site of padding beside the new cells (run D) did not change it, so the
cause is not a new cell's neighbor. It is open.

The 1.0 GHz base
----------------

The new steps are set for the grade alone. A clean clone of b77c422 ran
``make finish NUM_CORES=10`` in 1 h 9 min 32 s, beside run C and two checks,
and its ``6_final.def``, ``6_final.v`` and ``6_final.spef`` equal those of
the build of 6ef8c9e line for line, dates aside. ECO 1 is made from that
database with scripts that did not change, and was not run again.

On 2026-12-24 a clean clone of 1cf926a ran ``make signoff-1000`` (the 1.0
GHz base, ECO 1, both hand-offs, both sign-offs, the own checks and the
bound on ECO 1's block) at 10 threads from 00:33 to 02:50, beside the grade's
runs: ``SIGNOFF PASS`` for ``tamworth_rms`` (29 passed) and
``tamworth_rms_eco1`` (31 passed), own checks 11 of 11, every one of the 20
figures of each in runs/signoff.csv equal to its rounding, and no committed
file changed. ``make coupling-bound``, with its port delays now in
``flow/fixed_arrival.tcl``, read ECO 1's block at -137.7 ps of setup at SS
and -24.7 ps of hold at FF under the bound, as at 39aa01b.

What was not run
----------------

No run reached a final database, so there is no sign-off, bound check, Vt
mix, power or hold buffer count of a routed block with these steps. Run A's
second round was killed when four routers and two checks used the 48 GB at
once.

Hold repair a corner at a time (runs E to G)
--------------------------------------------

These runs share one route stage. ``make finish GRADE=1200 NUM_CORES=5`` at
d469970 (whose stages up to the route are those of every later commit here)
built the grade from an empty folder to ``5_2_route.odb`` from 00:22 to
01:38 on 2026-12-24, beside a rebuild of the 1.0 GHz chain at 10 threads. Its
route stage's corner repair found 20 corners between two nets and left none
after one round (1,216 s). The build's own ECO round, still the one of
d469970, was stopped before it ran, and each run below made the fill stage
again on a copy of that route stage's database, at 5 threads, on the machine
of 15 cores and 48 GB beside each other, the 1.0 GHz chain's rebuild at 10
threads until 02:50 and checks at 2 to 4 threads, so up to about 20 threads
ran at once. Run E's round took 48 min 20 s to its stop, run F's 1 h 18 min
30 s.

``make coupling-bound GRADE=1200`` at 4 threads read the route stage's
database before any ECO round (``BOUND_NETLIST`` written from it):

=============================  ==================  ==================  ==================
Figure, ``func``               Nominal             Bound               Endpoints below 0
=============================  ==================  ==================  ==================
Setup at SS, all               +41.7 ps            -140.7 ps           348 (TNS -13.4 ns)
Read-data select, setup SS     +45.2 ps            -140.7 ps           152
Clock-gate enables, setup SS   +91.1 ps            -137.0 ps           6
Arithmetic, setup SS           +41.7 ps            -89.6 ps            182
SRAM inputs, setup SS          +92.6 ps            -57.7 ps            7
Hold at FF, all                -7.5 ps             -28.7 ps            324
Scan links, hold FF            +2.3 ps             -28.7 ps            55
Arithmetic, hold FF            +6.8 ps             -25.3 ps            41
SRAM inputs, hold FF           +20.0 ps            -24.6 ps            199
North input, hold FF           +23.0 ps            -20.9 ps            5
Halo outputs, hold FF          -7.5 ps             -20.0 ps            22
Hold at SS, all                +28.3 ps            -22.3 ps            9
=============================  ==================  ==================  ==================

The worst setup paths under the bound start at ``u_sequencer.fetch_word[8]``
(the read-data select) and at the pixel reset synchronizer's second stage,
whose fan-out feeds the clock-gate enables and the arithmetic's synchronous
resets. Before any ECO round this route reads -140.7 ps at SS under the
bound, against -234.3 ps on the final database of release 1.3's rebuilt
grade; the two differ in the flavor order, the 15 ps margin before the route
and the ECO round, so the gain is not pinned on one of them.

============  ==========  ===============================================================
Run           Commit      Change
============  ==========  ===============================================================
E             26b64df     Hold repair under the bound a corner at a time, FF then SS, ports
                          at the nominal mean arrival, at most 933 hold buffers; then setup
                          and hold repair as the sign-off reads the wires; two rounds
F             537f1e4     E, with setup repair under the bound in the SS session, and no
                          round after a route of every net
G             d34d2dd     The route stage again from the tree, with twice the spacing on
                          M4 to M7 for the long nets of paths below 250 ps of setup
H             b06ccdf     F, with the nets around a pin without access opened, the new
                          cells' supply pins connected before the route, and the nets of
                          the violations that a route leaves opened and routed once more
============  ==========  ===============================================================

Run E
^^^^^

The FF session read the same figures as the check on the same database, and
closed them within the limit:

.. code-block:: text

   eco corner FF: before the repair, setup 140.4 ps, hold -28.7 ps, 324 hold endpoints below 0, 511 hold buffers
   eco corner FF: at most 422 hold buffers, 0.961% of 43896 cells
   eco corner FF: after the repair, setup 88.5 ps, hold 3.0 ps, 0 hold endpoints below 0, 940 hold buffers
   eco corner FF: took out 7 new hold buffers to keep 933
   eco corner FF: within the limit, setup 88.5 ps, hold 3.0 ps, 0 hold endpoints below 0, 933 hold buffers
   eco corner SS: before the repair, setup -139.2 ps, hold 6.4 ps, 0 hold endpoints below 0, 933 hold buffers

The hold buffers on the halo ports took the nominal setup at SS to -47.3 ps
(the buffers of the FF session spend setup at SS that it does not see, M2),
and the round's repair as the sign-off reads the wires took it back with 65
resized cells. The incremental route then stopped on DRT-1231 at the same
scan-enable pin as in runs A, B and D, and the round routed every net again:
setup -5.0 ps and hold +0.7 ps in the round's own reading, and in the second
round the FF session read -8.7 ps on 10 endpoints with no buffer left under
the limit. The second round's repair then stopped with RSZ-0074 (a global
route that reached 1 of a net's 2 pins), because the route of every net had
left the global router's state behind, so run E has no final database.

Run F
^^^^^

Run F repaired setup under the bound in the SS session, after the FF
session's hold buffers. In that session's reading it took setup at SS from
-139.2 to -39.9 ps, with 265 resizes in the pass without SLVT (196 cells end
in LVT, 4 in RVT) and none in SLVT, and no new cell. The 4 endpoints left lie
on the pixel reset synchronizer's fan-out, where the repair's buffering failed
(RSZ-0075):

.. code-block:: text

   vt order: setup repair without SLVT, setup -139.2 ps
   vt order: setup repair with every flavor, setup -41.3 ps
   eco corner SS: after the setup repair, setup -39.9 ps, hold 6.4 ps, 0 hold endpoints below 0, 933 hold buffers
   eco corner SS: edits nets 0 cells 0 swaps 200 pins 36 ports 0 removed_cells 0 removed_nets 0

The round's repair as the sign-off reads the wires then found setup at
+26.9 ps and nothing to do. The incremental route stopped on DRT-1231 again,
and the route of every net cost the bound's figures:

.. code-block:: text

   eco: 1103 cells added, resized or removed, every net routed again
   eco: after round 1, setup 13.6 ps, hold -0.3 ps
   eco: every net was routed again, so no further round
   eco corner FF: before the repair, setup 135.4 ps, hold -15.5 ps, 28 hold endpoints below 0, 933 hold buffers
   eco corner SS: before the repair, setup -91.2 ps, hold 7.5 ps, 0 hold endpoints below 0, 933 hold buffers

Run F's route of every net settled at 1,423 violations (687 shorts, 553
end-of-line keep-outs, 101 metal spacing, 57 end-of-line spacing, 16 cut
spacing, 9 cut shorts, on 1,004 nets) from the fourth iteration on, and run
E's at 892. The corner repair at the end of the round then took the die's
corners between two nets from 20 to 0 in two rounds, but stopped the stage
because its router reported the same 1,423 violations, so run F has no final
database either.

Three more runs on the same route stage database narrowed that down:

- 9aae4e9 read the pin of DRT-1231 from the stage's log, opened the 65 nets
  of its cell and the cells within 1 um, and routed again. The route went
  past the pin and settled at the same 1,423 violations, so they do not come
  from the route of every net.
- A session that applied run F's edits to the round's database and
  legalized them as the round does found a new ``HB4xp67`` beside each of
  the first two shorts of the report (``hold8533``, ``hold8702``), between
  nets that the round had not opened. The router keeps the wires of the nets
  that the round leaves alone, and cannot move them off a new cell's pins.
- b495a03 connected the new cells' supply pins before the route, and b06ccdf
  opens the nets of the violations that a route leaves and routes them once
  more before the round stops (since fe50d4d a route that leaves a violation
  stops the stage). Run H, with both, routed past the pin, settled at 1,423
  again, opened the 1,002 nets of the report and routed them: 6,474, then
  1,690, then 1,423 violations in every later iteration. So the violations
  stay with the new cells whatever wires are opened, and their cause lies in
  where the cells stand, not in the route. It is open.

Run G
^^^^^

Run G made the global route again from the tree with the rule on 930 nets of
2,923 paths below 250 ps of setup (both corners loaded). The global route
had no overflow (12.0% of the resources used, against 11.6% without the
rule) and 501,085 um of wire against 493,324 um, and its repair met the 15 ps
margin and put in 362 hold buffers, against 349. Its detailed route at 5
threads, beside runs E, F and H, ended with 0 violations, and its corner
repair was in its second round when this record was written, so it has no
bound figures.

What the runs show
^^^^^^^^^^^^^^^^^^

- Hold at FF under the bound closes on the routed database within the limit
  of 933 hold buffers when the ports are held at the nominal mean arrival:
  324 endpoints at -28.7 ps to none below +3.0 ps with 422 buffers.
- Setup at SS under the bound is not out of reach: resizing alone, without
  SLVT, took the repair's reading from -139.2 to -39.9 ps. What is left lies
  on the pixel reset synchronizer's fan-out.
- Neither gain has reached a final database. The incremental route stops on
  DRT-1231 at ``g_hyp[1].u_recon_newest.g_slot[1].product_a[11]$_DFF_P_/SE``
  in every run so far, with new cells beside it or not, and routes past it
  once the nets around that cell are opened; every route then settles at the
  same violations beside the new hold buffers, even with their nets opened.
  Both causes are open, and the grade does not reach a final database at
  this commit.
