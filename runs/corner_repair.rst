Corner spacing repair at the route stage
========================================

The detailed router leaves line ends of two nets on adjacent tracks with
their corners closer than the kit's corner spacing (19.7 nm against 20 nm on
M2 and M3), and its own count at the end of the stage reads 0. A fresh
``drt::check_drc`` over the die finds them (class B of :doc:`rule_check`).
In release 1.3 the grade repaired them at the end of the ECO round, and 5
corners of two nets were left in the grade's closing build, for three
reasons:

- The repair looked nets up with the report's escapes removed, while the
  database keeps bus-indexed names escaped
  (``u_window.g_set\[1\].chosen\[46\]``). It found neither side of 3 corners
  and did not count them.
- It ran after the ECO round only, although the corners are made by the
  route stage, and the ECO round routes changed nets again.
- It routed the nets once. The router rebuilds the same wires for the same
  nets, so a second and third round left the same 2 corners.

How the repair works now
------------------------

``flow/corner_repair.tcl`` holds the procedures. The grade calls
``corner_repair`` from the route stage's own hook
(``POST_DETAIL_ROUTE_TCL = flow/detail_route_after.tcl``) and again at the end
of the ECO round (``flow/eco.tcl``). Both calls are set by
``ROUTE_CORNER_REPAIR``, which ``flow/config.mk`` sets for ``GRADE=1200``
only, together with the hook, so the 1.0 GHz base runs neither.

Each call checks the die with ``drt::check_drc`` and keeps the
``Corner Spacing`` markers whose sources are two different nets that are not
supply nets, on any layer. A net is found by the name that the report gives,
which is the database's own, and a name that the database does not hold
stops the stage. Each round destroys the wires of the nets on both sides and
runs ``detailed_route`` with the stage's arguments. A corner that survived a
round gets a blocking wire for the next round: a fixed wire of a net of its
own (``corner_blocker_N``), on the marker's layer, over the marker's box and
along the preferred direction, long enough for the layer's minimum area. It
touches both line ends, so the router moves both at least the kit's spacing
away. The blocking nets are destroyed after the route. After at most 3
rounds, a corner between two nets that is left, or a violation in the
router's own report of the last round, stops the stage with an error. Each
call writes ``reports/<stage>_corner_repair.rpt`` (``5_2_route`` and
``5_3_eco``) with the count of every check, the blocking wires and what is
left, and keeps each check's report as ``<stage>_corner_check_<n>.rpt``.

Why a blocking wire
-------------------

The router loads the design into its own data once in a session, at the
first ``detailed_route`` or ``drt::check_drc``, and later follows only the
nets and wires that change. A wider spacing rule given to one net of each
surviving pair (twice the kit's spacing on the marker's layer) and a routing
obstruction over each marker were tried first, in two runs on the same
database. Both left the same 3 corners in the same places after their
second round:

.. code-block:: text

   corner repair: rule corner_M2 on _01619_, beside net5480
   ...
   corner repair: check 2 of 5_2_route, 135 markers, 3 corners between two nets

   corner repair: blockage on M2 at 142475 53856 between _01619_ and net5480
   ...
   corner repair: check 2 of 5_2_route, 135 markers, 3 corners between two nets

Each session's log has ``[INFO DRT-0150] Reading design.`` once, before the
first check. A check of a 5 um box around the M2 corner, with an
obstruction added after that, read the same single marker, while a net added
with a wire over the same place gave shorts with both sides:

.. code-block:: text

   VIEW init: 1 markers: {{Corner Spacing} {net:_01619_ net:net5480}}
   VIEW obstruction: 1 markers: {{Corner Spacing} {net:_01619_ net:net5480}}
   VIEW dummy_net: 5 markers: {{Corner Spacing} {net:_01619_ net:net5480}} {Short {net:net5480 net:corner_block_test}} ...
   VIEW destroyed: 1 markers: {{Corner Spacing} {net:_01619_ net:net5480}}

So the changed view is a net, which the router sees within the session, and
which it forgets again when the net is destroyed. The route stage's hook runs
in the session whose router has already loaded the design, so an obstruction
or a rule would not reach it there either.

The run
-------

