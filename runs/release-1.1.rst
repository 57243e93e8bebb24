Release 1.1
===========

Release 1.1 is the block of commit cda844a, built and signed off in one pass
from a clean clone. It is release 1.0's block (:doc:`release-1.0`) at the same
clock, outline, pins and function, built by the power recovery flow
(:doc:`power_recovery`). The clone was made into an empty build folder, and
``make signoff NUM_CORES=12`` ran synthesis to GDS, the hand-off folder, the
whole sign-off and the own checks without a hand step. ``signoff run
signoff/tamworth_rms.toml --release -j 12`` then ran on the same build. Both
passed, with nothing pending.

.. image:: release-1.1.png
   :width: 100%

The flow repeats exactly at 12 threads. The run's sign-off figures (setup
+10.493 ps, hold +5.143 ps, 31.922 mW, 5,612.6 um2 of cells, 433,790 um of
wire) are those of the recovery flow's closing run (commit 146208d), whose
figures are recorded in ``runs/signoff.csv``: the release run's ``record``
check passed 22 of 22 items against it. The views that ``make
release-views`` copied from this run's hand-off folder equal the committed
ones (``git status`` clean after the copy), and the ``rebuilt`` check passed
14 of 14 items. The databases of this run were not compared byte for byte
with the closing run's, whose build folder no longer exists. Commit cda844a
differs from 146208d only in documents, the views, the record and the
pending list.

Flow
----

``make signoff NUM_CORES=12`` ran from 09:30 to 10:52 UTC on 2026-12-22
(4,913 s, exit 0), and ``signoff run --release -j 12`` then took 567 s (exit
0). Times are the elapsed times in the flow's logs, and for the later steps
the times of their output files:

========================================  ==========
Step                                      Time
========================================  ==========
Synthesis                                 1 min 33 s
Floorplan, macros, taps, power grid       2 min 23 s
Placement, scan, repair, legalization     11 min 29 s
Clock tree and its repair                 2 min 55 s
Global route                              4 min 10 s
Detailed route                            11 min 43 s
ECO round, fill                           9 min 5 s
Final report, GDS                         4 min 8 s
To GDS                                    48 min
Hand-off (``make handoff``)               13 min 27 s
Sign-off                                  9 min 23 s
Own checks (``make checks``)              11 min 6 s
``make signoff`` in all                   81 min 53 s
``signoff run --release``                 9 min 27 s
========================================  ==========

The ECO round found setup +12.2 ps and hold +3.8 ps on the routed wires,
changed 88 cells, routed 2,209 nets again, and left setup +12.1 ps and hold
+5.1 ps.

Sign-off
--------

The sign-off of ``make signoff`` ended::

  PASS  rebuilt      14 of 14 items passed, 0 s
  PASS  slack        42 of 42 items passed, 88 s
  PASS  clocks       16 of 16 items passed, 164 s
  PASS  power        4 of 4 items passed, 245 s
  PASS  ir           2 of 2 items passed, 372 s
  PASS  routing      6 of 6 items passed, 428 s
  PASS  mutants      2 of 2 items passed, 530 s
  PASS  drc          3 of 3 items passed, 562 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS tamworth_rms: 30 passed; not applicable: frozen, antenna, levels, faults

and ``signoff run signoff/tamworth_rms.toml --release`` on the same build::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      14 of 14 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS tamworth_rms: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff/pending`` lists nothing. The sign-off's notes are those of release
1.0: the SRAM paths are estimates on the typical-only view, ``drc`` ran on
126 of the die's 630 windows and leaves 62,186 markers of 20 rules that stock
blocks break too unjudged, ``lvs`` traces metal to the cells' pins without a
device deck, and ``equiv`` and ``rtl`` compare with scan off.

Timing, with extracted wires, 5% OCV and the specification's uncertainty:

=======  ===============  ===============  ===============  ===============
Corner   func setup (ps)  func hold (ps)   shift setup      shift hold
=======  ===============  ===============  ===============  ===============
SS       +10.5            +28.6            +187.6           +28.6
TT       +130.6           +16.1            +427.3           +16.1
FF       +193.0           +5.1             +544.1           +5.1
=======  ===============  ===============  ===============  ===============

Worst paths:

====================  ======  =====================================================================
Check                 Slack   Path
====================  ======  =====================================================================
func setup, SS        +10.5   ``halo_e_in_valid`` to ``u_halo.east_pin_valid$_SDFF_PP0_/D``, through
                              two ``HB4xp67`` hold cells (105.0 and 109.5 ps at SS)
func hold, SS         +28.6   ``g_hyp[4].u_recon_newest.g_slot[2].operand[12]$_DFF_P_/QN`` to
                              ``g_hyp[4].u_recon_newest.g_slot[0].operand[13]$_DFF_P_/SI`` (a scan link)
