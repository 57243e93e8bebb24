Clock trunk coupling
====================

The pixel clock reaches 6,675 flop and SRAM clock pins at 1 GHz. In release
1.1 the tree builder gives its trunk no wider spacing rule (``-apply_ndr none``
in ``CTS_ARGS``, finding P4 of :doc:`power_recovery`), so the trunk is routed
at the kit's minimum spacing beside signal wires. The sign-off times the
extracted wires with every coupling capacitance grounded once, which holds
only while the neighbor is quiet. A neighbor that switches the other way
during the clock edge acts like twice the coupling, and one that switches the
same way acts like none. Nothing in the sign-off measures that, and hold at FF
keeps only +5.1 ps in release 1.1. Release 1.2 puts a double spacing rule back
on the trunk. This study bounds the effect on a routed final database.

Running the study
-----------------

You run it with ``make clock-coupling`` (``flow/clock_coupling.mk``).
``COUPLING_ODB`` names the database, by default ``6_final.odb`` of the build,
and ``COUPLING_DIR`` the folder, by default ``clock_coupling`` in the build
folder. The script ``flow/clock_coupling.tcl`` runs each step in an openroad
session of its own:

1. OpenRCX extracts the routed wires with the kit's rules and a coupling
   threshold of 0, so that every coupling capacitor is kept. The kit has one
   rule set with one process model, so the same file stands for the maximum
   RC at SS and the minimum RC at FF, as in the sign-off.
2. A session at SS with ``constraints/func.sdc`` lists the timer's clock
   network. A clock net that drives a flop or SRAM clock pin is a leaf, and
   every clock net above the leaves, the nets into the clock gates included,
   is trunk.
3. The script writes five copies of the extracted file. Each copy scales the
   coupling capacitors that stand in the listed nets' own sections, with the
   net's total to match. The copy fails on any line that it cannot parse, on a
   file that ends inside a net, and on a clock net that the file lacks.
4. Each copy is timed at SS and at FF, one corner and one copy a session, with
   the kit's Liberty of that corner, ``constraints/func.sdc`` and propagated
   clocks. A session fails when a net with loads has no parasitics. SS gives
   the worst setup slack and the pixel clock's late arrivals, FF the worst
   hold slack and its early arrivals.
5. The script compares each copy with the extracted one, prints a table and
   ``FIGURE`` lines, and fails when a corner, a report or a figure is missing,
   or when a clock pin of the extracted case is not timed in a copy.

=================  ===================  ======
Copy               Nets scaled          Factor
=================  ===================  ======
``extracted``      every clock net      1
``clock_double``   every clock net      2
``clock_zero``     every clock net      0
``trunk_double``   trunk nets           2
``trunk_zero``     trunk nets           0
=================  ===================  ======

Latency and skew here are the timer's arrivals with the constraints' 5%
derates, over every flop and SRAM clock pin of ``clk``. They are not the
underated figures of ``tests/clock_tree.tcl`` and are not held to the
specification's insertion delay and skew. The ring clock's nets are scaled
with the rest, and only the pixel clock's pins are reported. The whole study
takes about 8 minutes at 4 threads.

Release 1.1
-----------

The run used the final database of release 1.1, rebuilt from commit 28c29e1
in a build folder of its own:

.. code-block:: text

   make -f Makefile -f flow/clock_coupling.mk clock-coupling \
     COUPLING_ODB=<release 1.1>/flow/results/6_final.odb COUPLING_DIR=build/clock_coupling_base11
   [INFO RCX-0045] Extract 39393 nets, 382579 rsegs, 382579 caps, 670354 ccs
   clock_coupling: extracted, 320 all nets, 62025 coupling capacitors of 754.5 fF times 1.0, 1184.1 fF to ground
   clock_coupling: trunk_double, 83 trunk nets, 12124 coupling capacitors of 262.3 fF times 2.0, 279.6 fF to ground
   clock_coupling: every corner, variant and figure present, table in .../clock_coupling_base11/clock_coupling.txt

The clock network holds 320 nets. Coupling is nearly half of the trunk's
wire capacitance:

