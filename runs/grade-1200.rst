1.2 GHz grade: closing build
============================

The closing build of the 1.2 GHz grade, ``tamworth_rms_1200``: ECO 1's
patched RTL at a pixel clock of 0.833 ns, built from synthesis to GDS by the
same flow as the 1.0 GHz base, with the grade's settings (``GRADE=1200``).
No RTL patch of the grade's own was needed: ``grade/`` holds no ``*.patch``.

.. image:: release-1.3-1200.png
   :width: 100%

The picture shows the routed grade colored by unit (``make picture GRADE=1200
PICTURE_STAGE=6_final``). The floorplan, SRAM row, pins and spare grid are the
base's.

How it was run
--------------

``make finish GRADE=1200 NUM_CORES=5`` into an empty build folder, at commit
45f7a17 from synthesis to the route stage. Its fill stage, which holds the
ECO round and the corner repair, stopped with an error after three rounds of
the corner repair (below), and ``flow/corner_repair.tcl`` was changed at
92c28d8; the same command then ran the fill stage and the final report again
from the routed database. Every other flow input is the same in both commits.
``make handoff GRADE=1200 NUM_CORES=5``, ``make checks GRADE=1200`` and
``signoff run signoff/tamworth_rms_1200.toml -j 5 --record`` ran on that
build; the views and the record were committed as 9669119.

=================================  ==========
Stage (5 threads)                  Time
=================================  ==========
Synthesis                          1 min 6 s
Floorplan, macros, taps, grid      1 min 53 s
Placement, scan, spares, repair    9 min 7 s
Clock tree and its repair          4 min 0 s
Global route and its repair        6 min 27 s
Detailed route                     28 min 23 s
ECO round, corner repair, fill     37 min 5 s
Final report, GDS                  4 min 5 s
Synthesis to GDS                   92 min 6 s
Hand-off                           15 min 16 s
=================================  ==========

The stage times are the flow logs' elapsed times
(``util/genElapsedTime.py``); the fill stage's time is its second run's.

Paths before and after each decisive step
-----------------------------------------

All slacks are setup at SS in ``func``. Placement and global route use the
flow's estimates; the routed row uses the sign-off's extraction.

==============================  ==============================  ==============================================
Step                            Before                          After
==============================  ==============================  ==============================================
Placement (``make timing``,     synthesis flavors, no repair    +9.4 ps,
ideal clocks)                                                   ``g_hyp[4].u_homog.center[10]`` to
                                                                ``difference[126]``; north input +11.0 ps
Clock tree: every gate to RVT,  -317.9 ps with all 5,657 gates  +29.3 ps: 3,045 flavor swaps (mostly to SLVT),
then setup repair               on RVT                          201 upsizes, 65 buffers, 25 pin swaps;
                                                                208 hold buffers
Global route repair             21 endpoints below 0 on the     +3.97 ps
                                routing estimate                (``g_hyp[2].u_recon_newest.g_slot[1].product_b[12]``):
                                                                6 flavor swaps, 1 buffer removed;
                                                                362 hold buffers
ECO round on the routed wires   +3.4 ps setup, +1.3 ps hold     +2.7 ps, +1.3 ps: 130 cells added, resized or
                                                                removed (4 hold buffers), 1,586 nets routed
                                                                again
Sign-off (extracted, built      n/a                             +4.3 ps, ``u_sequencer.fetch_word[8]`` to
tree)                                                           ``u_line_store.read_stage[149]``; hold at FF
                                                                +2.7 ps, ``halo_e_in_pixel[1]`` to
                                                                ``u_halo.east_pin_pixel[1]``
==============================  ==============================  ==============================================

Worst path of each class at SS on the routed block, from ``make timing
GRADE=1200`` with ``TIMING_ODB=6_final.odb`` and ``TIMING_SPEF`` set to the
sign-off's SS parasitics, beside the placement estimate of the same build:

==================================  ==============  ==============================================
Class                               Placement       Routed, extracted
==================================  ==============  ==============================================
SRAM read into ``read_stage``       +261.6 ps       +214.7 ps
SRAM inputs                         +193.5 ps       +138.8 ps
Window into the operand selects     +150.0 ps       +34.6 ps
Reconstruction adder trees          +61.3 ps        +18.8 ps
Reconstruction into homogeneity     +82.8 ps        +27.3 ps
Homogeneity difference              +9.4 ps         +28.1 ps
Homogeneity threshold compare       +20.8 ps        +30.0 ps
Into the select registers           +163.7 ps       +4.6 ps, from ``u_reset_sync_pixel.u_second``
==================================  ==============  ==============================================

The port paths are judged by the sign-off against the registers' mean clock
arrival. Its worst output setup at SS is +60.3 ps (``halo_e_out_pixel[1]``);
input paths are among its setup paths, so every one keeps at least the
+4.3 ps of the worst, but the sign-off lists only the worst path of each kind
and the north inputs' own routed slack was not read. ``tests/halo_budget.tcl`` gives the halo links inside the block:
outputs 189.7 ps and inputs 218.5 ps at most, against 250 ps.

The worst routed path is a control fan-out, not one of the arithmetic
classes that the plan named: the sequencer's ``fetch_word[8]`` drives 58 and
then 64 loads through two buffers into the select of the SRAM read data, and
its capture clock comes 29.8 ps before its launch clock. The reset
synchronizer's output into ``u_select.own_column`` is the second. Both are
RVT paths that setup repair left at a few ps, since it stops at zero slack.

Flavors, hold and area
----------------------

The Vt plan expected 5 to 10% SLVT and 20 to 35% LVT. The repair after the
tree chose SLVT for almost every swap, because its move list tries the
fastest flavor first, so the block ended with SLVT 8.13%, LVT 1.11% and RVT
90.76% (``tests/vt_mix.tcl``). Of the SLVT cells, 564 are registers (the
launching flops of the critical paths), 2,412 combinational gates and 112
clock buffers.

Hold repair put in 574 buffers (208 after the tree, 362 after global route, 4
in the ECO round), against 480 in release 1.2's base; 478 of them sit on the
worst paths of endpoints within 60 ps of hold at FF, most on scan links
(``flow/hold_classes.tcl`` with the sign-off's FF parasitics). The hold budget
of the faster launching flops is paid in these buffers.

The standard cells cover 5,685.8 um2, 5,629.3 um2 without the 544 spare cells
(56.5 um2), which is less than release 1.2's 5,653.9 um2: a flavor swap costs
no area, and fewer cells were upsized.

Corner repair
-------------

The route stage's detailed router left 16 corners of two nets 19.7 nm apart
on M2 and M3 (class B of :doc:`rule_check`), which a rule check over the die
finds and the router's own count does not. The grade's ECO round routes the
nets on both sides again. In the first run of the fill stage, round 1 routed
29 nets again and left 2; rounds 2 and 3 routed the same 4 nets again and
left the same 2 corners, and the stage stopped with an error. The router
builds the same wires for the same nets, so further rounds gain nothing: the
stage now routes once and lists what remains
(``reports/5_3_corner_remaining.rpt``). The whole-die rule check of the
routed grade is in :doc:`rule_check`.

What was not checked
--------------------

- Setup at SS keeps only +4.3 ps and hold at FF +2.7 ps, both on the sign-off's
  extraction; the sign-off does not analyze crosstalk.
- The SRAM paths rest on the macro's typical-only view and are estimates.
- Three grade instances were timed abutted (``tests/abutted_timing.tcl``), but
  not with the 1.0 GHz block beside a grade instance.
