Release 1.2
===========

Release 1.2 is the ECO 1 block of commit b4a6bb6. Its base is release 1.1's
block with spare cells and a spacing rule for the clock trunk in the base
layers, and two fixes of the clock tree (findings F1 to F4 of
:doc:`../doc/design_review`). ECO 1 is a metal-only change on the base's
routed database: threshold 511 gives the non-directional hypothesis. Both
configurations, ``tamworth_rms`` (the base) and ``tamworth_rms_eco1`` (ECO 1),
are signed off, and the hand-off and the views are the ECO 1 block's.

.. image:: release-1.2.png
   :width: 100%

The picture shows the routed ECO 1 block colored by unit. The second picture
shows the window around ECO 1's nets, with the spare cells that it used in
orange, the cells whose nets it joined in green, the other spares in blue and
its new wires by layer:

.. image:: release-1.2-eco1.png
   :width: 100%

How it was run
--------------

A clean clone of commit a43afd9 ran ``make finish NUM_CORES=10`` into an empty
build folder (the base, synthesis to GDS). The same clone, updated to commit
95a7f12, whose changes from a43afd9 touch only ECO 1's rule check, documents,
the views and the record, then ran ``make signoff NUM_CORES=10
SIGNOFF_ARGS=--record``: ECO 1 on the base's routed database, the patched
RTL's synthesis, the ECO 1 block's hand-off, both sign-offs with
``--record``, and the own checks on the ECO 1 block. The views that
``make release-views`` copied from this hand-off and the recorded figures were
committed as b4a6bb6, and ``signoff run ... --release`` ran on both
configurations on the same build. This run is therefore also the closing run
whose figures ``runs/signoff.csv`` holds.

===========================================  ==========
Step (release run, 10 threads)               Time
===========================================  ==========
Synthesis                                    1 min 7 s
Floorplan, macros, taps, power grid          1 min 52 s
Placement, scan, spares, repair              9 min 30 s
Clock tree and its repair                    2 min 34 s
Global route                                 4 min 53 s
Detailed route                               15 min 57 s
ECO round, fill                              14 min 55 s
Final report, GDS                            4 min 10 s
Base to GDS                                  55 min
ECO 1 (``make eco1``, 4 threads)             9 min 45 s
Patched RTL's synthesis                      1 min 24 s
Hand-off of the ECO 1 block                  14 min 2 s
Sign-off of the base                         12 min 16 s
Sign-off of ECO 1                            13 min 13 s
Own checks                                   13 min 59 s
===========================================  ==========

The base's sign-off figures equal those of the closing build's base run
(``runs/signoff.csv`` was rewritten with the same values, and ``git diff``
showed no change): the base flow repeats at 10 threads. The ECO round found
setup +50.1 ps and hold +4.9 ps on the routed wires before it ran, as in the
closing build, and routed 1,661 nets again there.

Sign-off
--------

``make signoff`` ended with these verdicts (the ECO 1 configuration's
``rebuilt`` failed there because ``views/`` still held the closing build's
hand-off, and passed in the release run after ``make release-views``):

