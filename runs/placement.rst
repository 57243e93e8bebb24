Placement at five hypotheses
============================

The first placement of the full design at ``NUM_HYP`` 5 was made with
``make place NUM_CORES=8`` on commit d532e82, and timed with ``make timing``
at SS in both modes, with ideal clocks. It decided that the RTL needs no
timing change before the clock tree.

.. image:: place.png
   :width: 100%

The picture shows the nine SRAMs in the north half in the planned order, the
line store under its SRAMs in the middle, each hypothesis unit under its SRAM
pair's channel, the window in the center and the select unit at the south
middle beside the Bayer pins. The halo and ring registers sit at their pins on
the west and east edges.

Timing
------

======  ==========  ========
Mode    WNS (ps)    TNS (ps)
======  ==========  ========
func    +175.2      0
shift   +321.4      0
======  ==========  ========

.. code-block:: text

   slack    startpoint                                      endpoint
   175.2    g_hyp[4].u_homog.threshold_copy[0]$_DFF_P_/QN   g_hyp[3].u_homog.similar[3]$_SDFF_PP0_/D
   196.7    g_hyp[4].u_homog.threshold_copy[0]$_DFF_P_/QN   g_hyp[4].u_homog.similar[3]$_SDFF_PP0_/D
   197.9    g_hyp[2].u_homog.center[0]$_DFF_P_/QN           g_hyp[2].u_homog.difference[101]$_DFF_P_/D
   206.3    g_hyp[4].u_recon_newest.pixel_stage[0]$_DFF_P_/QN
                                                            g_hyp[1].u_recon_newest.g_slot[1].base[11]$_DFF_P_/D

Eight of the ten worst paths start at one register. Synthesis merged the five
hypotheses' identical copies of the threshold into
``g_hyp[4].u_homog.threshold_copy``, which then drives comparators from x = 49
to x = 306 um through about 190 ps of buffered wire. The paths still have
175 ps of slack, so the copies were left merged. If the clock tree takes
that margin, keeping one copy per hypothesis is the first RTL change. The
worst port paths have ample slack (raw inputs +244 ps, Bayer outputs +296 ps,
halo inputs +518 ps, halo outputs +462 ps).

In the shift mode the worst paths run from ``rst_n`` through the test-mode
reset bypass to registers in the homogeneity, select and halo units, at
+321 ps against the 1 ns bound.

Checks
------

The placed design passed the flow's placement check (macros fixed, inside the
core and on the grid, legal placement, no loose supply pin, both grids
connected), the floorplan check (75 of 75) and ``signoff run --early``
(lock, placement and taps, sdc, constrained and exceptions).

The placer stopped short of its density target and estimated 1.34% of tiles
over capacity:

.. code-block:: text

   [INFO GPL-0041] Total routing overflow: 481.1258
   [INFO GPL-0042] Number of overflowed tiles: 2457 (1.34%)

A global route of the same design before the clock tree had no overflow (see
:doc:`sizing`), so this was not acted on. Hold was not timed at this stage.
RVT makes up 64.5% of the cells, LVT 26.2% and SLVT 9.4%: Yosys's mapping
prefers RVT although LVT is listed first, which is within the Vt-mix limit but
not the main flavor that the plan names.
