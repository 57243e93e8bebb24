Sizing: hypothesis count
========================

The requirements plan about 50,000 cells and let the hypothesis count, 3 to 5,
set the size after a trial synthesis. Every count was synthesized with the
flow's ``make synth`` (ASAP7, LVT first, scan not yet swapped in) on the RTL of
commit c4a9b96, in build folders of their own.

========  ======  =========================  ======  ===========
NUM_HYP   Cells   Area incl. SRAMs (um2)     Flops   SRAMs
========  ======  =========================  ======  ===========
3         25,606  22,742                     5,018   7
4         29,744  26,068                     5,748   8
5         35,825  29,639                     6,730   9
========  ======  =========================  ======  ===========

Each hypothesis adds about 5,000 cells. Every count lies well below 50,000, and
5 comes nearest, so ``NUM_HYP`` is set to 5. Place-and-route buffering, hold
repair and the clock tree add to the figure later.

The first synthesis at 4, before the direction lists were corrected, had 27,524
cells. Yosys had then merged the D135 reconstruction into the H one, because
the two lists gave the same result at every pixel. The lists were changed so
that the four directional hypotheses pair a green estimate (H or V) with a
diagonal one (D45 or D135), which added about 2,200 cells at 4.

Global route at five
--------------------

Nine SRAMs take 299 um of the 341 um core width at 5, so the pin channels
shrink to about 7 um, and the plan allows 5 only after a global route. The
design at 5 was placed with the floorplan scripts (die 345.6 x 172.8 um, core
341.28 x 168.48 um, 53.04% utilization) and routed globally on M2 to M7 with
a 0.3 layer adjustment:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          5979324        735933           12.31%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 490895 um

There was no overflow, so the channels are not a routing limit at 5. The run
had no clock tree yet (the engine clock was one net of 5,572 pins), so it
judges the signal channels only.
