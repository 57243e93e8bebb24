Power and area recovery
=======================

Release 1.0 (commit 4935f63) met setup at SS by +144.2 ps and spent none of
it. Every gate was LVT or SLVT, the clock trunk and leaves were SLVT
``BUFx12``, and 1,866 of its 39,086 cells were hold buffers. This record keeps
the release's power as the baseline, the plan that takes the slack back as
power, and the figures of the recovery flow against that baseline.

Power of release 1.0
--------------------

The figures below come from ``flow/power_split.tcl`` on the release build (a
clean clone of commit 4935f63 built with ``make signoff NUM_CORES=12``). The
workload step splits the sign-off's own table of instance power (TT, the
workload's activity, extracted wires) and checks its sums against the
sign-off's groups. The clock network is every cell reached from ``clk`` or
``ring_clk`` through buffers and clock gates. Hold buffers are the cells that
the flow's hold repair names ``hold`` and a number, and the sign-off counts
them as combinational logic. The SRAM row holds the SRAMs' Liberty power
(5.220 mW) plus the sign-off's fixed 1.5 mW for each of the nine SRAMs.

.. code-block:: text

   POWER_STEP=workload POWER_ODB=<release>/flow/results/6_final.odb \
     POWER_SIGNOFF=<release>/signoff/release openroad -exit -no_init flow/power_split.tcl
   power_split: clock 5.9692 mW, the sign-off's clock_power_mw 5.9692 mW
   power_split: registers 6.9199 mW, the sign-off's sequential_power_mw 6.9199 mW
   power_split: combinational 4.2571 mW, the sign-off's combinational_power_mw 4.2571 mW
   power_split: total 35.8665 mW, the sign-off's power_mw 35.8665 mW

===================  ======  ========  =========  =======  ==========  =====
Kind                 Cells   Internal  Switching  Leakage  Total (mW)  Share
===================  ======  ========  =========  =======  ==========  =====
Clock network        1,067   3.617     2.326      0.026    5.969       16.6%
Registers            6,736   6.249     0.652      0.018    6.920       19.3%
Combinational logic  29,408  1.760     2.283      0.042    4.085       11.4%
Hold buffers         1,866   0.106     0.065      0.002    0.173       0.5%
SRAMs                9       3.961     0.099      1.160    18.720      52.2%
Total                39,086                                35.866
===================  ======  ========  =========  =======  ==========  =====

``make power-split`` runs the same steps on ``build/flow`` and the sign-off in
``build/signoff/tamworth_rms``. The script stops with ``power_split: FAIL``
and exit status 1 when a file is missing, when the table names a cell that the
database lacks, or when a sum differs from the sign-off's group by more than
0.1%. Given the release 1.0 sign-off's table with the release 1.1 database, it
stopped with:

.. code-block:: text

   power_split: .../release/power/instances.tsv gives _32060_ (INVx1_ASAP7_75t_L) 1.5607945158535586e-7 W, and the database has no such cell with a Liberty view
   power_split: FAIL

Standard-cell leakage comes from the same script with ``POWER_STEP`` set to
SS (0.63 V, 100 C), TT or FF, one corner a session. Each cell counts the
leakage that the kit's Liberty states for it without a condition, the mean
over its states. OpenSTA's own figure weighs each state's leakage as if every
pin were independent. For a buffer, whose output follows its input, that
counts only half of the states, so the timer's figure (printed beside it) is
too low: 0.660 mW at SS against 0.997 mW. No cell of the release is RVT.

.. list-table:: Standard-cell leakage of release 1.0 (mW)
   :header-rows: 1

   * - Kind
     - LVT cells
     - SLVT cells
     - SS LVT
     - SS SLVT
     - TT
     - FF
   * - Clock network
     - 236
     - 831
     - 0.0030
     - 0.2819
     - 0.0471
     - 0.0304
   * - Registers
     - 6,736
     - 0
     - 0.1716
     - 0
     - 0.0176
     - 0.0096
   * - Combinational logic
     - 27,671
     - 1,737
     - 0.3864
     - 0.1298
     - 0.0615
     - 0.0356
   * - Hold buffers
     - 1,866
     - 0
     - 0.0241
     - 0
     - 0.0025
     - 0.0014
   * - All
     - 36,509
     - 2,568
     - 0.5851
     - 0.4117
     - 0.1287
     - 0.0770

