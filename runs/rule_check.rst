Router rule check of the whole block
====================================

ECO 1's stage runs the router's rule check (``drt::check_drc``) in a box
around the changed nets. In the release 1.2 run it listed 57 misses between
held nets that it did not change, while the sign-off's ``routing`` check and a
fresh router session read 0 and the sign-off's deck passed. This run puts the
same check over the whole die of release 1.2's base and of its ECO 1 block,
sorts every marker by the nets on its two sides, and runs the kit's KLayout
deck at each marker.

Running the check
-----------------

You run it with ``make rule-check RULE_ODB=<routed 6_final.odb>
RULE_OUT=<folder>`` (``flow/rule_check.tcl`` and ``flow/rule_check_deck.py``).
The Tcl script runs ``drt::check_drc`` over the die in one call (about 105 s
at 4 threads here), parses every entry of its report and fails when a line
does not parse or when the entry count differs from the markers that the
checker left in the database. The checker lists the owners of a marker as a
set, so a marker with one source has either the same net on both sides or an
owner that it does not print. For those the script looks up every wire, via,
special wire, cell pin and obstruction that touches the marker's box. The
kinds of side are:

==============  ===========================================================
Kind            Meaning
==============  ===========================================================
trunk           a clock net with a non-default rule (``clock_trunk``)
clock           any other clock net
supply          a special or power net
spare tie       a net driven by a spare cluster's tie cell
tie             a net driven by another tie cell
signal          any other net
macro, cell     an obstruction or an unconnected pin of a block or a cell
same net        only the listed net's own shapes touch the box
none            a one-sided rule (minimum width)
==============  ===========================================================

The script then measures, for every wire and via landing of a net with a
non-default rule, the distance to the nearest shape of any other owner on the
layers where the rule asks more than the kit. Last, the Python script clips
the GDS beside the database to a 2 um window around each marker, runs the
platform's deck (``platforms/asap7/drc/asap7.lydrc``, the deck whose text the
sign-off's ``drc`` check runs) on the windows at 4 threads, and lists the deck
rules whose markers lie within 50 nm of each router marker. Rules of the
marker's own layer are kept apart, because the M8 power straps cut by every
window leave ``M8.S.8`` markers over the whole window.

The commands were, at 4 threads:

.. code-block:: text

   make rule-check RULE_ODB=/var/cache/tamworth/release12_build/flow/results/6_final.odb RULE_OUT=build/rule_check/base
   make rule-check RULE_ODB=/var/cache/tamworth/release12_build/eco1/flow/results/6_final.odb RULE_OUT=build/rule_check/eco1
   make rule-check RULE_ODB=/var/cache/tamworth/release12_build/flow/results/5_2_route.odb RULE_OUT=build/rule_check/route

The check ran fresh on both databases. The sorting and the deck were then run
again on the same reports (``RULE_REPORT``, ``RULE_MARKERS=189``) after the
script's output columns changed.

Results
-------

.. code-block:: text

   rule_check: 189 markers in 101 s
   rule_check: parsed 189 entries
   rule_check: 145 entries list one source, looking up the shapes at their boxes
   rule_check: 2293 shapes of nets with a wider spacing rule, measuring their neighbors
   FIGURE rule_check_ruled_shapes_short 0
   rule_check_deck: 4 of 189 router markers have a deck marker of their own layer

The ECO 1 block gave 189 markers in 110 s, the same 189 entries line for
line as the base, so ECO 1 added none and removed none. The table holds for
both databases. Deck is the number of markers with a deck marker of the same
layer within 50 nm.

======================  =====  ====================  =====  ====  ==============
Type                    Layer  Sides                 Count  Deck  Class
======================  =====  ====================  =====  ====  ==============
Metal Spacing           M1     same net / signal     7      0     A
Metal Spacing           M2     same net / signal     5      0     A
Metal Spacing           M3     same net / signal     20     0     A
Metal Spacing           M3     same net / clock      1      0     A
Metal Spacing           M3     same net / spare tie  1      0     A
Lef58EolKeepOut         M2     same net / signal     15     0     A
Lef58EolKeepOut         M3     same net / signal     68     0     A
Lef58EolKeepOut         M3     same net / clock      3      0     A
Lef58EolKeepOut         M3     same net / spare tie  3      0     A
Lef58EolKeepOut         M4     same net / signal     3      0     A
Lef58SpacingEndOfLine   M2     same net / signal     3      0     A
Lef58SpacingEndOfLine   M3     same net / signal     10     0     A
Lef58SpacingEndOfLine   M3     same net / spare tie  1      0     A
Lef58SpacingEndOfLine   M4     same net / signal     1      0     A
Corner Spacing          M3     same net / signal     1      0     A
Corner Spacing          M4     same net / signal     1      1     C
Corner Spacing          M2     signal / signal       11     0     B
Corner Spacing          M3     signal / signal       17     0     B
Corner Spacing          M3     signal / tie          1      0     B
Corner Spacing          M4     signal / signal       1      0     C
Corner Spacing          M4     clock / signal        2      2     C
Lef58EolKeepOut         M2     signal / signal       2      0     D
Lef58EolKeepOut         M3     signal / signal       2      0     D
Min Width               M3     none / signal         2      0     D
Short                   M4     macro / signal        2      0     E
Metal Spacing           M4     macro / signal        4      1     E
Lef58SpacingEndOfLine   M4     macro / signal        1      0     E
Metal Spacing           M4     signal / supply       1      0     E
======================  =====  ====================  =====  ====  ==============

