Second rebuild from a clean checkout: signed off
================================================

A clean clone of commit 4019230 was built from synthesis to GDS with
``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record``, in an empty build
folder. The make ran every stage, the sign-off, the views and the own checks
without a stop or a hand-run step. Its flow differs from the first rebuild's
(:doc:`release`) in the ECO round, which now extracts the wires in a session
of its own (commit 6d16f20), and in three changes of commit cb2557d: the M8
to M9 vias that clash with a stack's V8 cut are removed from the grid, a
register far from its leaf clock buffer moves to the nearest leaf of its
tree, and the scan output buffers stand beside their pins.

.. image:: release2.png
   :width: 100%

Flow
----

================  ==========================================================
Stage             Result
================  ==========================================================
Synthesis         35,816 cells, 2 minutes
Power grid        ``pdn: removed 26 M8 to M9 vias that clash with a stack's
                  V8 cut``
Placement         setup WNS +153.4 ps (func, SS, placement estimates),
                  +258.3 ps (shift), 16 minutes in all
Clock tree        4 registers moved to a nearer leaf (the worst,
                  ``u_sequencer.sram_access[0]``, from 99.5 um to 27.2 um);
                  1,320 hold buffers at a 10 ps margin; 3 minutes
Global route      6,805 hold buffers at the 25 ps margin (7,251 endpoints
                  under it, the worst left at 10.3 ps by setup), no
                  overflow, 11.91% usage, 78 minutes, 70 of them in the
                  hold repair
Detailed route    12,363 violations after the first pass, 0 after the
                  fifth, 62 minutes at 14 threads
ECO round         ``eco: before the round, setup 22.9 ps, hold 2.9 ps``,
                  ``eco: nothing to fix``
Final report      8 minutes
================  ==========================================================

Sign-off
--------

``make signoff`` ran ``signoff run signoff/tamworth_rms.toml -j 14 --record``
on the block. Every design check passed. The verdict was ``SIGNOFF FAIL``,
on routing, DRC, LVS and clocks, only because the pending rows of the first
rebuild's misses still stood and nothing failed under them: each such row
read ``nothing fails under the pending row ...: remove the row``. The rows
were removed (commit 6a9eb78), and the same command, with
``--out build/signoff/pass``, was run again on the same block at 8 jobs:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 300 s
   PASS  clocks       16 of 16 items passed, 509 s
   PASS  ir           2 of 2 items passed, 1061 s
   PASS  routing      6 of 6 items passed, 1608 s
   PASS  drc          3 of 3 items passed, 2156 s
   PASS  lvs          7 of 7 items passed, 395 s
   SIGNOFF PASS tamworth_rms: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 36 minutes. Its N/A items: ``frozen`` (the configuration freezes
nothing), ``rebuilt`` (no rebuilt view is listed), ``antenna`` (the kit has no
antenna rules), ``levels`` (no hardened block inside), ``faults`` (none
listed) and ``record``. Its notes say what it did not judge: paths through
the SRAMs rest on their typical-only views, equivalence and the RTL
comparison hold ``scan_en`` and ``test_mode`` at 0, the DRC deck ran on 126 of
the die's 630 windows (``--seed`` draws others), LVS traced metal and vias to the
cells' pins without a device deck, and the SRAMs' power is what their model
states.

Timing, with extracted wires, 5% OCV and the specification's uncertainty:

=======  ===============  ===============  ===============  ===============
Corner   func setup (ps)  func hold (ps)   shift setup      shift hold
=======  ===============  ===============  ===============  ===============
SS       +17.9            +16.9            +245.8           +16.9
TT       +131.7           +14.3            +457.2           +14.3
FF       +190.4           +2.9             +571.2           +2.9
=======  ===============  ===============  ===============  ===============