At SS the standard cells leak 0.997 mW. The SLVT cells are 6.6% of the cells
and 41% of that leakage, and the clock network's SLVT buffers alone 28%. At
TT leakage is 0.8% of the standard cells' 17.15 mW, so the busy power is set
by switching and internal power, not by leakage.

The busy power that the idle-power check measures (``tests/idle_power.tcl``,
TT, the busy window of the workload) was 23.055 mW in the release run.

What each change is worth
-------------------------

Before the plan, the release's routed block was read again with the
sign-off's power session (same libraries, wires and activity), and cells
were swapped to another flavor in place. Timing was not checked, so these are
upper bounds of the power that each change can give, over the workload at TT.
The study reused the session script that the sign-off wrote into its power
folder, with the swaps added, and that study script was not kept.

=====================================================  ======================
Change on the release block                            Standard cells (mW)
=====================================================  ======================
None                                                   17.146
Flops ``SDFHx1`` LVT to RVT                            16.897 (-1.5%)
and the 600 SLVT ``BUFx12`` clock buffers to LVT       15.858 (-7.5%)
and every other LVT cell to RVT                        15.089 (-12.0%)
and every SLVT cell to RVT                             14.901 (-13.1%)
=====================================================  ======================

The clock buffers are the largest single item. An SLVT ``BUFx12`` toggles
every cycle and spends more internal power than an LVT one, besides its
leakage. Flavor alone moves busy power by less than the 10% target, unless
the clock network changes too.

The placed release block was also read with every LVT cell outside the
clock network set to RVT, at SS with placement estimates: setup fell from
+148.5 ps to -82.7 ps, with a total negative slack of only -912.7 ps. So few
paths need a faster flavor than RVT.

Of the 6,736 registers, 127 never change their output over the workload, and
together they draw 0.111 mW (0.6% of the standard cells). Gating them would
save less than that, so the RTL is left as it is.

Recovery plan
-------------

Flavors by slack (P1)
   RVT becomes the first flavor (``ASAP7_USE_VT = RVT LVT SLVT``), so the
   flops, ties and hold buffers are RVT and synthesis maps the logic from all
   three flavors against the 1 ns period. The timing repair of the tree stage,
   global route and the ECO round moves a cell to LVT or SLVT only where its
   path misses. SLVT must stay within 25% of cells. The input driving cell
   (``BUFx2_ASAP7_75t_R``) is then the flow's own first flavor.

SRAM clock schedule (P2)
   The SRAM pins arrive 12 to 14 ps ahead of the flops' mean at FF and
   28 ps at SS, but a median 12 ps after the flops that feed them at FF once
   the 5% derates are counted. Moving them earlier is bounded by the skew
   target at SS, where the earliest SRAM pin and the latest flop already
   stand 67.6 ps apart on the placement estimate of the new tree. The
   branch's trunk and runs are shortened by one stage where the skew allows
   it, and ``flow/hold_classes.tcl`` counts the SRAM-input hold buffers
   before and after.

Hold cells (P3)
   Hold repair may use ``HB1xp67`` to ``HB4xp67`` in RVT, besides the
   buffers. They give the most delay for their area and leakage, and the
   SRAM inputs need about 30 ps each at FF. Their LVT and SLVT versions stay
   barred, and so do the other weak ``xp`` cells, named one by one in the
   Makefile instead of the platform's ``*xp*_ASAP7*``. The same list is set
   in every stage, the ECO round included.

Clock trunk spacing (P4)
   The tree builder no longer gives the trunk its double-spacing rule
   (``-apply_ndr none``), so the route stage, the ECO round and any fresh
   session hold every clock net to the kit's spacing. The ECO round then
   routes only the nets that it changed.

