Own checks by grade
===================

Release 1.3 hands over two blocks, ECO 1 at 1.0 GHz and the 1.2 GHz grade, and
``tests/own_checks.sh`` now judges either one. ``CHECK_GRADE`` (1000 or 1200)
takes the pixel clock period, the halo share and the crossings' bound from
``flow/grade.mk`` and exports them to every check that reads the constraints.
An unknown grade stops the script before any check runs. ``CHECK_OUT`` holds
every log, table and work folder, so that two blocks' runs in one build don't
overwrite each other, and ``CHECK_RTL_PATCH`` takes a list of patches, applied
in order to the reset simulation's copy of the RTL. ``CHECK_RELEASE_VIEWS``
adds a twelfth check, ``pin_match_release``, which reads the hand-off's
abstract and six Liberty models beside a release's views and fails on any
difference in size, pin shapes and layers, direction, use or pin order. The
targets of each grade are listed in the README under ``make checks``.

How it was run
--------------

The grade has no routed block yet, so both grades were run on release 1.2's
ECO 1 block: the release run's ``build/eco1/flow`` and ``build/eco1/handoff``,
the base's ``build/flow/results/2_floorplan.odb``, and ``views/`` as the
release views. The final runs were made at commit d416ace, one after the
other, at 4 threads at most:

.. code-block:: text

   CHECK_GRADE=1000 CHECK_RTL_PATCH=eco/eco1_rtl.patch CHECK_RELEASE_VIEWS=views \
     CHECK_FLOW=... CHECK_HANDOFF=... CHECK_FLOORPLAN=... CHECK_OUT=build/final_1000 bash tests/own_checks.sh
   CHECK_GRADE=1200 CHECK_RTL_PATCH="eco/eco1_rtl.patch eco/eco1_model.patch eco/eco1_tb.patch" \
     CHECK_RELEASE_VIEWS=views CHECK_FLOW=... CHECK_OUT=build/final_1200 bash tests/own_checks.sh

