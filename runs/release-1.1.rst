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

The flow repeats exactly at 12 threads. The databases of every stage from the
floorplan on, the final DEF and the final netlist are byte for byte those of
the recovery flow's closing run (commit 146208d), whose figures are recorded
in ``runs/signoff.csv`` and whose hand-off gave the committed views. Commit
cda844a differs from 146208d only in documents, the views, the record and the
pending list.

Flow
----

STAGE_TABLE

Sign-off
--------

SIGNOFF_BLOCK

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

OWN_CHECKS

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
Detailed route                          20 min              ROUTE_TIME
ECO round                               21 min, every net   ECO_TIME
                                        routed again        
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