Clock network (P5)
   The tree's trunk keeps SLVT ``BUFx12`` for the insertion delay, and its
   leaves, most of its buffers, become LVT ``BUFx6f``. On the placement
   estimate at the tree stage this tree reaches at most 343.8 ps at SS
   (388.2 ps with LVT ``BUFx12`` everywhere) and 67.6 ps of skew, SRAM pins
   included. The SRAM and ring branches keep SLVT ``BUFx12``.

The plan above is the one that was reviewed (``doc/design_review.rst``, R17
to R24). It changed in four places before the closing run. After the tree,
every gate outside the clock network is set to RVT before setup repair, since
synthesis took SLVT for 4,387 gates (R19). The tree's leaves are clustered at
most 30 um across (R21). The RVT repair keeps 80 ps in place
of 50, because 50 left +8.1 ps after global route on the trial build below.
That repair slows the SRAMs by 1.4 (R20).

Clock tree trials
-----------------

The tree stage was run again from two placements with other tree settings,
and ``tests/clock_tree.tcl`` read each result at SS on placement estimates
(no derates, SRAM pins included). Clock power is the timer's clock group at
TT on the same estimates, with the clocks' own activity. These runs changed
``CTS_ARGS`` and the SRAM branch on the command line or in a copy of the
scripts, and only the chosen settings are committed.

===========================================  ==========  ==========  =========  ===========
Tree (trunk / leaves)                        Placement   Insertion   Skew (ps)  Clock power
                                                         (ps)                   (mW)
===========================================  ==========  ==========  =========  ===========
Release 1.0: SLVT ``BUFx12`` / same          release     332.8       56.7       8.22
LVT ``BUFx12`` / same                        release     388.2       75.8
LVT ``BUFx16f`` / LVT ``BUFx8``, 80 um       release     385.8       64.1
SLVT ``BUFx12`` / LVT ``BUFx6f``             release     343.8       67.6
same, one SRAM trunk stage less              release     361.7       89.0
same, one stage less on each SRAM run        release     343.8       75.3
SLVT ``BUFx12`` / LVT ``BUFx6f``             new         351.8       74.5       5.65
SLVT ``BUFx12`` / LVT ``BUFx8``              new         341.2       63.9       6.90
SLVT ``BUFx12`` / LVT ``BUFx6f``, 30 um      new         336.3       59.0       3.98
same, one stage less on each SRAM run        new         336.3       66.6
===========================================  ==========  ==========  =========  ===========

With clusters at most 30 um across, the tree builder chose about 30 sinks a
leaf in place of about 14, so the engine's leaves fell from 405 to 187, and
the flops' own skew fell from 61.8 to 36.0 ps at SS. That tree is the
cheapest and the most even of the trials, so the flow uses it.

The SRAM clock pins cannot be brought much earlier. With one trunk stage
less, the trunk's first buffer stood twice as far from the root, which made
every flop about 18 ps later, and the skew rose to 89.0 ps. With one stage less
on each run, the SRAM pins came 4 ps earlier at SS but 1 ps later at FF
(177.4 against 176.3 ps mean), because the longer unbuffered wires scale less
from SS to FF than the buffers that they replace. At the tree stage that
variant added 111 hold buffers against 105.

Trial build
-----------

