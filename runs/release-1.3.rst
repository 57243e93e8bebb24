Release 1.3
===========

Release 1.3 adds the 1.2 GHz speed grade, ``tamworth_rms_1200``, beside
release 1.2's 1.0 GHz block. The grade is release 1.2's function (the frozen
RTL with ECO 1's patch) synthesized on new base layers at a pixel clock of
0.833 ns, in the same outline and with the same pins, layers, port list and
pin order. Release 1.2's configurations, ``tamworth_rms`` (the base) and
``tamworth_rms_eco1`` (ECO 1), are built and signed off at the same commit
beside it.

.. image:: release-1.3-1200.png
   :width: 100%

The picture shows the grade's routed block colored by unit, from its closing
build (``make picture GRADE=1200 PICTURE_STAGE=6_final``).

How it was run
--------------

The closing runs came first. A clean clone of e3165ae ran ``make
signoff-1000`` (the 1.0 GHz chain: base, ECO 1, hand-off, both sign-offs, own
checks, floorplan check), which passed with both records unchanged, so
``runs/signoff.csv`` and ``views/`` stood. The grade's closing build
(:doc:`grade-1200`) ran its hand-off, its own checks and ``signoff run
signoff/tamworth_rms_1200.toml -j 5 --record``; ``make release-views
GRADE=1200`` copied its views into ``views/1200``, and the views, the
``[[rebuilt]]`` entries and the record were committed as 9669119.

The release run then took a clean clone of exactly 9669119, with the build
folder an empty folder under ``/var/cache``:

.. code-block:: text

   make signoff NUM_CORES=10
   signoff run signoff/tamworth_rms.toml -j 5 --release --out build/signoff/release/tamworth_rms
   signoff run signoff/tamworth_rms_eco1.toml -j 5 --release --out build/signoff/release/tamworth_rms_eco1
   signoff run signoff/tamworth_rms_1200.toml -j 5 --release --out build/signoff/release/tamworth_rms_1200

``make signoff`` ended with exit 0 in 2 h 27 min 33 s, and left no
committed file changed (``git status`` clean). Its verdicts:

.. code-block:: text

   SIGNOFF PASS tamworth_rms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tamworth_rms_eco1: 31 passed; not applicable: antenna, levels, faults
   checks: grade 1000, 11 passed, 0 failed
   78 checks, 0 failed
   floorplan check passed
   SIGNOFF PASS tamworth_rms_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   checks: grade 1200, 12 passed, 0 failed

The ``--release`` runs, on the same build:

.. code-block:: text

   SIGNOFF PASS tamworth_rms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tamworth_rms_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tamworth_rms_1200: 30 passed; not applicable: frozen, antenna, levels, faults

Each compared its figures with ``runs/signoff.csv`` (``record``, 22 of 22
items in each); ECO 1 also compared its rebuilt views (14 of 14) and its
frozen base (13 of 13), and the grade its rebuilt views (14 of 14). Nothing
was pending: ``signoff/pending`` is empty. The grade's sign-off figures are
the closing build's, digit for digit:

.. code-block:: text

   figures: ... synth_cells=35668 die_area_um2=59720 core_area_um2=57499 cell_area_um2=5685.8
   wire_length_um=4.2528e+05 power_mw=38.894 period_ns=0.833 setup_slack_ns=0.004299
   hold_slack_ns=0.002683 timed_endpoints=31399 exceptions=8 excepted_endpoints=1120 max_delays_ns=0.833

The two chains of ``make signoff`` ran side by side on the 15 cores. The
``--release`` runs of the base and of ECO 1 started while the grade's chain
was still running, each as soon as its configuration's build was complete,
at 5 threads.

=================================  ===================  ========================
Step (wall time)                   1.0 GHz, 10 threads  1.2 GHz grade, 5 threads
=================================  ===================  ========================
Synthesis to GDS (flow logs' sum)  55 min 4 s           98 min 3 s
ECO 1 (``make eco1``, 4 threads)   9 min 54 s           n/a
Patched RTL's synthesis            1 min 26 s           n/a
Hand-off                           15 min 59 s          15 min 37 s
Sign-off of the base               12 min 1 s           n/a
Sign-off of ECO 1 or of the grade  12 min 6 s           20 min 22 s
Own checks (and floorplan check)   13 min 30 s          12 min 41 s
Chain                              2 h 0 min 45 s       2 h 27 min 33 s
=================================  ===================  ========================

The grade's chain sets the time of ``make signoff``. Its detailed route and
fill stage took 30 min 45 s and 39 min 29 s here against 28 min 23 s and
37 min 5 s in its closing build, at the same thread count, because the base's
chain ran beside it. The figures are the same.


The two grades
--------------

The 1.0 GHz column is release 1.2's ECO 1 block; the 1.2 GHz column is the
grade. Slacks, power, slew, IR drop and area are the sign-offs'; the
Vt mix, the tree, idle and busy power, the halo links and the seams are the
own checks'; leakage comes from ``make power-split`` and the hold buffers from
``flow/hold_classes.tcl``. The 1.0 GHz figures are release 1.2's (release run
of b4a6bb6; leakage and hold buffers from its closing build, the slacks at SS
and FF besides the worst from the clean clone of e3165ae, which gave the same
worst slacks); the grade's are its closing build's. The release run repeated the grade's sign-off figures and own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.2 GHz
   * - Pixel clock
     - 1.000 ns
     - 0.833 ns
   * - Setup, SS / FF (func)
     - +49.9 ps / +243.9 ps
     - +4.3 ps / +143.1 ps
   * - Hold, SS / FF (func)
     - +34.3 ps / +5.7 ps
     - +25.4 ps / +2.7 ps
   * - Vt mix: SLVT, LVT, RVT
     - 0.82%, 1.04%, 98.14%
     - 8.13%, 1.11%, 90.76%
   * - Cells at synthesis (sign-off's ``size``)
     - 35,668
     - 35,668
   * - Standard cells routed, with and without the 544 spares
     - 37,968 and 37,424
     - 37,977 and 37,433
   * - Standard-cell area, without and with the spares
     - 5,653.9 and 5,710.4 um2
     - 5,629.3 and 5,685.8 um2
   * - Standard cells over the workload, TT
     - 13.81 mW
     - 16.68 mW
   * - Energy a pixel, standard cells
     - 13.81 pJ
     - 13.89 pJ
   * - Full load (busy), standard cells
     - 18.655 mW
     - 22.577 mW
   * - Idle, standard cells
     - 1.601 mW, 8.6%
     - 1.914 mW, 8.5%
   * - Standard-cell leakage, SS
     - 0.172 mW
     - 0.471 mW
   * - Block with the SRAMs, workload, TT
     - 32.53 mW
     - 38.89 mW
   * - Clock insertion to the flops, SS / TT / FF
     - 299.3 / 224.9 / 185.8 ps
     - 310.8 / 234.3 / 195.5 ps
   * - Clock skew with the SRAM pins, SS / TT / FF
     - 54.9 / 42.6 / 37.2 ps
     - 68.5 / 53.6 / 48.2 ps
   * - Clock pin slew, TT
     - 41.9 ps
     - 48.7 ps
   * - Hold buffers
     - 480
     - 574
   * - Static IR drop, VDD / VSS
     - 0.38% / 0.35%
     - 0.47% / 0.40%
   * - Halo links inside the block, outputs / inputs, SS
     - 169.0 / 224.2 ps
     - 189.7 / 218.5 ps
   * - Three instances abutted, setup SS / hold FF
     - +551.9 / +31.3 ps
     - +369.5 / +17.9 ps
   * - Run time to GDS, release run
     - 55 min 4 s at 10 threads (base)
     - 98 min 3 s at 5 threads (92 min 6 s in the closing build)

Worst path of each class at SS, on the routed block with the sign-off's SS
parasitics and the built tree (``make timing`` with ``TIMING_ODB`` and
``TIMING_SPEF``; its worst slack equals the sign-off's in both grades):

==================================  ===============================================  ===============================================
Class                               1.0 GHz                                          1.2 GHz
==================================  ===============================================  ===============================================
SRAM read into ``read_stage``       +401.8 ps                                        +214.7 ps
SRAM inputs                         +201.0 ps                                        +138.8 ps
Window into the operand selects     +95.9 ps                                         +34.6 ps
Reconstruction adder trees          +69.1 ps                                         +18.8 ps
Reconstruction into homogeneity     +87.9 ps                                         +27.3 ps
Homogeneity difference              +49.9 ps (``g_hyp[2]``, ``neighbor[81]`` to      +28.1 ps (``g_hyp[0]``, ``neighbor[105]`` to
                                    ``difference[85]``), the block's worst           ``difference[109]``)
Homogeneity threshold compare       +61.1 ps                                         +30.0 ps
Into the select registers           +60.2 ps                                         +4.6 ps, from ``u_reset_sync_pixel.u_second``
Worst path                          +49.9 ps, the homogeneity difference above       +4.3 ps, ``u_sequencer.fetch_word[8]`` to
                                                                                     ``u_line_store.read_stage[149]``
==================================  ===============================================  ===============================================

The 1.0 GHz column was read on the ECO 1 block of the clean clone of e3165ae,
the grade's on its closing build. Port paths are left out of this table,
because their budgets refer to the registers' mean clock arrival; the
sign-off judges them (worst output setup at SS: +60.3 ps in the grade).

Failed runs
-----------

- The grade's first fill stage (commit 45f7a17) stopped with an error after
  three rounds of the corner repair, which left the same 2 corners in rounds
  2 and 3. The repair now routes once and lists what remains (92c28d8), and
  the stage ran again from the routed database (:doc:`grade-1200`).
- The sign-off of the grade's closing build without ``[[rebuilt]]`` views and
  before ``--record`` failed its ``rebuilt`` and ``record`` checks, as it
  must; every other check passed. It was run to read the figures while the
  hand-off was written.
- ``make timing`` on a routed database crashed (signal 11) when it reported
  paths from path objects that an earlier report had freed, and then stopped
  on a start point that is a port (``STA-0511``); both were mended before its
  figures were used.

What was not checked
--------------------

- The sign-off does not analyze crosstalk, and release 1.2's clock coupling
  bound was not rerun on the grade, whose setup at SS (+4.3 ps) and hold at FF
  (+2.7 ps) leave little room.
- The SRAM paths and power rest on the macro's typical-only view and the
  specification's fixed power per SRAM; they are estimates.
- A 1.0 GHz block beside a grade instance was not timed; the seams were timed
  with three grade instances and, in release 1.2, with three 1.0 GHz blocks.
- The grade's corner repair skipped 3 corners on nets with bus indices, whose
  escaped names it did not find; 5 corners of two nets 19.7 nm apart remain
  in the grade (29 in release 1.2's base), which neither the deck nor the
  sign-off judges (:doc:`rule_check`).
- The north input's routed slack was not read on its own; it is among the
  sign-off's setup paths, whose worst is +4.3 ps.