The worst setup path at SS is a halo input, ``halo_w_in_pixel[6]`` to
``u_halo.west_pin_pixel[6]``, and the worst hold at FF a hypothesis SRAM's
write data, ``g_hyp[1].u_homog.neighbor[125]`` to
``g_hyp[1].u_homog.u_sram.u_macro/wd_in[173]``. The worst shift-mode setup is
the reset input's 1.0 ns maximum delay, ``rst_n`` to
``g_hyp[3].u_homog.similar[6]``.

============  ============================================================
Check         Figures
============  ============================================================
clocks        clock slew 42.3 ps at TT (limit 60, was 69.5); port skew
              24.9 ps at FF (limit 50); clock skew 44.2 ps
electrical    worst slew 284.8 ps (limit 320), worst load 12.41 fF (limit
              23.04)
ir            VDD 0.41%, VSS 0.39% (limit 2%)
power         36.0 mW over the workload at TT, 18.7 mW of it the SRAMs (an
              estimate that rests on their model), 5.9 mW the clock
routing       0 rule misses, 0 opens, 0 shorts in 47,321 signal nets
drc           0 markers in judged rules (258 rules run on 126 of 630
              windows); 63,586 markers in 19 rules that stock blocks break
              too, which the check does not judge; the GDS holds every
              wire, via and pin of the database
lvs           0 shorts, 0 of 47,323 nets open, 116 of 116 port labels
antenna       N/A: the kit has no antenna rules
============  ============================================================

The block holds 45,398 cells (6,268 um2 of standard cells and 25,137 um2 of
SRAMs, 54.9% of the core) and 444,716 um of wire. ``runs/signoff.csv`` holds
this run's figures.

The three misses of the first rebuild are gone. The routing and DRC misses
came from the ECO round's extraction, which had dropped the router's patches;
with the extraction in its own session the round kept them. The 70 V8
markers came from the grid's M8 to M9 vias; with the 26 vias that stood too
close to a stack's cut removed, the deck shows none. The clock slew miss came
from one register 90 um from its leaf buffer; the tree now moves such
registers to a nearer leaf. The 8 M2 wires that the first rebuild's GDS lost
were the ECO round's reordered wires; this GDS holds every wire.

Own checks
----------

``make signoff`` then wrote the views (``make views``) and ran the own checks
(``tests/own_checks.sh``) on this block:

=====================  ======  =================================================
Check                  Result  Figures
=====================  ======  =================================================
``reset_xcheck.sh``    pass    no control output unknown after reset (Icarus,
                               four-state)
``scan_shift.sh``      pass    16 of 16 chains (15 on ``clk`` of 444 or 445
                               flops, one on ``ring_clk`` of 62), 6,724 flops,
                               every flop compared every cycle
``vt_mix.tcl``         pass    SLVT 9.24%, LVT 21.15%, RVT 69.61%
``pin_match.tcl``      pass    25 of 25 pairs on the database; on the views,
                               25 of 25 pairs on the LEF and 116 of 116 ports
                               alike across the LEF, six Liberty models and
                               the netlist
``outline.tcl``        pass    die 345.6 x 172.8 um, 53.06% at the floorplan
``halo_budget.tcl``    fail    outputs 516.6 ps from the clock port
                               (``halo_e_out_pixel[3]``), all 22 over 350 ps;
                               inputs at most 291.0 ps. With the reading
                               mended (below): pass, outputs at most 240.6 ps,
                               inputs at most 310.9 ps
``abutted_timing.tcl`` pass    three instances flat, 50 ps neighbor skew both
                               ways: setup +398.9 ps at SS, hold +81.7 ps at FF
                               across the seams
``clock_tree.tcl``     pass    insertion at most 303.8 ps (SS), 238.1 (TT),
                               203.7 (FF); skew 55.8, 53.8 and 53.8 ps; SRAM
                               clock pins 15.0, 10.6 and 8.1 ps ahead of the
                               flops on average
