Release 1.3.1
=============

Release 1.3.1 rebuilds the base, the 1.0 GHz block and the 1.2 GHz grade with
the reset-pair mend (:doc:`reset_pair`). The 1.0 GHz block is now built from
synthesis from ECO 1's patched RTL (``make eco1-block``), where release 1.2 made
it by ECO 1's metal-only change on the base.

Release 1.3.1 is not signed off. Its grade's own clock tree check failed
(55.9 ps of clock pin slew at TT against the project's 54 ps), and no single
clean checkout ran ``make signoff`` on it. Release 1.3.2
(:doc:`release-1.3.2`) replaces its 1.0 GHz block.

.. image:: release-1.3.1.png
   :width: 100%

The picture shows the 1.0 GHz block colored by unit (``make picture
BUILD=build/eco1/flow PICTURE_STAGE=6_final``).

How it was run
--------------

A clean clone of 55bbad8 ran ``make signoff NUM_CORES=10
SIGNOFF_ARGS=--record`` from 16:05. Both chains ran at their pinned thread
counts, 10 and 5, with other builds beside them for most of the time, so the
times below are those of a loaded machine.

- The base reached GDS, and its sign-off failed one check, ``clocks``:

  .. code-block:: text

     fail slew/func/TT: 61.423 ps (at most 60), u_ring.ring_shift[13]$_SDFFE_PP0P_/CLK; 10 of 6738 pins over

  The ring clock's middle leaf, one ``BUFx12`` for 65 pins, spread from
  121.9 to 175.0 um, because the reset synchronizers stand near the reset
  pins and placement had put the ring's registers 35 um west of them.
  901532f gives a group wider than 40 um a leaf for each 30 um (two here),
  and the base was built again from its clock tree on in the same clone. Its
  sign-off then passed: ``SIGNOFF PASS tamworth_rms: 28 passed``.
- ECO 1's metal-only stage on that base stopped in its second route round:

  .. code-block:: text

     eco1 route: 60 nets routed, 2 violations, 213 s
     Error: eco1_route.tcl, 219 eco1 route: 2 violations remain

  The first round's rule check had put a keep-out at a corner-spacing miss
  on ``u_select.chosen[0]``, and the keep-out lay over the B2 pin of the
  spare ``AO22x1`` that the edit had chosen for that net, so the router could
  only short the net into it. 6d73bb3 builds the 1.0 GHz block from synthesis
  instead, in a second clean clone.
- That block's sign-off failed ``clocks`` on one pin: ``u_select.bayer_frame_start``
  hung on the net of the branch buffer ``clkbuf_2_3__f_clk_regs``, 106.7 um
  away, at 118.8 ps at TT. e763c61 makes the ECO round move each register on
  a branch net to the nearest leaf of its tree (38.4 um here), and the
  block's ECO round and finish ran again. Its sign-off then left only the
  committed views open, and its own checks passed 11 of 11.
- The grade, in the first clone, left only the committed views open. Its own
  checks passed 11 of 12. ``clock_tree`` failed on the project's own limit:

  .. code-block:: text

     clock_tree: TT clock pin slew at most 55.9 ps (u_reset_sync_ring.u_second/CLK), limit 54 ps at TT, over

  Its ring clock's middle leaf spans 34 um, under the 40 um at which the flow
  splits. A narrower split would change the grade's tree, so it is left for
  the grade's next build and listed in ``signoff/pending``.

The base and the grade have no register on a branch net and no ring leaf
wider than 40 um but the base's, so the later flow commits change nothing that
their builds read. ``make release-views`` copied each hand-off's views, and
1e5798c committed them with ``runs/signoff.csv``. Both clones then pulled
1e5798c and ran ``signoff run ... --release`` on their builds.

The ``--release`` runs, at 4 threads each, side by side:

.. code-block:: text

   SIGNOFF PASS tamworth_rms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tamworth_rms_eco1: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tamworth_rms_1200: 30 passed; not applicable: frozen, antenna, levels, faults

Each compared its figures with ``runs/signoff.csv`` (``record``) and its
committed views with its hand-off (``rebuilt``). ``signoff/pending`` holds
only the project's own rows (the coupling bound and the grade's clock pin
slew), which the sign-off does not judge.

Figures
-------

============================  =================  =================  =================
Figure                        Base               1.0 GHz block      1.2 GHz grade
============================  =================  =================  =================
Setup at SS (func)            +62.8 ps           +29.0 ps           +10.3 ps
Hold at FF                    +5.1 ps            +7.2 ps            +5.0 ps
Power over the workload, TT   32.51 mW           32.55 mW           38.87 mW
Cells at synthesis            36,085             35,815             35,815
Standard cells placed         38,132             38,082             38,259
Cell area                     5,720.9 um2        5,723.2 um2        5,730.4 um2
IR drop, worst rail           0.38%              0.38%              0.45%
Clock pin slew at TT          46.7 ps            46.2 ps            55.9 ps
Own checks                    not run            11 of 11           11 of 12
============================  =================  =================  =================

The power includes the nine SRAMs (18.72 mW at 1.0 GHz, 22.22 mW at
1.2 GHz). Under the coupling bound (``make coupling-bound``), the 1.0 GHz
block reads -196.2 ps of setup at SS and -22.8 ps of hold at FF, and the grade
-241.4 and -27.8 ps, against release 1.3's -137.7 / -24.7 and -234.3 / -36.4
ps. The grade's figure fails the check's limit of 0 ps, as it did before.

Not run or not checked
----------------------

- No single clean checkout of 1e5798c has run ``make signoff``. The blocks
  come from two clones whose steps ran at the commits named above.
- The own checks were not run on the base, which is not handed off, and
  ``make power-split`` and the hold buffer count were not run on any block.
- CI was not run on 1e5798c before it landed.