===============  =====  =============  ==============  ==============
Nets             Count  Coupling (fF)  To ground (fF)  Coupling share
===============  =====  =============  ==============  ==============
Every clock net  320    754.5          1,184.1         39%
Trunk            83     262.3          279.6           48%
===============  =====  =============  ==============  ==============

Of the trunk nets, 74 are on ``clk`` and 9 on ``ring_clk``. Of the 237 leaf
nets, 234 are on ``clk``. The capacitances are the wires' own, without pins.

Setup at SS (late arrivals, ps):

================  ======  ======  ===========  =====  ======  ======  ==============
Copy              Slack   Change  Latency min  Mean   Max     Skew    Largest change
================  ======  ======  ===========  =====  ======  ======  ==============
``extracted``     +11.6           270.1        314.5  337.9   67.8
``clock_double``  +14.1   +2.5    303.5        349.3  380.9   77.5    +48.1
``clock_zero``    +8.7    -2.9    233.4        276.7  294.8   61.5    -51.8
``trunk_double``  +15.4   +3.8    303.5        347.2  377.4   74.0    +48.0
``trunk_zero``    +6.9    -4.6    233.4        278.8  296.1   62.7    -51.7
================  ======  ======  ===========  =====  ======  ======  ==============

Hold at FF (early arrivals, ps):

================  ======  ======  ===========  =====  ======  ======  ==============
Copy              Slack   Change  Latency min  Mean   Max     Skew    Largest change
================  ======  ======  ===========  =====  ======  ======  ==============
``extracted``     +5.0            143.5        166.0  183.1   39.6
``clock_double``  -0.4    -5.4    160.7        184.2  207.5   46.8    +28.4
``clock_zero``    -0.6    -5.7    124.5        146.7  159.1   34.6    -30.3
``trunk_double``  -1.0    -6.1    160.7        183.3  205.8   45.1    +28.4
``trunk_zero``    -1.5    -6.6    124.5        147.6  159.7   35.2    -30.3
================  ======  ======  ===========  =====  ======  ======  ==============

The largest change of a clock pin's arrival is at
``g_hyp[1].u_homog.u_sram.u_macro/clk`` in every copy, an SRAM at the end of
the hand-built SRAM branch. Among the flops it is +44.8 and -47.6 ps at SS
with every clock net scaled. The trunk alone moves the mean arrival by 94% to
95% as much as the whole network does (+32.7 against +34.8 ps at SS, +17.3
against +18.2 ps at FF).

Every bounding copy takes hold at FF below zero, by 0.4 to 1.5 ps, which is
a loss of 5.4 to 6.6 ps from the extracted +5.0 ps. The trunk alone moves hold
further than the whole network does. The worst hold endpoint moves with the
copy:

================  ======  ==========================================================
Copy              Slack   Worst hold endpoint at FF
================  ======  ==========================================================
``extracted``     +5.0    ``u_select.value_delay[337]$_DFF_P_/D``
``clock_double``  -0.4    ``u_window.column_register[68]$_DFF_P_/D``
``clock_zero``    -0.6    ``u_line_store.arrival[13]$_DFF_P_/SI``
``trunk_double``  -1.0    ``g_hyp[1].u_homog.u_sram.u_macro/wd_in[111]``
``trunk_zero``    -1.5    ``u_line_store.arrival[13]$_DFF_P_/SI``
================  ======  ==========================================================

Setup at SS stays positive in every copy, at +6.9 ps at worst, on the halo
input ``u_halo.east_pin_valid$_SDFF_PP0_/D``, whose input delay counts from the
reference register's arrival on the same tree. The pixel clock's derated
skew grows by up to 9.6 ps at SS and 7.2 ps at FF.

Extraction against the sign-off
-------------------------------

``signoff run signoff/tamworth_rms.toml --only timing -D flow=<release 1.1>/flow``
on the same database read setup +10.493 ps and hold +5.143 ps, the figures of
release 1.1's own record. The study's timing session, given the sign-off's
own extraction in place of its copies, read exactly these figures. The study's
extracted copy reads +11.6 ps and +5.0 ps because it keeps every coupling
capacitor. The sign-off extracts at the tool's default coupling threshold
(an extraction with ``-coupling_threshold 0.1`` gave its file byte for byte,
apart from the date), and there the same clock nets carry 693.4 fF of coupling and
1,203.5 fF to ground, 41.8 fF (2.2%) less than with the threshold at 0. Over
the whole block that file holds 69.18 pF against 70.50 pF.