No marker has a trunk net on either side. The room measured around the trunk:

=====  ======================  ==============  ===============
Layer  Trunk shapes (wire,     Shapes closer   Nearest other
       via landing)            than the rule   shape
=====  ======================  ==============  ===============
M4     499, 987                0               48 nm (rule 48)
M5     265, 519                0               50 nm (rule 48)
M6     6, 12                   0               96 nm (rule 64)
M7     2, 3                    0               184 nm (rule 64)
=====  ======================  ==============  ===============

The nearest distances come from the same measurement with a window three
times the rule wide, run once by hand to show that the measurement finds
neighbors at all. Every trunk shape keeps its double spacing, at its vias and
along its runs, and on M1 to M3 the rule asks for the kit's own spacing.

Causes and verdicts
-------------------

A, 143 markers, one net on both sides
   Every shape that touches the marker's box belongs to the listed net. Most
   lie between two via landings of one net on M3 a few nanometres apart,
   joined by that net's wire (``net6288`` at (41.868, 50.237): the landings
   end at 50.237 and start at 50.251, and its M3 wire runs from 50.211 to
   50.274), and the M1 ones between a cell's pin rectangles and a V1 landing
   inside the same pin. The router's check judges the rectangles of one net
   one by one, while the deck merges each layer's metal and finds no rule of
   that layer at any of them. They are not breaks of the kit's rules.
B, 29 markers, corners of two nets on M2 and M3
   Two line ends on adjacent tracks, staggered by 8 nm, have their corners
   19.7 nm apart (the box is 8 by 18 nm), against the LEF's 20 nm corner
   spacing and the 20 nm of the design rule manual's M2.S.6 and M3.S.6. The
   deck codes M2.S.6 and M3.S.6 only for shapes that do not face a long edge
   within 20 nm, so it does not judge these corners, and it found nothing
   there. They lie on a few lines, the M2 track at y = 53.856 um (11 markers)
   and the M3 tracks at x = 161.586, 185.526 and 209.466 um, 42 routing cells
   apart. That pattern suggests the seams between the detailed router's work
   regions, which was not confirmed. They are breaks of the written rule by
   0.3 nm that neither the deck nor the sign-off judges.
C, 4 markers on M4
   The deck finds ``M4.S.5`` (parallel run of less than 44 nm on adjacent
   tracks) at three of them, one of the rules that the sign-off counts as
   broken by stock blocks too and does not judge (596 ``M4.S.5`` markers in
   its windows of the base). They are of the same kind as the block's other
   ``M4.S.5`` markers.
D, 6 markers, end-of-line keep-out and minimum width
   The end-of-line keep-out is a LEF rule of the router
   (``LEF58_EOLKEEPOUT``) that the deck does not code, and the two minimum
   width markers sit on jogs of 18 by 9 nm where the deck's ``M3.W.1`` finds
   nothing. They are not judged by the deck.
E, 8 markers at the SRAMs' edges
   The fakeram abstract covers M1 to M4 of the whole macro with an
   obstruction, pins included, and the M4 wires that land on its pins at the
   edge touch or come within the wide-metal spacing of it. The SRAM is a black
   box in the GDS, so the deck cannot judge these. They rest on the abstract,
   not on a known layout.

So the count of ECO 1's stage means "markers of the router's own reading of
the LEF", and most of it is class A, which the deck does not see as a fault.
Each of the 57 entries of the release run's second round stands line for
line among the 189 of the ECO 1 block. A later ECO
around the same places will meet them again as held misses, and its rule check
only keeps its own nets off them, which is what it needs.

Fix of class B
--------------

Class B is the only class that breaks a written rule of the kit. The same
check on the route stage's own database (``5_2_route.odb`` of the release
build, before the ECO round) gave 188 markers in the same classes, with the
same 11 corners on M2 and 19 on M3 (18 on the final databases), although the router ended that stage
with ``Number of violations = 0`` after its 64 iterations. So the corners
are made in the detailed route and not by the ECO round or by ECO 1, and the
router's count at the end of its run does not match a fresh reading of the
database that it wrote. The deck step of that run failed, as it should,
because the route stage writes no GDS.

