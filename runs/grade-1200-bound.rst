1.2 GHz grade: first rebuilds under the coupling bound
=====================================================

Release 1.3's grade meets the sign-off with +4.3 ps of setup at SS and
+2.7 ps of hold at FF, and ``make coupling-bound`` reads it at -234.3 ps of
setup at SS and -36.4 ps of hold at FF under the bound (:doc:`coupling_bound`,
plan section "Closing under the coupling bound"). These runs are the first
rebuilds of the grade with the flow's new steps for the bound. None of them
reached a closing database, so none has a sign-off or a bound check of its
own yet.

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

What was not run
----------------

No run reached a final database, so there is no sign-off, bound check, Vt
mix, power or hold buffer count of a routed block with these steps. Run A's
second round was killed when four routers and two checks used the 48 GB at
once.