Bad input
---------

The script was seen to fail on a cut extraction.
``tests/cases/coupling_cut_spef.tcl`` cuts the file after the first capacitor
line of a net halfway through, so every line that is left still parses:

.. code-block:: text

   make -f Makefile -f flow/clock_coupling.mk clock-coupling \
     COUPLING_ODB=<release 1.1>/flow/results/6_final.odb COUPLING_DIR=build/clock_coupling_cut \
     COUPLING_CASE=tests/cases/coupling_cut_spef.tcl
   clock_coupling: cut .../clock_coupling_cut/routed.spef to 37509845 bytes, after the line "1 *52058:B 0"
   clock_coupling: study: extracted: routed.spef ends inside the net _19752_ after 1363062 lines, so it is cut short
   clock_coupling: FAIL
   make: *** [flow/clock_coupling.mk:9: clock-coupling] Error 1

An earlier form of the case cut the same line two characters short, and the
script stopped on ``cannot parse "1 *52058:B"``. With a figure line or an
arrival file taken out of a finished run's folder, the comparison stopped
with ``FF trunk_zero has no figure skew_ps`` and ``SS clock_zero wrote no
figures``.

Release 1.2
-----------

The run used the base database of release 1.2's closing build, synthesized,
placed and clocked at commit 1b93f7e and routed at commit 17e31b8, whose trunk
carries the rule ``clock_trunk``:

.. code-block:: text

   make clock-coupling COUPLING_ODB=build/flow/results/6_final.odb COUPLING_DIR=build/studies/clock_coupling_base12
   clock_coupling: extracted, 467 all nets, 69853 coupling capacitors of 728.5 fF times 1.0, 1357.0 fF to ground
   clock_coupling: trunk_double, 117 trunk nets, 18618 coupling capacitors of 218.9 fF times 2.0, 403.9 fF to ground
   clock_coupling: every corner, variant and figure present, table in .../clock_coupling_base12/clock_coupling.txt

The trunk now holds 117 nets, since leaves of at most 20 sinks and the
repeaters of far leaves add nets above the leaves. Its coupling fell from
48% to 35% of its wire capacitance, and from 262.3 to 218.9 fF although it
has 41% more nets.

================  =======================  =======================
Copy              Setup at SS (ps)         Hold at FF (ps)
                  1.1       1.2            1.1       1.2
================  =======================  =======================
``extracted``     +11.6     +49.2          +5.0      +6.1
``clock_double``  +14.1     +49.5          -0.4      +5.8
``clock_zero``    +8.7      +49.0          -0.6      +1.8
``trunk_double``  +15.4     +49.2          -1.0      +6.4
``trunk_zero``    +6.9      +49.1          -1.5      +2.6
================  =======================  =======================

Every bounding copy now keeps hold at FF positive. The worst, +1.8 ps, comes
with every clock net's coupling at zero, at
``u_line_store.column_pixels[61]$_DFFE_PP_/SI``, a scan link. The largest
change of a clock pin's arrival fell from +48.1 and -51.8 ps to +27.6 and
-29.5 ps at SS, and from +28.4 and -30.3 ps to +15.5 and -16.5 ps at FF. The
derated skew grows by at most 6.4 ps at SS and 2.5 ps at FF.

What was not run or not judged
------------------------------

- The kit gives no separate maximum and minimum RC, so both corners read one
  extraction.
- Factors of 2 and 0 bound a neighbor that switches at the same time and rate
  as the clock. A neighbor with a faster edge can couple more, and no timing
  windows were used to rule neighbors out. OpenSTA, the sign-off's timer, has
  no crosstalk analysis.
- Only the clock nets' own coupling was scaled. Signal nets keep theirs,
  including their coupling to the clock.
- Setup at FF, hold at SS, TT and the shift mode were not timed.
- Paths through the SRAMs rest on the typical-only SRAM view and are
  estimates, as in the sign-off.
