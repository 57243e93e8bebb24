Probe: LVT as the main flavor
=============================

The plan names LVT the main flavor, but the routed blocks so far hold about
70% RVT cells. The flow lists ``ASAP7_USE_VT = LVT RVT SLVT``. LVT comes
first there, so the flops, clock buffers, hold buffers and ties are LVT. The
logic, though, is mapped by the synthesis's ABC step from all three flavors,
and it picks RVT for most gates. The synthesized netlist of commit 4019230
holds 23,538 RVT, 7,237 LVT and 5,041 SLVT cells.

This probe asked whether dropping RVT from the list costs timing or idle
power. It ran on a clone of commit 4019230 with
``make place NUM_CORES=8 ASAP7_USE_VT="LVT SLVT"``. The input driving cell
in ``constraints/boundary.sdc`` was changed from ``BUFx2_ASAP7_75t_R`` to
``BUFx2_ASAP7_75t_L`` in that clone, because the RVT library is not loaded
without RVT in the list. That edit is not committed. The comparison is the
release rebuild's own placement (commit 4019230, stock list), read by the
same scripts: ``make timing`` (slow corner, placement estimates) and
``tests/idle_power.tcl`` with ``IDLE_SPEF=estimate`` on ``3_place.odb``.
Neither database has a clock tree yet, so the tree's power is missing from
both windows.

==========================  ======================  ======================
Placed block                LVT RVT SLVT (stock)    LVT SLVT (probe)
==========================  ======================  ======================
Cells (LVT / RVT / SLVT)    15,311 / 23,325 /       40,219 / 0 / 1,737
                            3,391
SLVT share                  8.1%                    4.1%
Standard-cell area (um2)    5,667.39                5,646.08
Setup WNS, func, SS (ps)    +153.4                  +152.8
Setup WNS, shift, SS (ps)   +258.3                  +183.7
Idle against busy power     0.784 / 9.358 mW, 8.4%  0.785 / 9.588 mW, 8.2%
==========================  ======================  ======================

Without RVT the placed block has the same area and the same functional slack,
and it needs half as many SLVT cells. The idle power share stays within its
12% limit. At TT, ASAP7's leakage is too small to move the idle window, and
busy power rises by 2.5%. The worst shift-mode path in both is the reset
input's 1.0 ns maximum delay to the far homogeneity registers, met by 183.7 ps
in the probe and by 258.3 ps in the stock block.

The probe's figures end at placement. The list is not yet changed in the flow,
because the change would take a full rebuild before the results could be
recorded. The next rebuild drops RVT from the list and names an LVT driving
cell.
