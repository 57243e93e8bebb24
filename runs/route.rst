First clock tree and route at five hypotheses
=============================================

The placed design of :doc:`placement` was taken through the clock tree,
global route and detailed route with ``make stage-route NUM_CORES=8`` in a
build folder of its own, on the flow of commit 03c036d. This record covers
the stages up to global route and the first router iterations. Detailed
routing ended with no violations, and the checks made on the routed block are
in :doc:`signoff_first`.

Two flow faults were found and fixed on the way (commit 03c036d):

- The clock tree stage stopped in legalization with ``DPL-0036`` on
  ``delaybuf_15_clk``, and the global route stage later on ``wire9098``. Both
  buffers had been dropped over an SRAM, more than the default reach of 100
  rows from a free row. Every stage after placement now widens the reach of
  ``detailed_placement`` (``flow/legalize.tcl``).
- The repair after the tree spent its effort on paths from ``test_mode``
  through the reset bypass to the ring registers (-317 ps at
  ``u_ring.ring_out_update/D``), because the flow's own SDC timed
  ``scan_en`` and ``test_mode`` at 1 ns. They switch only at the 10 ns shift
  clock, and the flow SDC now gives them that period. This run's tree had
  been built before the change, so the line was added to the stage's copy of
  the SDC (``4_cts.sdc``) before global route was repeated. A clean rebuild
  takes it from ``constraints/flow.sdc``.

Results
-------

=====================  ===========================  ============================
Stage                  Setup WNS / TNS (flow SDC)   Hold WNS / TNS
=====================  ===========================  ============================
Clock tree, repaired   -116.2 ps / -167.7 ps        -33.8 ps / -365.6 ps
                       (test-mode paths)            (1,662 hold buffers)
Global route           +0.3 ps / 0                  -32.3 ps / -390.8 ps,
                                                    20 endpoints (771 buffers)
=====================  ===========================  ============================

Global route had no overflow (11.75% usage at the probe of the same
placement, 505,275 um of wire). The design then held 46,083 standard cells,
of which 5,797 are taps, and 6,139 um2 of standard-cell area.

Detailed routing was much slower than global routing suggested:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 7321 violations.
   [INFO DRT-0199]   Number of violations = 12660.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 60% with 6615 violations.

The 0th iteration took 30 minutes at 8 threads and the first 20 more; the
router then cleared the rest and ended with no violations after about 85
minutes in all. Where the early violations lay was not read.

Clock tree
----------

``tests/clock_tree.tcl`` was run on the tree (``4_1_cts.odb``) with wires
estimated from placement and clock wires taken as M5:

=======  ==============================  ==========  ====================
Corner   ``clk`` latency min/mean/max    ``clk``     ``ring_clk`` skew
         (ps)                            skew (ps)   (ps)
=======  ==============================  ==========  ====================
SS       546.2 / 564.7 / 614.2           68.1        98.2
TT       395.0 / 422.2 / 466.1           71.1        89.0
FF       314.5 / 342.9 / 385.4           70.9        84.7
=======  ==============================  ==========  ====================

The skew of ``clk`` is within 80 ps, SRAM clock pins included (they arrive
with the flops, not early). The insertion delay is far over 350 ps at every
corner, and the ring clock's skew is over 80 ps. The tree was built with the
flow's default buffers behind ``ICGx1`` gates, and the flow's dont-use list
bars every ``ICG`` cell, so the resizer cannot strengthen the gates that drive
the engine's 5,571 sinks.

Open, and the next changes
--------------------------

- Clock tree: build it from ``BUFx12`` (LVT) buffers, let the resizer size the
  clock gates (take ``ICG*`` off the dont-use list for sizing only), and
  schedule the SRAM clock pins early as the plan sets (R10). Then measure
  insertion delay again before routing.
- Hold: 20 endpoints stay at up to -32 ps after global route, on the halo
  input registers, whose inputs carry -50 ps of minimum delay for the
  neighbor skew (R13). The repair stops there with ``RSZ-0064``. They go to
  the ECO stage (delay cells inserted on the load pins) if the repair still
  leaves them after the tree is rebuilt.
- Detailed routing: read the violation map of the first iterations before
  the next run, to shorten it. The SRAM pin channels (about 8 um) and the
  dense center are the suspects.