``idle_power.tcl``     pass    2.087 mW idle against 23.326 mW busy, 8.9%
``views_timing.tcl``   pass    every arc within 3.4 ps at SS, 3.0 at TT and
                               2.9 at FF (late models); early models within
                               0.1 ps (was 13.1 ps on the scan outputs at 20 fF)
=====================  ======  =================================================

The scan output buffers now stand beside their pins, so the wire on a scan
output pin is at most 0.35 fF in the SS model (was 12.3 fF), and the models
hold within 10 ps at every load.

``make signoff`` ran the halo budget script as it then stood, which failed.
The worst output, read at SS with the extracted wires:

.. code-block:: text

   287.8  287.8   clock network delay (propagated)
    57.6  345.4 v u_halo.halo_e_out_pixel[3]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    32.4  377.8 v hold12080/Y (BUFx2_ASAP7_75t_R)
    34.2  412.0 v hold11614/Y (BUFx2_ASAP7_75t_R)
    31.8  443.7 v hold7621/Y (BUFx2_ASAP7_75t_R)
    28.2  471.9 v hold11615/Y (BUFx2_ASAP7_75t_R)
    11.3  483.2 ^ _32709_/Y (INVx1_ASAP7_75t_R)
    32.7  515.9 ^ output308/Y (BUFx2_ASAP7_75t_L)
     0.7  516.6 ^ halo_e_out_pixel[3] (out)

The register stands at the pin, and its output leaves 345.4 ps after the
clock port, since the tree's insertion counts in full. No tree within the
insertion and port-skew limits reaches 350 ps on that reading. The script's
two sides also counted from different references: each output from the
clock port, with the tree, and each input from its pin to the register with
no clock at all. Summed across an abutment, that counts one tree's insertion
where the two trees cancel.

The sign-off counts port budgets from the mean clock arrival at the
registers (``signoff help timing``), and the constraints place the halo
delays there (``at_mean_arrival clk``). The script now counts both sides from
that arrival: an output from it to the pin, and an input from its pin to the
register with setup, less the capturing register's clock arrival beyond the
mean. It prints the output's time from the clock port beside it. Run by hand
on the same block (``HALO_ODB`` naming its ``6_final.odb``), it passed:

.. code-block:: text

   halo_budget: mean clock arrival at the registers 276.0 ps
     halo_e_out_pixel[3]      240.6 ps  ok   (516.6 ps) register output at 345.4 ps (u_halo.halo_e_out_pixel[3]$_SDFF_PP0_/QN)
     halo_w_in_pixel[6]       310.9 ps  ok   setup 17.8 ps, clock -19.9 ps from the mean, at u_halo.west_pin_pixel[6]$_SDFF_PP0_/D, 1 registers
   halo_budget: worst output 240.6 ps at halo_e_out_pixel[3], worst input 310.9 ps at halo_w_in_pixel[6], limit 350 ps at SS
   halo_budget: PASS

With ``HALO_CASE=tests/cases/halo_slow_pins.tcl``, which adds 300 ps to the
wire of one output and one input pin, it failed on both (544.2 and 623.5 ps).
The figures are about 21 ps from what the sign-off's halo slacks imply (350
ps less the slack: 219.5 ps for that output, 332.1 ps for that input). The
difference was traced later (:doc:`halo_budget`): the script counted from the
midpoint of the reference register's early and late clock arrivals, and the
timer counts from its late arrival. Both readings are within 350 ps on each
side.

``tests/own_checks.sh`` (``make checks``) was then run again on the same
block from a clone at commit aaf71ce, with the mended script, and printed
``checks: 11 passed, 0 failed``, with the same figures as above.

Four hold buffers stand between the register and the pin on this path,
126.6 ps of it at SS. The output's hold check counts the -50 ps minimum delay
from the mean clock arrival too, and the sign-off's worst halo output hold is
+21.2 ps at FF (``halo_w_out_pixel[0]``), so little of that delay could go
without a hold miss at the fast corner. Taking buffers out was not tried.