A trial build ran the recovery flow at 8 threads before its last three
changes (clusters at most 30 um, an 80 ps margin in place of 50, and the SRAM
derate), so its tree had 405 engine leaves. ``signoff run`` on its final
database passed every design check. Only ``rebuilt`` (the committed views are
release 1.0's) and ``record`` (power and setup moved) failed, as expected.

=============================  ===============  ===============
Figure                         Release 1.0      Trial build
=============================  ===============  ===============
Setup, func SS                 +144.2 ps        +41.6 ps
Hold, FF                       +4.0 ps          +6.5 ps
Standard cells, workload, TT   17.146 mW        14.374 mW
Clock network, workload, TT    5.969 mW         3.929 mW
Standard-cell leakage, SS      0.997 mW         0.167 mW
Hold buffers                   1,866            473
Cells placed                   39,077           37,869
Standard-cell area             5,800.7 um2      5,697.9 um2
ECO round                      21 min           12 min
=============================  ===============  ===============

Of the 473 hold buffers, 472 were ``HB4xp67_ASAP7_75t_R``, and the sign-off's
slew and capacitance checks passed at every corner. The ECO round added 11
hold buffers and 8 slew buffers and routed 1,027 nets again, without a
fallback to routing every net. ``flow/reroute_study.tcl`` then opened one net
of the trial's final database in a fresh session: the router found 2 misses
after its first pass and none after the second.

``flow/hold_classes.tcl`` on the trial's final database (FF, the sign-off's
FF extraction) against release 1.0. Skew is the capture clock less the launch
clock with the 5% derates, and the SRAM class keeps its +12 ps median, since
its clock schedule did not change. The RVT flops' longer clock-to-output
(about 11 ps at FF) and the delay cells took the rest.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 hold buffers
     - Median skew (ps)
     - Clock to output (ps)
     - Trial hold buffers
     - Median skew (ps)
     - Clock to output (ps)
   * - Scan links
     - 380
     - +0.3
     - 26.8
     - 90
     - +0.3
     - 36.3
   * - SRAM write data and address
     - 1,132
     - +12.4
     - 29.6
     - 310
     - +12.2
     - 40.7
   * - Register to register
     - 614
     - +3.9
     - 30.5
     - 10
     - +3.7
     - 40.5
   * - Halo, ring and raw inputs
     - 114
     - +22.1
     - port
     - 25
     - +13.3
     - port
   * - Halo, ring and Bayer outputs
     - 49
     - +4.1
     - 28.4
     - 11
     - +9.2
     - 36.8
   * - In the block
     - 1,866
     -
     -
     - 473
     -
     -

Closing run
-----------