.. code-block:: text

   SIGNOFF PASS tamworth_rms: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  rebuilt      9 of 14 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 167 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL tamworth_rms_eco1 (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record
   checks: 11 passed, 0 failed

``signoff run ... --release -j 7`` then ran on both configurations at
b4a6bb6, side by side in about 20 minutes, with nothing pending:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tamworth_rms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  rebuilt      14 of 14 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 224 s
   SIGNOFF PASS tamworth_rms_eco1: 31 passed; not applicable: antenna, levels, faults

``make release-views`` after it left ``views/`` unchanged.

Timing of the ECO 1 block, with extracted wires, 5% OCV and the
specification's uncertainty (ps):

=======  ==========  =========  ===========  ==========
Corner   func setup  func hold  shift setup  shift hold
=======  ==========  =========  ===========  ==========
SS       +49.9       +34.3      +186.3       +34.3
TT       +202.4      +18.5      +426.5       +18.5
FF       +243.8      +5.7       +546.4       +5.7
=======  ==========  =========  ===========  ==========

The worst setup path at SS is ``g_hyp[2].u_homog.neighbor[81]`` to
``g_hyp[2].u_homog.difference[85]``, and the worst hold at FF a scan link
from ``u_sequencer.stream_high`` into ``u_line_store.column_pixels[61]``. The
base reads the same figures (hold at SS +34.4 ps).

Own checks on the ECO 1 block:

===================  ====================================================
Check                What it judged in this run
===================  ====================================================
``reset_xcheck``     patched RTL: no unknown output bit after reset
``scan_shift``       16 of 16 chains shift, longest 445 flops
``vt_mix``           SLVT 0.82% of cells, at most 25%
``pin_match``        25 of 25 abutment pairs on the database
``pin_match_views``  116 of 116 ports alike in the abstract, the six models
                     and the netlist
``outline``          die 345.6 x 172.8 um, 53.02% starting utilization
``halo_budget``      outputs at most 169.0 ps, inputs at most 224.2 ps
``abutted_timing``   three instances: setup +551.9 ps, hold +31.3 ps across
                     the seams
``clock_tree``       insertion at most 299.3 ps, skew at most 54.9 ps
``idle_power``       8.6% of busy power (1.601 of 18.655 mW)
``views_timing``     late arcs within 1.5 ps, early within 0.1 ps
===================  ====================================================

ECO 1
-----

The stage (``make eco1``, ``flow/eco1.mk``) read the base's ``6_final.odb``
and connected 26 spare gates: three ``NOR3x1``, one ``NAND3x1`` and two
``INVx2`` decode threshold 511 from ``u_sequencer.threshold``, and an
``INVx2`` and an ``AO22x1`` or ``OA22x2`` on each of the ten D inputs of
``u_select.winner_value`` select the delayed non-directional value. It
changed 62 nets: 26 new ones, 29 that it joined (the nine threshold
outputs, the ten value outputs and the ten former D nets) and the tie nets of
the clusters that it used. Every other net was held as fixed shapes in a
router session of its own, the trunk's with a blockage for its wider spacing,
and the new nets were routed on M2 to M5:

.. code-block:: text

   eco1: 100 connections, 62 nets changed (26 new, 29 joined, 7 tie nets opened)
   eco1 route: 39424 nets held, 808337 shapes
   eco1 route: 92 nets with a non-default rule, 2473 spacing blockages
   eco1 route: 62 nets routed, 0 violations, 113 s
   eco1 drc: 65 misses around the changed nets, 8 of them on a changed net
   eco1 route: 8 keep-outs from earlier rule checks
   eco1 route: 62 nets routed, 0 violations, 115 s
   eco1 drc: 57 misses around the changed nets, 0 of them on a changed net
   eco1: rules met after round 2
   eco1 check: 157859 cells compared, 0 changed
   eco1 check: 39650 nets outside the list compared, 467 of them clock nets, 0 changed
   eco1 check: 62 listed nets, 0 unrouted, 0 shapes changed on M6 and up

The other 57 misses that the rule check reports lie between held nets only,
and the sign-off's routing and deck checks pass on the block. The sign-off's ``frozen`` check read 0 cells
added, removed, moved or resized, 0 changes to ports, pins, pin order,
outline, base layers, clock tree and M6 to M9, and ``nets_rerouted`` 62,
the number that the stage lists in ``eco1_nets.txt``.

The router keeps no corner-to-corner spacing against fixed shapes. In the
first ECO 1 sign-off of the closing build the deck and the routing check found
eight M2 and M3 corners closer than 20 nm between a new wire and a held one,
and the ten select inputs had 323.4 ps of slew at SS from the ``NAND3x1``
against 320. The stage now drives the select inputs from an inverter of their
own, checks the rules around the new wires in a session where every net is
ordinary, and routes again with a keep-out at each miss. A later miss on
``u_select.chosen[9]`` went unseen at first, because the check compared names
with and without the escapes of their brackets; it was mended in commit
95a7f12.

Worst paths through the spare cells (the ECO 1 block at SS, setup):

The ten D inputs of ``winner_value`` keep 60.2 to 192.3 ps of setup at SS
(the base: 194.8 to 262.0 ps on the release 1.1 rebuild) and 32.8 ps of hold
or more at FF, timed on the release build's ECO 1 database with the
sign-off's parasitics. The worst setup path through a spare cell:

.. code-block:: text

   Startpoint: g_hyp[0].u_homog.count[1]$_SDFF_PP0_
    127.7  407.4 v g_hyp[0].u_homog.count[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
    115.0  850.0 ^ _49414_/Y (AND4x1_ASAP7_75t_R)
     56.3 1063.1 ^ _61137_/Y (AO221x1_ASAP7_75t_R)
     80.1 1143.2 ^ spare_select0_AO22x1_0/Y (AO22x1_ASAP7_75t_R)
      3.3 1146.5 ^ u_select.winner_value[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
           60.2   slack (MET)

The spare AO22 and its wire take 80 ps there, the cost of a gate 23.5 um
from its pins. The paths of the threshold decode were not listed apart.

The trunk and F1 to F4
----------------------

F1
   34 clusters, 544 cells and 56.5 um2, 1.45% of the 37,415 other standard
   cells of the routed block, with 0.0008 mW of leakage at SS
   (``make power-split``). ECO 1 used 26 of them.
F2
   ``clock_trunk`` is on 92 trunk nets. Of their 4,141 um, 2,635 lie on M4 and
   1,429 on M5, 69 on M2 and M3 at the pins (``make clock-layers``, closing
   build). ``flow/reroute_study.tcl`` opened ``net289`` (the scan enable's
   buffered net) in the closing build's base and ECO 1 databases and routed
   it for 64 iterations: ``FIGURE reroute_misses 0`` on both. The coupling
   bound is in :doc:`clock_coupling`: with the clock nets' coupling doubled
   or taken away, hold at FF keeps at least +1.8 ps (release 1.1: -1.5 ps).
F3
   The east halo leaf hung 135 um off its branch buffer. At FF, where the
   wire's delay does not scale with the cells, that put the east registers'
   clock 66 ps after the reference (placement estimate of the release 1.1
   rebuild). Leaves farther than 60 um from their driver are now fed through
   buffers (13 in the clock tree of this build). Every link input now has one
   hold cell (``flow/hold_classes.tcl`` on the closing build), and the worst input uses 224.2 ps of 350
   (``halo_e_in_valid`` 221.3 ps, with its register clocked 31.3 ps before the
   reference at SS).
F4
   Leaves take at most 20 sinks (280 leaves, against 187). The worst clock
   pin's slew is 41.9 ps at TT (sign-off ``clocks``), 55.3 ps at SS and
   37.6 ps at FF (the same pins timed at each corner on the sign-off's
   parasitics).

Against release 1.1
-------------------

======================================  ==================  ==================
Figure                                  Release 1.1         Release 1.2
======================================  ==================  ==================
Setup, func, SS                         +10.5 ps            +49.9 ps
Setup, func, FF                         +193.0 ps           +243.8 ps
Hold, func, SS                          +28.6 ps            +34.3 ps
Hold, func, FF                          +5.1 ps             +5.7 ps
Worst halo input (350 ps budget)        339.5 ps            224.2 ps
Clock slew, TT (SS, FF)                 57.8 ps             41.9 (55.3, 37.6) ps
Standard-cell leakage, SS               0.153 mW            0.172 mW
Standard-cell busy power, TT            17.902 mW           18.655 mW
Power over the workload with the SRAMs  31.92 mW            32.53 mW
Idle power                              7.8%                8.6%
Hold buffers                            383                 480
Standard-cell area                      5,612.6 um2         5,653.9 um2, and
                                                            56.5 um2 of spares
Cells, routed, with the SRAMs           37,154              37,424, and 544
                                                            spares
Vt mix (RVT / LVT / SLVT)               98.5 / 0.74 /       98.14 / 1.04 /
                                        0.76%               0.82%
Insertion to the flops, SS / TT / FF    321.6 / 243.8 /     299.3 / 224.9 /
                                        201.6 ps            185.8 ps
Skew with the SRAM pins, SS / TT / FF   65.2 / 53.1 /       54.9 / 42.6 /
                                        46.3 ps             37.2 ps
Leaf buffers of the tree                187                 280
IR drop, VDD / VSS                      0.42 / 0.39%        0.38 / 0.35%
Trunk spacing rule                      none                double on M4 to M7
Detailed route                          11 min 43 s         15 min 57 s
ECO round                               9 min 5 s, 2,209    14 min 55 s, 1,661
                                        nets routed again   nets routed again
ECO 1                                   none                62 nets on M2 to
                                                            M5, 9 min 45 s
Die, pins                               345.6 x 172.8 um,   the same
                                        116 pins
======================================  ==================  ==================

Leakage at SS is still 82.7% below release 1.0's 0.997 mW and busy power
19.1% below its 23.055 mW, so release 1.1's targets hold. The extra leaf
buffers and the repeaters moved about 0.6 mW into the clock network
(3.375 mW against 2.789 mW, ``make power-split``).

Failed runs
-----------

- The first base run kept a square of M2 and M3 free above each open spare
  output through the route stage. The squares also covered the inputs of the
  packed clusters, and the detailed router stood at 734 violations after
  seven iterations (2,191 after the first, against 11,793 and then 1,214 for
  release 1.1), most of them tie nets shorted to the squares. The run was
  stopped and the squares were taken out (commit 17e31b8). The ECO stage
  reached every spare output it needed without them.
- The first ECO 1 sign-off failed ``electrical`` (slew at SS) and ``routing``
  and ``drc`` (corner spacing), as described above.

Not checked or weak
-------------------

- Hold at FF keeps +5.7 ps, and the clock coupling bound takes it to
  +1.8 ps. The sign-off does not analyze crosstalk.
- SRAM figures rest on the typical-only view and are estimates.
- The release run's base was built at commit a43afd9, and ``make signoff``
  ran at 95a7f12 on that build; the two differ only in ECO 1's rule check and
  documents. The views and the record that it produced were committed as
  b4a6bb6, and ``--release`` ran at b4a6bb6 on the same build, so no single
  commit ran every step from an empty folder.
- The fresh-session reroute studies and the layer and coupling figures were
  run on the closing build, whose ECO 1 database was made before the last
  mend of the rule check; they were not repeated on the release build.
- The rule check's keep-outs are found after the route, so a change whose
  misses move with every round could use its four rounds and stop.
- Eleven of the 34 clusters stand where placement left almost no logic.
- The CI emulation on a clean clone of 15f5834 passed in 26 min 29 s at the
  lowest priority beside two full flow runs, over the 20-minute aim.
