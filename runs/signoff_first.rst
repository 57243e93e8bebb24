First routed block: sign-off timing and layout checks
=====================================================

The run of :doc:`route` was finished after the working session's first
record: detailed routing ended with no violations, and the fill, the final
report and the GDS followed (``make stage-route``, ``stage-finish`` and
``stage-gds`` in a build folder of its own, flow of commit 03c036d, with the
one-line SDC patch of the tree stage that :doc:`route` describes). Parts of
the sign-off were then run on it:

.. code-block:: text

   signoff run signoff/tamworth_rms.toml -D flow=BUILD --only timing -j 6
   signoff run signoff/tamworth_rms.toml -D flow=BUILD --only placement,macros,grid,routing,antenna -j 3

This is not a whole sign-off run: function, logic, power, IR drop, DRC and
LVS were not run on this block, and the routing check had not finished when
the session closed.

.. image:: route.png
   :width: 100%

Results
-------

============  ======  ==============================================================
Check         Result  Figures and misses
============  ======  ==============================================================
slack         FAIL    Setup met everywhere: +28.1 ps (func SS), +129.9 (TT), +178.1
                      (FF), +318.7 ps (shift SS). Hold misses: -42.7 ps at FF on 162
                      endpoints, -17.9 ps at TT on 22, both led by
                      ``halo_e_in_pixel[8]``; -2.9 ps at SS on one scan path into
                      ``u_halo.west_missing[2]``
clocks        FAIL    Port registers up to 71.7 ps from the mean arrival (SS), 65.2
                      (TT), 62.7 (FF), against 50 ps; 23 of 99 port registers over,
                      led by ``u_halo.west_stage[0]``. Clock slew 55.3 ps (at most 60)
electrical    FAIL    Slew at the GCLK outputs of the line-store SRAM clock gates:
                      535.8 ps at SS against 320 ps (banks 3 and 2), also at TT
corners       PASS
parasitics    PASS
sdc           PASS
constrained   PASS
exceptions    PASS
placement     PASS
grid          PASS
macros        PASS
antenna       N/A     The kit has no antenna rules
============  ======  ==============================================================

Clock arrival at the registers (mean): 495.9 ps at SS, 375.5 at TT, 309.4 at
FF.

Own checks on the same block
----------------------------

=====================  ======  ===================================================
Script                 Result  Figure
=====================  ======  ===================================================
``vt_mix.tcl``         PASS    SLVT 8.99% (LVT 24.67%, RVT 66.35%)
``pin_match.tcl``      PASS    25 of 25 pairs
``halo_budget.tcl``    FAIL    Clock port to halo output 731.4 ps, halo input to
                               register 265.1 ps, against 350 ps at SS
``clock_tree.tcl``     FAIL    ``clk`` insertion 580.3 ps (SS), 451.0 (TT), 381.1
                               (FF), skew 107.6 to 112.1 ps; ``ring_clk`` skew
                               51.0 to 60.9 ps
``abutted_timing.tcl``  PASS    Setup across the seams at SS +493.0 ps, +443.0 ps
                               with the middle instance's clocks 50 ps early or
                               late; hold at FF +21.9 ps with either offset
=====================  ======  ===================================================

The halo output figure counts the clock's insertion delay from the port, so
most of the 731 ps is the tree. Against the mean clock arrival, which is what
the constraints budget (620 ps outside, so 350 ps inside), setup is met with
the 28 ps of the worst path to spare. Three abutted copies of the routed block,
timed flat, meet setup and hold across both seams with the neighbor skew of
50 ps either way, so the block-level hold misses at the halo inputs come from
the budget's -50 ps, not from a path that fails when abutted.

Diagnosis and next changes
--------------------------

Every miss comes from the clock tree and the hold repair around it:

- The tree's insertion delay (about 500 ps mean at SS) and its 110 ps of skew
  put the halo and ring registers up to 72 ps from the mean arrival, which
  breaks the port-skew rule and leaves the halo inputs, which carry -50 ps of
  minimum delay, short of hold at FF. The repair stopped there with
  ``RSZ-0064``.
- The line-store SRAMs' ``ICGx1`` gates drive their SRAM clock pins across
  the pin channel with too weak a cell.

The next run builds the tree from ``BUFx12`` buffers with the SRAM gates
beside their pins and on branches of their own, brings the port registers to
the mean arrival, and mends the remaining hold misses in the ECO stage.
