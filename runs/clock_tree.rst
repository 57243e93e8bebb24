Second clock tree and the first whole sign-off run
==================================================

The first tree (:doc:`route`, :doc:`signoff_first`) reached 580 ps of
insertion at SS with 110 ps of skew, and every timing miss of the first routed
block came from it. Two causes were read from its reports. The tree builder
put the nine SRAM clock gates on a macro tree of their own, which reached the
far pin channels through 360 um of wire and set the whole tree's insertion
delay. And an ``ICGx1`` drove each SRAM clock pin (25 fF) across its channel,
which gave the 536 ps slew at the line-store gates.

The tree was rebuilt as follows (commit 04b0dc5):

- Each SRAM clock gate is moved beside its SRAM's clock pin before the tree,
  and a ``BUFx12`` next to the pin drives it. The gates are taken off the
  clock net, and after the tree a hand-built trunk runs north from the clock
  pin to below the SRAMs, with a run of equal depth to each pin channel
  (``flow/clock.tcl``, ``flow/clock_repair.tcl``, ``flow/clock_branch.tcl``).
- The register tree is built from SLVT ``BUFx12`` at 60 um spacing, with clock
  wires estimated on M5.
- The ring clock gets a root at its pin and three runs of equal depth, to the
  entry registers at the west pins, the ring near the middle, and the exit
  registers at the east pins. The tree builder had tied the exit registers to
  a branch 170 um away, 90 ps after the rest.

The block was built through detailed route on that flow (``make`` in a build
folder of its own, 8 threads), then filled and finished without the ECO round
(``make stage-5_3_fillcell stage-5_route stage-5_route.sdc stage-finish
stage-gds`` with ``PRE_FILLCELL_TCL`` set to ``flow/legalize.tcl``), and the
whole sign-off was run on it:

.. code-block:: text

   signoff run signoff/tamworth_rms.toml -D flow=BUILD -j 4 --out build/signoff/flowc

.. image:: clock_tree.png
   :width: 100%

Clock tree
----------

``tests/clock_tree.tcl`` on the routed block, with its extracted wires:

=======  ==============================  ==========  ==========  ============
Corner   ``clk`` latency min/mean/max    ``clk``     SRAM pins   ``ring_clk``
         (ps)                            skew (ps)   mean (ps)   skew (ps)
=======  ==============================  ==========  ==========  ============
SS       248.8 / 281.4 / 303.9           55.1        260.9       11.2
TT       185.3 / 212.0 / 240.9           55.5        196.6       10.9
FF       151.4 / 174.8 / 208.0           56.7        162.2       11.0
=======  ==============================  ==========  ==========  ============

The script passes at every corner: insertion at most 303.9 ps against
350 ps, skew at most 56.7 ps against 80 ps, and the SRAM clock pins about
20 ps ahead of the flops' mean. Before, the same script read 580.3 ps and
112.1 ps at SS.

Sign-off
--------

=============  ======  =============================================================
Check          Result  Figures and misses
=============  ======  =============================================================
slack          FAIL    Setup met everywhere: +4.9 ps (func SS), +119.8 (TT), +178.2
                       (FF), +322.4 ps (shift SS). Hold -6.6 ps at FF on 38 of
                       15,635 endpoints, mostly SRAM data inputs
                       (``g_hyp[1].u_homog.u_sram.u_macro/wd_in[129]``), and output
                       hold -0.4 ps at ``halo_w_out_pixel[9]``
clocks         FAIL    Only because the pending row for port skew matched nothing:
                       port registers at most 32.3 ps from the mean (was 71.7)
electrical     OPEN    Slew 320.9 ps against 320 ps on four scan-enable pins of
                       ``g_hyp[3].u_homog.newest``
ir             FAIL    VSS 2.83% (19.8 mV) against 2%, at ``sram_clock_run_4_1``
                       on the VSS rail at y = 84.24 um; VDD 0.44%
drc            FAIL    622 ``V6.S.1-2-3`` markers in 126 of 630 windows (cuts 34 nm
                       apart against 45), in the grid's SRAM via stacks
record         ERROR   No ``runs/signoff.csv`` yet
lvs, equiv,    PASS
rtl,
structure,
crossings,
gatesim,
bench,
coverage,
mutants,
power, grid,
routing,
macros,
placement,
parasitics,
corners, sdc,
constrained,
exceptions
antenna        N/A     The kit has no antenna rules
=============  ======  =============================================================

The power check gave 35.5 mW over the workload, of which 18.7 mW is the
nine SRAMs, an estimate that rests on their model, and 5.9 mW the clock. Router violations were 0, and global route
had no overflow (11.69% usage).

Own checks on the same block: ``vt_mix.tcl`` SLVT 10.81%, pass;
``idle_power.tcl`` idle 2.059 mW against busy 22.599 mW, 9.1%, pass;
``scan_shift.sh`` 16 of 16 chains, pass; ``halo_budget.tcl`` fail, 455.8 ps
from the clock port to ``halo_e_out_pixel[8]`` at SS, of which 290 ps is the
tree, 97 ps the register's clock to output and 59 ps the path to the pin, so
the output budget read from the clock port cannot be met by any tree within
the port-skew rule. The halo inputs take at most 294.8 ps, within 350 ps.

Causes and fixes
----------------

- Hold. The global router's parasitics read hold up to 17 ps better than the
  extracted wires at the SRAM data inputs, so the 10 ps margin at global route
  was not enough. Global route now repairs hold with 25 ps
  (``flow/global_route.tcl``, commit ff12b74).
- Slew. The four pins were 1 ps over after extraction, where the flow's
  estimate had passed them. Every repair stage now works 10% inside the slew
  limit (``SLEW_MARGIN``).
- IR drop. The grid's SRAM halo of 2.16 um left the VSS rail on the top row
  boundary under each SRAM with only three via stacks, all in the pin
  channels. With a 2.0 um halo below the SRAMs the rail gets 79, and on the
  placed block with default activity the worst VSS drop fell from 1.66% to
  0.64%. M8 straps were added in the same change (commit 22af49a).
- DRC. pdngen spaced the two-column V6 arrays of the SRAM stacks 34 nm apart.
  A cut pitch of 114 nm on that connection leaves no cut pair under 45 nm on
  any via layer of the grid, counted on the grid stage's database (commit
  e099537). The deck was not run on it.

ECO round
---------

The ECO round (``flow/eco.tcl``, sourced before the fill) was first tried on
this block's detailed-routed database. It extracted the wires, found the
same -6.6 ps of hold, and added 383 hold buffers, but the detailed router then
reported over a million violations in its first iteration
(``Completing 80% with 1043045 violations``), against 7,219 in the block's
own first route, and the trial was stopped. In a fresh session the global
router held no routes, so its incremental route gave the detailed router
guides that missed the existing wires. With the router's guides read back
first (``read_guides``), a trial with 20 inserted buffers began its first
iteration with 38 violations at 30%, and was stopped there. A fresh session's
detailed route still passes over the whole block, so a round that changes
anything costs about as long as a routing iteration.