A fix at the cause would run ``drt::check_drc`` over the die at the end of
the route stage, fail the stage on a marker of class B, and route the listed
nets again in an incremental ``detailed_route``. That changes the flow that
builds release 1.2, so it was not made or tested here. The 1.2 GHz grade,
which is built anew, carries such a repair in its ECO round; release 1.2's
base keeps its 29 corners (see the grade's section below).

Bad input
---------

The script was seen to fail on a report cut inside an entry
(``tests/cases/rule_check_truncated.rpt``) and on a missing report:

.. code-block:: text

   make rule-check RULE_ODB=<release 1.2 base> RULE_OUT=build/rule_check/case \
     RULE_REPORT=tests/cases/rule_check_truncated.rpt RULE_MARKERS=3
   rule_check: reading .../tests/cases/rule_check_truncated.rpt, 3 markers expected
   Error: rule_check.tcl, 51 rule_check: unparsed entry ending at line 9 of .../tests/cases/rule_check_truncated.rpt
   make: *** [Makefile:211: rule-check] Error 1

With ``RULE_REPORT`` naming a file that does not exist it stopped with
``rule_check: no report ...``.

Not checked
-----------

- The deck ran on 2 um windows around the markers only. A window's edge cuts
  wires, so markers farther than 50 nm from a router marker were not read.
- Why the router's final count and a fresh check of its database differ was
  not found.

The 1.2 GHz grade
-----------------

The grade's ECO round ends with a corner repair (``flow/corner_repair.tcl``,
``ROUTE_CORNER_REPAIR = 1`` for ``GRADE=1200``): it runs the same
``drt::check_drc`` over the die, takes the corner-spacing markers between two
signal nets, and routes those nets again once. The whole-block check then ran
on the grade's closing build (:doc:`grade-1200`), at 4 threads:

.. code-block:: text

   make rule-check GRADE=1200 NUM_CORES=4 RULE_OUT=build/1200/rule_check
   rule_check: 140 markers in 109 s
   rule_check: parsed 140 entries
   rule_check: 127 entries list one source, looking up the shapes at their boxes
   rule_check: 2013 shapes of nets with a wider spacing rule, measuring their neighbors
   FIGURE rule_check_ruled_shapes_short 0
   rule_check_deck: 3 of 140 router markers have a deck marker of their own layer

======  ====================================================  ==============  =====
Class   Markers                                               Release 1.2     Grade
                                                              base
======  ====================================================  ==============  =====
A       one net on both sides                                 143             122
B       corners of two nets on M2 and M3                      29              5
C       on M4, with ``M4.S.5`` of the deck beside them        4               2
D       end-of-line keep-out and minimum width                6               7
E       at the SRAMs' edges                                   8               4
Total                                                         189             140
======  ====================================================  ==============  =====

Class D of the grade holds two end-of-line keep-outs between two signal nets
on M3 and four minimum-width markers on M3 and M4; one of the latter has an
``M4.S.5`` marker of the deck beside it. The trunk keeps its double spacing
on M4 to M7: none of its 2,013 shapes has a neighbor closer than the rule.

Class B fell from 29 to 5: two on M2, three on M3, one of them between a
clock leaf net and a signal net. The repair's first round found 16 corners,
routed 29 nets again and left 2 that it counted. Those 2
(``_06009_`` and ``_07448_`` on M3, ``_01619_`` and ``net5480`` on M2) came
back unchanged in two further rounds of the first run, because the router
builds the same wires for the same nets again. The other 3 lie on nets whose
names carry bus indices (``u_window.g_set[1].chosen[46]``,
``g_hyp[0].u_recon_newest.vertical[24]`` and ``[23]``): the repair looks nets up
by their names with the report's escapes removed, and the database keeps them
escaped, so it found neither side of these corners and did not count them.
This is a fault of the repair script, found by this check after the grade's
closing build. Mending it changes the grade's build and its committed views,
so it was not made in release 1.3; it is listed in the README.

Since then the grade checks and repairs the corners in the route stage's own
hook, after its detailed route, and again after the ECO round's route
(``flow/detail_route_after.tcl``, ``flow/corner_repair.tcl``). It finds the
nets by the database's escaped names, routes both nets of every corner again,
puts a blocking wire at a corner that survives a round before the next, and
stops the stage on a corner that remains after three rounds. On the detailed
route of the rebuild of release 1.3's grade (6ef8c9e) it found 18 corners
between two nets and left none after two rounds. A run with no round stops
with the 18 listed (``tests/cases/corner_repair_no_rounds.tcl``). No whole
grade build and no whole-block ``make rule-check`` has run with it yet.