The database was the grade's route stage output (``5_2_route.odb``) of a
build of commit 6ef8c9e at 5 threads, made on 2026-12-23 and copied into a
build folder of its own. The hook was that of commit 6fde342. A session loaded it as the route stage does
(``load_design 5_2_route.odb 5_1_grt.sdc``, the stage's variables), sourced
the stage's hook with ``source_step_tcl POST DETAIL_ROUTE`` at 4 threads,
checked ``design_is_routed`` and wrote the repaired database. The machine
carried two other builds at the same time (load average 11 to 18 on 15
cores).

.. code-block:: text

   corner repair: check 0 of 5_2_route, 150 markers, 18 corners between two nets
   corner repair: round 1 routed 33 nets again with 0 blocking wires, 0 router violations
   corner repair: check 1 of 5_2_route, 135 markers, 3 corners between two nets
   corner repair: blocking wire on M2 at 142475 53856 142483 53874 between _01619_ and net5480
   corner repair: blocking wire on M4 at 171929 41880 171961 41904 between _06526_ and _06572_
   corner repair: blocking wire on M3 at 185526 32765 185544 32779 between clknet_leaf_216_engine_clk and g_hyp\[0\].u_recon_newest.vertical\[23\]
   corner repair: round 2 routed 6 nets again with 3 blocking wires, 0 router violations
   corner repair: check 2 of 5_2_route, 132 markers, 0 corners between two nets
   corner repair: 0 corners left after 2 rounds in 2874 s, written to 5_2_route_corner_repair.rpt

=====  =======  =======  ==========  ===============  ========
Check  Markers  Corners  Nets        Blocking wires   Time (s)
                         routed      in the route
=====  =======  =======  ==========  ===============  ========
0      150      18       33          0                1,437
1      135      3        6           3                1,345
2      132      0                                     92
=====  =======  =======  ==========  ===============  ========

Each round's time is mostly the router: pin access (about 3.5 min) and two
iterations over the whole die (about 8 min each at this load), although only
a few nets are open. Each check takes about 100 s. The 18 corners include the
3 on bus-indexed nets that release 1.3 skipped and 2 on M4. The repaired
database holds no ``corner_blocker`` net and no obstruction, and has the same
39,665 nets.

The whole-block rule check then ran on both databases at 4 threads:

.. code-block:: text

   make rule-check GRADE=1200 NUM_CORES=4 RULE_ODB=<copy>/5_2_route.odb RULE_OUT=build/rule_check/route
   rule_check: 150 markers in 104 s
   make rule-check GRADE=1200 NUM_CORES=4 RULE_ODB=<copy>/5_2_route_repaired.odb RULE_OUT=build/rule_check/repaired
   rule_check: 132 markers in 103 s

========================================================  ======  ========
Class of :doc:`rule_check`                                Route   Repaired
========================================================  ======  ========
A, one net on both sides                                  120     120
B, corners of two nets on M2 and M3                       16      0
Corners of two nets on M4                                 2       0
D, end-of-line keep-out and minimum width                 5       5
E, at the SRAMs' edges                                    7       7
Total                                                     150     132
========================================================  ======  ========

Class A moved between types (the M2 end-of-line keep-outs rose from 9 to 12,
the M3 ones fell from 63 to 60), with the same total. The trunk kept its
double spacing: none of its 2,013 shapes has a neighbor closer than the rule
in either database. Both runs of ``make rule-check`` ended with an error in
the deck step, as expected, because the route stage writes no GDS, so class C
(which needs the deck) was not told apart.

Bad input
---------

``tests/cases/corner_repair_no_rounds.tcl`` loads the same route stage
database and calls the repair with no round. It stopped the session:

.. code-block:: text

   corner repair: check 0 of 5_2_case, 150 markers, 18 corners between two nets
   corner repair: 18 corners left after 0 rounds in 99 s, written to 5_2_case_corner_repair.rpt
   Error: corner_repair_no_rounds.tcl, 8 corner repair: 18 corners between two nets are left after 0 rounds
   make: *** [Makefile:839: run] Error 1

Not checked
-----------

- The hook ran in a session on a copy, not inside a route stage, and at 4
  threads, while the grade builds at 5. The router's result depends on the
  thread count, so a full build can meet other corners.
- The error on a net name that the database does not hold, and on a router
  violation left by the last round, was not seen to fire.
- The routed nets were not timed. The ECO round extracts the wires and
  repairs timing after the route stage anyway.
- At the surviving M2 corner the upper net's edge at 142.483 um is the end of
  its via landing, which lies inside its own wire (140.976 to 142.511 um), so
  the merged metal shows a line end 18 nm below a long edge rather than two
  line ends. Whether the kit's corner rule is meant to judge that case was
  not settled. The repair removes the marker in either case.