The 1200 run takes the grade's patch list as ``make checks GRADE=1200``
gives it. No ``grade/*.patch`` exists yet, so the list is ECO 1's three.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - 1000 (``build/final_1000``)
     - 1200 (``build/final_1200``)
   * - ``reset_xcheck``
     - PASS, ECO 1's RTL patch
     - PASS, ECO 1's three patches in order
   * - ``scan_shift``
     - PASS, 16 of 16 chains, longest 445 flops
     - PASS, the same
   * - ``vt_mix``
     - PASS, SLVT 0.82%, LVT 1.04%, RVT 98.14%
     - PASS, the same
   * - ``pin_match``
     - PASS, 25 of 25 pairs
     - PASS, the same
   * - ``pin_match_views``
     - PASS, 25 of 25 pairs, 0 of 116 ports differ
     - PASS, the same
   * - ``pin_match_release``
     - PASS, 116 LEF pins and 124 ports in each model alike
     - PASS, the same
   * - ``outline``
     - PASS, die 345.6 x 172.8 um, 53.02%
     - PASS, the same
   * - ``halo_budget``
     - PASS, outputs 169.0 ps, inputs 224.2 ps against 350 ps
     - PASS, the same figures against 250 ps
   * - ``abutted_timing``
     - PASS at 1,000 ps, setup +551.9 ps (SS), hold +31.3 ps (FF)
     - PASS at 833 ps, setup +384.9 ps, hold +31.3 ps
   * - ``clock_tree``
     - PASS, insertion 299.3, 224.9, 185.8 ps, skew 54.9, 42.6, 37.2 ps at SS, TT, FF, slew 41.9 ps at TT (55.3 at SS, 37.6 at FF)
     - PASS, the same
   * - ``idle_power``
     - PASS, 1.601 of 18.655 mW, 8.6%
     - PASS, 1.914 of 22.363 mW, 8.6%
   * - ``views_timing``
     - PASS, every arc within 1.5 ps
     - PASS, the same
   * - Total (wall time)
     - 12 passed, 0 failed (13 min 6 s)
     - 12 passed, 0 failed (11 min 43 s)

At the grade's settings the release 1.2 block passes every own check. The halo figures do not depend on the period, and
the worst input (224.2 ps) is already inside 250 ps. Across the seams the row
keeps +384.9 ps of setup at 833 ps. The block's own setup at 833 ps is not
judged by any own check, and the grade's sign-off will judge it.

Fixes found by the runs
-----------------------

The first 1.2 GHz run failed ``idle_power`` with no activity:

.. code-block:: text

   FIGURE idle_end_ns 187018.7
   WINDOW idle cut_ps 187018662
   idle_activity: the netlist run ended with status 1

The bench prints its window edges to 0.1 ns and ends the run on the idle
window's last edge. At 1,000 ps every edge is a whole number of 0.1 ns, but at
833 ps the printed end lay 38 ps after the finish, so the window was never
closed. ``tests/idle_activity.cpp`` now closes the last window at the finish
when its printed end is at most 50 ps later. The bench also rounds its half
period to the 1 ps precision, so 833 ps runs at 834 ps (20,000 idle clocks
took 16,679.6 ns). ``tests/idle_power.tcl`` refuses a power report whose
clock period is more than 1 ps from the simulation's.

``tests/abutted_timing.tcl`` set ``clk_period 1000`` and no
``crossing_delay``, which ``constraints/crossings.sdc`` has needed since the
constraints took their figures from the grade. It now takes both from the
environment and fails when they are missing.

``tests/cases/vt_all_slvt.tcl`` stopped on release 1.2's block with
``[ERROR ODB-0368] Attempt to change master of dont_touch instance
spare_grid12_INVx2_1`` before the check could judge. The case now lifts the
spare cells' mark first.

Bad inputs
----------

Each changed check was run on release 1.2's ECO 1 block with a case from
``tests/cases/``:

.. list-table::
   :header-rows: 1

   * - Input
     - Check
     - Grade
     - Result
   * - ``halo_input_284ps.tcl``
     - ``halo_budget``
     - 1200
     - FAIL, ``halo_e_in_pixel[0]`` at 283.9 ps against 250 ps (slack -33.9 ps)
   * - ``halo_input_284ps.tcl``
     - ``halo_budget``
     - 1000
     - PASS, 283.9 ps inside 350 ps
   * - ``abutted_period_400.tcl``
     - ``abutted_timing``
     - 1000
     - FAIL at SS, setup -48.1 ps across the seams with the middle clocks 50 ps apart; hold at FF +31.3 ps
   * - ``clock_weak_leaf.tcl``
     - ``clock_tree`` at TT
     - 1000
     - FAIL, clock pin slew 108.6 ps against 54 ps, while skew (62.6 ps) stays inside 80 ps
   * - ``vt_all_slvt.tcl``
     - ``vt_mix``
     - 1000
     - FAIL, SLVT 98.96%, LVT 1.04% and RVT 0.00% beside it
   * - ``idle_clock_500.tcl``
     - ``idle_power``
     - 1000
     - FAIL, power reported at 500 ps over activity simulated at 1,000 ps
   * - activity of the 1.0 GHz run reused (``IDLE_REUSE``)
     - ``idle_power``
     - 1200
     - FAIL, power reported at 833 ps over activity simulated at 1,000 ps
   * - ``release_pin_faults.tcl``
     - ``pin_match_release``
     - either
     - FAIL, all three faults found: ``halo_e_out_valid`` 0.144 um higher, ``raw_valid`` before ``raw_line_start``, ``ring_in_data`` an output in the SS model
   * - a release folder without views
     - ``pin_match_release``
     - either
     - FAIL, cannot read its ``tamworth_rms.lef``
   * - ``views_port_faults.tcl``
     - ``pin_match_views``
     - either
     - FAIL, 24 of 25 pairs and 4 of 116 ports differ, as before the cases' file helpers were shared
   * - ``views_timing_model_edits.tcl``
     - ``views_timing``
     - 1000
     - FAIL at every corner (20.9 ps at SS, 25.0 ps at TT, two arcs missing at FF), as before
   * - ``eco1_rtl.patch``, then ``reset_xcheck_engine_gate.patch``
     - ``reset_xcheck``
     - either
     - FAIL, both patches applied in order and the bench did not pass
   * - ``CHECK_GRADE=1100``
     - ``own_checks.sh``
     - 1100
     - FAIL before any check, ``GRADE is 1000 or 1200, not 1100``

What was not checked
--------------------

- No routed block of the 1.2 GHz grade exists, so none of its figures are
  known. The runs above show only that the checks run at the grade's settings.
- The idle power bench finds its windows with the frozen RTL and testbench,
  not with the grade's patched copy. The netlist run must hit the same
  windows, so a patch that moved them would fail the check rather than pass
  it unseen.
- ``views_timing`` at 833 ps timed models written at 1,000 ps. Their arcs do
  not depend on the period, and the figures were equal.
- ``pin_match_release`` on ECO 1's hand-off compares files that are byte for
  byte the committed views, so its pass at both grades says only that both
  sides are read alike.
- ``make checks`` itself was only expanded (``make -n``), and ``make signoff``
  was not run.
