Rebuild from a clean checkout and the second whole sign-off run
===============================================================

A clean clone was built from synthesis to GDS on the flow of commit 84b9dce
and signed off. The clone was made at commit 8713d61, and the two later
changes to the flow, both to the ECO round (commits 8c46a35 and 84b9dce), were
pulled in before the build reached the fill stage. It ran as ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` through
global route. Global route's hold repair took 85 minutes, so that make was
stopped as detailed routing began, and the same targets were run one by one at
14 threads from there (``make stage-5_2_route``, ``stage-5_3_fillcell``,
``stage-5_route``, ``stage-5_route.sdc``, ``stage-finish``, ``stage-gds`` and
``scan-chains``, then the sign-off command with ``-j 14 --record``). No file
was changed by hand.

.. image:: release.png
   :width: 100%

Flow
----

================  =====================================================
Stage             Result
================  =====================================================
Clock tree        1,426 hold buffers at a 10 ps margin, 4 minutes
Global route      6,688 hold buffers at the new 25 ps margin (7,141
                  endpoints under it, the worst left at 13.5 ps by
                  setup), no overflow, 11.89% usage, 85 minutes
Detailed route    12,051 violations after the first pass, 0 after the
                  seventh, 49 minutes at 14 threads
ECO round         ``eco: before the round, setup 15.7 ps, hold 1.4 ps``,
                  no slew, setup or hold miss, ``eco: nothing to fix``
================  =====================================================

The 25 ps margin at global route cleared every hold miss before detailed
routing, as intended, but it repaired seven times as many endpoints as the
10 ps margin had and added 6,688 buffers where 255 had been enough to leave
38 endpoints 6.6 ps short. A margin near 15 ps is the next setting to try.

Sign-off
--------

The sign-off's timing passed at every corner in both modes, with extracted
wires, 5% OCV and the specification's uncertainty:

=======  ===============  ===============  ===============  ===============
Corner   func setup (ps)  func hold (ps)   shift setup      shift hold
=======  ===============  ===============  ===============  ===============
SS       +12.7            +27.0            +256.2           +27.0
TT       +126.4           +15.1            +465.4           +15.1
FF       +184.7           +1.4             +579.0           +1.4
=======  ===============  ===============  ===============  ===============

=============  ======  =============================================================
Check          Result  Figures and misses
=============  ======  =============================================================
slack          PASS    See the table above
electrical     PASS    The four scan-enable pins are now within the slew limit
ir             PASS    VDD 0.41%, VSS 0.44% (was 2.83%), static, workload power
power          PASS    36.1 mW over the workload, 18.7 mW of it the SRAMs (an
                       estimate that rests on their model), 6.0 mW the clock
clocks         FAIL    Clock slew 69.5 ps at TT against 60 ps at one pin (below);
                       port skew 33.0 ps, clock skew 47.1 ps
lvs            FAIL    ``gds/wires``: 8 M2 wires of the database missing from the
                       GDS (below)
routing        FAIL    32,455 rule misses in the database's wires, mostly M2
                       minimum area (25,181) and corner spacing on M2 to M5
drc            FAIL    30,078 markers in 19 rules that stock blocks do not break,
                       mostly ``V1.M2.EN.2`` (27,979) and corner spacing on M2 and
                       M3; 58 ``V8.S.1-2`` and 12 ``V8.W.1`` in the grid's M8 to
                       M9 vias; and the 8 missing wires
record         N/A     20 figures written to ``runs/signoff.csv``
equiv, rtl,    PASS
structure,
crossings,
gatesim,
bench,
coverage,
mutants,
grid, macros,
placement,
parasitics,
corners, sdc,
constrained,
exceptions,
goals, size,
design, lock
antenna        N/A     The kit has no antenna rules
=============  ======  =============================================================

The verdict was ``SIGNOFF FAIL`` (24 passed; failed: routing, drc, lvs,
clocks). The block holds 45,394 cells (6,269 um2 of standard cells and
25,137 um2 of SRAMs, 54.9% of the core), 444,145 um of wire.

The routing and DRC misses come from the ECO round, not from the router,
which had ended with none. The round extracted the wires in the session that
then wrote the database, and ``extract_parasitics`` reorders the wires of the
database that it reads. A DEF of the detailed-routed database written before
an extraction held 72,716 ``RECT`` patches and one written after it 122, and
the DEF shrank from 1,393,113 to 696,944 lines. The stock final report avoids
this by writing its database before it extracts. The round now saves the
database and extracts it in an openroad session of its own (commit 6d16f20).
Run again on the same detailed-routed database, the mended round read the
same slack (setup 15.7 ps, hold 1.4 ps), found nothing to fix, and left a
filled database whose DEF has 72,716 ``RECT`` patches in 1,507,200 lines,
exactly as a fill without the round; the rebuilt block's filled database had
122 in 811,031.
The grid's V8 markers are a separate fault of the M8 to M9 vias, not yet
mended.

Two checks failed that had passed on the previous block:

- ``clocks``: clock slew 69.5 ps at TT against 60 ps at one pin,
  ``u_sequencer.sram_access[0]$_SDFF_PP0_/CLK``. The leaf net
  ``clkbuf_leaf_45_clk_regs`` drives four west halo output registers beside
  its buffer at x = 4 to 27 um and this register at x = 115 um, 17.6 fF of
  wire in all. The fix is an ECO edit that gives the far register a clock
  buffer of its own.
- ``lvs``: ``gds/wires``, 8 wires of the database missing from the GDS, all
  on M2. KLayout's DEF reader printed one warning for each while streaming
  the GDS, ``Joining path (or parts of it) because of short-edged begin or
  end segments``, at exactly those places. These paths are the reordered
  wires of the ECO round below: the same block filled without the round
  streamed with no such warning, and its LVS passed 7 of 7.

Own checks on this block, run on the final database while the sign-off ran:
``clock_tree.tcl`` pass at SS, TT and FF (insertion 309.2 ps at SS, skew 61.9
ps at worst); ``vt_mix.tcl`` pass (SLVT 9.22%, LVT 21.19%, RVT 69.59%);
``pin_match.tcl`` pass (25 of 25); ``halo_budget.tcl`` fail (529.4 ps from the
clock port to ``halo_e_out_pixel[8]``, up from 455.8 ps with the added hold
buffers; inputs at most 291.9 ps). ``make signoff``'s own checks then
passed ``reset_xcheck.sh``, ``scan_shift.sh`` (16 of 16 chains),
``outline.tcl`` and ``abutted_timing.tcl`` (setup +380.4 ps at SS and hold
+76.4 ps at FF across the seams with 50 ps neighbor skew). Its views step
failed, because the clone was updated while that step ran and the SS session
used the older script without early models. ``make views`` was run again on
the block: the pin match passed on all nine views, and
``tests/views_timing.tcl`` failed at 13.1 ps (FF) and 10.8 ps (TT) on the
latest scan outputs at 20 fF, with SS within 9.3 ps and the early models
within 0.4 ps. ``idle_power.tcl`` passed, with 2.140 mW idle against 23.413 mW
busy (9.1%).

The same detailed-routed database was also filled without the ECO round and
finished in a build folder of its own, and ``signoff run --only
routing,drc,lvs`` was run on it: routing passed 6 of 6 and LVS 7 of 7.
The DRC check had not finished when this record was written.