func hold, FF         +5.1    ``u_select.value_delay[287]$_DFF_P_/QN`` to
                              ``u_select.value_delay[337]$_DFF_P_/D``
output setup, SS      +152.2  ``u_select.bayer_valid$_SDFF_PP0_/QN`` to ``bayer_valid``
output hold, FF       +5.3    ``u_halo.halo_w_out_pixel[9]$_SDFF_PP0_/QN`` to ``halo_w_out_pixel[9]``
shift setup, SS       +187.6  ``rst_n`` to ``g_hyp[4].u_homog.similar[0]$_SDFF_PP0_/D``
====================  ======  =====================================================================

Own checks
----------

``make checks`` ran the eleven own checks on the build and its hand-off
folder, and ended ``checks: 11 passed, 0 failed``:

===================  ====================================================
Check                What it judged in this run
===================  ====================================================
``reset_xcheck``     no unknown output bit after reset, over idle and a frame
``scan_shift``       16 of 16 chains shift two patterns
``vt_mix``           SLVT 0.76% of cells, at most 25%
``pin_match``        25 of 25 abutment pairs on the database
``pin_match_views``  116 of 116 ports alike in the abstract, the six models
                     and the netlist
``outline``          die 345.6 x 172.8 um, 53.02% starting utilization
``halo_budget``      halo outputs at most 159.0 ps, inputs at most 339.5 ps
``abutted_timing``   three instances: setup +450.8 ps, hold +38.7 ps across
                     the seams
``clock_tree``       insertion at most 321.6 ps, skew at most 65.2 ps
``idle_power``       7.8% of busy power (1.396 of 17.902 mW)
``views_timing``     late arcs within 1.6 ps, early within 0.1 ps
===================  ====================================================

Against release 1.0
-------------------

======================================  ==================  ==================
Figure                                  Release 1.0         Release 1.1
======================================  ==================  ==================
Standard-cell leakage, SS, 100 C        0.997 mW            0.153 mW (-84.7%)
Standard-cell busy power, TT            23.055 mW           17.902 mW (-22.4%)
(``tests/idle_power.tcl``)
Standard cells over the workload, TT    17.146 mW           13.201 mW (-23.0%)
(sign-off)
Power over the workload with the SRAMs  35.87 mW            31.92 mW
Idle power                              9.0%                7.8%
Hold buffers                            1,866               383
Standard-cell area                      5,800.7 um2         5,612.6 um2
Cells, routed, with the SRAMs           39,086              37,154
Vt mix (RVT / LVT / SLVT)               0 / 93.4 / 6.6%     98.5 / 0.74 / 0.76%
Setup, func, SS                         +144.2 ps           +10.5 ps
Setup, func, FF                         +241.3 ps           +193.0 ps
Hold, func, SS                          +19.9 ps            +28.6 ps
Hold, func, FF                          +4.0 ps             +5.1 ps
Insertion to the flops, SS / TT / FF    313.1 / 244.1 /     321.6 / 243.8 /
                                        207.5 ps            201.6 ps
Skew with the SRAM pins, SS / TT / FF   59.8 / 55.2 /       65.2 / 53.1 /
                                        53.3 ps             46.3 ps
Clock slew, TT                          43.8 ps             57.8 ps
Port skew                               29.5 ps             16.4 ps
IR drop, VDD / VSS                      0.42 / 0.39%        0.42 / 0.39%
Detailed route                          20 min              11 min 43 s
ECO round                               21 min, every net   9 min 5 s, 2,209 of
                                        routed again        the nets routed again
Die, pins                               345.6 x 172.8 um,   the same
                                        116 pins
======================================  ==================  ==================

Each target of the recovery (README) is met: leakage at SS at least 40%
lower, busy power at least 10% lower, at most 933 hold buffers, at most
5,800.7 um2 of standard cells, and every limit at ``SIGNOFF PASS`` with the
outline, the pins and the views' ports unchanged (116 pins, the same
rectangles and layers in the abstract).

Not checked or weak
-------------------

- The margins are thin: setup +10.5 ps at SS on the halo inputs, hold +5.1 ps
  at FF, and a clock slew of 57.8 ps at TT against 60.
- The SRAM figures rest on the typical-only view. ``flow/sram_slow_study.tcl``
  gives at least 155.7 ps on the SRAM paths with the SRAMs slowed by 1.4 at
  SS.
- What the sign-off does not judge is unchanged from release 1.0 and listed in
  the integration notes (DRC on 126 of 630 windows, LVS without a device
  deck, no antenna rules, equivalence with scan off).