The recovery flow's closing run was a clean clone of commit 146208d, built
with ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` into an empty build
folder in one pass (92 minutes). Its sign-off ended ``SIGNOFF OPEN
tamworth_rms (not signed off): 28 passed; open: rebuilt``, the committed views
being release 1.0's, and the own checks ended ``checks: 11 passed, 0
failed``. ``runs/signoff.csv`` and ``views/`` come from this run (commit
cda844a). The release run of that commit repeats it (:doc:`release-1.1`).

The tree stage moved 6,380 gates to RVT, at -162.9 ps of setup, and its
repair moved 212 gates to a faster flavor and resized 17, to +80.2 ps with the
constraints' derates. It added 105 hold buffers and global route 275. The ECO
round found ``setup 12.2 ps, hold 3.8 ps``, mended 10 slew misses with 19
buffers and a resized cell, added 3 hold buffers, and with 88 cells added,
resized or removed it routed 2,209 nets again. It left ``setup 12.1 ps, hold
5.1 ps`` and took 9 minutes, against 21 in release 1.0.

Power over the workload at TT, from ``flow/power_split.tcl`` on the sign-off
of the closing run:

===================  ======  =========  ==========  ========
Kind                 Cells   1.0 (mW)   1.1 (mW)    Change
===================  ======  =========  ==========  ========
Clock network        434     5.969      2.789       -53.3%
Registers            6,736   6.920      6.638       -4.1%
Combinational logic  29,592  4.085      3.754       -8.1%
Hold buffers         383     0.173      0.020       -88.4%
Standard cells               17.146     13.201      -23.0%
SRAMs                9       18.720     18.720
Total                37,154  35.866     31.922      -11.0%
===================  ======  =========  ==========  ========

Standard-cell leakage by flavor (Liberty means):

.. list-table::
   :header-rows: 1

   * - Flavor
     - Cells
     - SS (mW)
     - TT (mW)
     - FF (mW)
   * - RVT
     - 36,589
     - 0.0855
     - 0.0062
     - 0.0041
   * - LVT
     - 274
     - 0.0101
     - 0.0010
     - 0.0006
   * - SLVT
     - 282
     - 0.0573
     - 0.0095
     - 0.0061
   * - All
     - 37,145
     - 0.1529
     - 0.0167
     - 0.0108
   * - Release 1.0
     - 39,077
     - 0.9968
     - 0.1287
     - 0.0770

Of the SLVT cells, 82 are the clock trunk and branches, 50 are flops and 150
are gates that the repair sped up. The LVT cells are the 236 clock leaves and
clock gates, with 38 gates.

Hold buffers by class (``flow/hold_classes.tcl``, FF, the sign-off's FF
extraction):

===============================  ===========  ===========  ===========  ===========
Class                            1.0 buffers  1.0 median   1.1 buffers  1.1 median
                                              skew (ps)                 skew (ps)
===============================  ===========  ===========  ===========  ===========
Scan links                       380          +0.3         61           +0.8
SRAM write data and address      1,132        +12.4        220          +9.6
Register to register             614          +3.9         43           +2.8
Halo, ring and raw inputs        114          +22.1        14           +13.9
Halo, ring and Bayer outputs     49           +4.1         0            +7.6
In the block                     1,866                     383
===============================  ===========  ===========  ===========  ===========

The SRAM clock pins came 3 ps earlier against their feeding flops, with the
smaller leaf clusters, and the RVT flops' clock-to-output rose from 29.6 to
47.9 ps on the SRAM class's worst path at FF. The delay cells cover the rest.
Every one of the 383 hold buffers is an ``HB4xp67_ASAP7_75t_R``.

``flow/sram_slow_study.tcl`` timed the SRAM paths of the closing run at SS
with the sign-off's SS extraction, first with the constraints' derates and
then with the SRAMs' arcs and checks slowed by 1.4:

.. code-block:: text

   sram_slow_study: constraints' derates, paths from the SRAMs: worst 392.1 ps at u_line_store.read_stage[156]$_DFFE_PP_/D, 0 endpoints under 100 ps
   sram_slow_study: constraints' derates, paths to the SRAMs: worst 175.7 ps at g_hyp[0].u_homog.u_sram.u_macro/we_in, 0 endpoints under 100 ps
   sram_slow_study: SRAM arcs and checks derated by 1.4, paths from the SRAMs: worst 326.7 ps at u_line_store.read_stage[156]$_DFFE_PP_/D, 0 endpoints under 100 ps
   sram_slow_study: SRAM arcs and checks derated by 1.4, paths to the SRAMs: worst 155.7 ps at g_hyp[0].u_homog.u_sram.u_macro/we_in, 0 endpoints under 100 ps

It stops with ``sram_slow_study: FAIL`` and exit status 1 on a file that it
cannot read (tried with ``SRAM_SPEF`` naming a missing file).

Findings
--------

P1 (no RVT)
   Fixed at the cause. 98.5% of the cells are RVT, 0.76% SLVT.
P2 (late SRAM clock)
   Bounded by the skew target, as the tree trials show. The SRAM inputs'
   hold buffers fell from 1,132 to 220 through the RVT flops and the delay
   cells, not through the schedule.
P3 (hold cells barred)
   Fixed. ``HB1xp67`` to ``HB4xp67`` are allowed in RVT in every stage, and
   hold repair chose ``HB4xp67`` for all 383 hold buffers.
P4 (the ECO round routes every net)
   Fixed. The trunk carries no wider rule, and the round routed only the
   2,209 changed nets in the closing run. ``flow/reroute_study.tcl`` opened
   one net (``net5704``) of the closing run's final database in a fresh
   session and routed it to the end: 8 misses after the router's first pass,
   none after its second, and ``FIGURE reroute_misses 0`` at the end. Release
   1.0's database gave 57 after the first pass, 56 of them beside the trunk's
   buffer pins.
P5 (clock network power)
   The clock network's power fell from 5.969 to 2.789 mW: LVT ``BUFx6f``
   leaves over 30 um clusters, 187 engine leaves in place of 405. Gating idle
   registers was not done, because the workload leaves only 127 registers
   idle (0.111 mW).
