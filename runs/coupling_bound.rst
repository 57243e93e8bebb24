Crosstalk bound
===============

The sign-off extracts the routed block and grounds every coupling capacitor
once, as if every neighbor of a net were quiet, and it analyzes no crosstalk.
A neighbor that switches the same way as the victim during its edge acts like
no coupling, and one that switches the other way acts like twice the
coupling. ``make coupling-bound`` times a routed block under that bound. Every
early path sees its wires with the coupling removed and every late path sees
the coupling doubled. A hold check therefore takes its launching clock and its
data early and its capturing clock late, and a setup check the reverse. The
common part of the two clock paths is removed by CRPR, so only the branches
apart count. The bound assumes that every neighbor switches at the worst time
and in the worst direction, so it is far more pessimistic than any real
switching pattern. It shows where the block has no margin for crosstalk, not a
slack that silicon will see.

Running the check
-----------------

You run the check on any routed block:

.. code-block:: text

   make coupling-bound BOUND_ODB=build/eco1/flow/results/6_final.odb \
     BOUND_OUT=build/eco1/coupling_bound NUM_CORES=5
   make coupling-bound GRADE=1200 BOUND_ODB=build/1200/flow/results/6_final.odb \
     BOUND_OUT=build/1200/coupling_bound BOUND_LIMIT_PS=0 NUM_CORES=5

``GRADE`` sets the pixel clock period of the constraints, and the check stops
when the block's ``clock_period.txt`` names another period. ``BOUND_NETLIST``
names the netlist of the abutted row, by default ``6_final.v`` beside the
database. ``BOUND_OUT`` is emptied first, but only when an earlier run of the
check made it. ``make signoff-1000`` runs the check on ECO 1's hand-off block
without a limit, and ``make signoff-1200`` on the grade's with a limit of 0.
A failure sets the chain's status as the other steps do.

``flow/coupling_bound.tcl`` runs these sessions, each in a process of its own.
It uses the extraction, the coupling scaler and the annotation check of
``flow/coupled_parasitics.tcl``, which the clock coupling study
(:doc:`clock_coupling`) uses too.

=======================  ====================================================  ==============================
Session                  Parasitics                                            Port delays count from
=======================  ====================================================  ==============================
``extract``              OpenRCX with the kit's rules, coupling threshold 0
``double``               a copy with every coupling capacitor doubled
``reference_SS_func``    the extraction read once                              the sign-off's reference register
``nominal_SS_func``      the extraction read once                              the nominal mean clock arrival
``bound_SS_func``        no coupling early, the doubled copy late              the nominal mean clock arrival
``seams_nominal``        three abutted instances, the extraction read once     no port delays
``seams_bound``          three abutted instances, no coupling early, doubled   no port delays
                         late
=======================  ====================================================  ==============================

The three timing sessions run at SS and FF in ``func`` (``constraints/func.sdc``)
and ``shift`` (``constraints/shift.sdc``), twelve sessions in all. Each reads
the kit's Liberty of its corner through ``tests/corner_liberty.tcl``, with the
clock gates' ungated copies in ``shift``, sets ``::clock_tree_built`` before
the constraints, propagates the clocks and times setup and hold. The sessions
run side by side, one thread each and as many at once as ``NUM_CORES``, in two
rounds: the reference sessions, the copy and the nominal seams, then the rest.
A run takes about 7 minutes at 4 threads on either block.

Reading the bound
-----------------

Two behaviors of OpenSTA's ``read_spef`` decide how the bound is read:

- ``-coupling_reduction_factor`` acts as 0 or 1. A factor of 0 removes the
  coupling, and every other factor, 2 included, keeps it once. Read as
  ``read_spef -max -coupling_reduction_factor 2``, ECO 1's clock nets hold
  2,088.0 fF of wire on the late side, their nominal figure. The late side
  therefore reads a copy of the extraction in which every coupling capacitor
  is doubled, with the factor left at 1, and the clock nets then hold
  2,819.0 fF. Read with the factor of 2, the block's setup at SS read +42.9 ps
  against +49.2 ps nominal and -137.7 ps under the real bound, so a session
  that relies on the factor bounds the early side only.
- A ``read_spef -min`` or ``-max`` replaces what an earlier read gave that
  side, with ``-path`` or without, and ``report_parasitic_annotation`` sees
  only the late side. The bound therefore reads its two sets by name
  (``-name early -coupling_reduction_factor 0`` and ``-name late``) and makes
  one scene of them with ``define_scene``. Each set is checked by its name,
  and the three instances of the abutted row add up within a name.

Every bound session sums the wire capacitance of the clock nets on both sides
and fails unless the early side is below the nominal figure, the late side
above it, and the two differ from it by the same amount. It also notes the
early and late arrival of the reference register of ``clk``:

====================  ======================  ==================  ==================
ECO 1's block         Clock wire, early/late  Reference register  Reference register
                      (fF)                    at SS, early/late   at FF, early/late
                                              (ps)                (ps)
====================  ======================  ==================  ==================
Nominal               2,088.0 / 2,088.0       253.34 / 295.99     156.19 / 179.90
Bound                 1,357.0 / 2,819.0       232.53 / 317.28     143.67 / 193.07
====================  ======================  ==================  ==================

Over the whole block the extraction holds 40.9 pF of coupling (686,364
capacitors, each listed under both of its nets) against 30.0 pF to ground,
so doubling the coupling adds 58% to the wire capacitance of the late paths.

Ports
-----

The constraints give every port's delay from the mean clock arrival at the
registers. ``at_mean_arrival`` in the sign-off's ``sdc.tcl`` names the
register nearest that mean as a ``-reference_pin``. OpenSTA takes that
register's arrival on the data's side of the check, late in setup and early
in hold, with no CRPR against the capturing register. An input is then
harder and an output kinder than against the mean by the register's own
derate, and under the bound by that register's coupling too, on a branch that
the outside never shares. The outside of a port is a neighbor instance or the
chip, whose clock does not run on this block's wires.

The check therefore keeps the outside of every port at the nominal mean
arrival of its clock, as a number for each corner and mode. The reference
session measures ``mean_clock_arrival`` of ``clk`` and ``ring_clk`` with the
nominal parasitics. The nominal and bound sessions replace ``at_mean_arrival``
each time the sign-off's file is sourced (an execution trace on ``source``),
and wrap ``set_input_delay`` and ``set_output_delay`` so that the number is
added to every input delay and taken from every output delay. No reference
pin is ever set, so none is deleted, which crashes OpenSTA. The constraint
files are read unchanged, with their uncertainty and every crossing exception.
The numbers used:

=====  ==========  ==============  ===================  ==============  ===================
Grade  Corner      ``clk`` (ps)    Reference register   ``ring_clk``    Reference register
                                   early/late (ps)      (ps)            early/late (ps)
=====  ==========  ==============  ===================  ==============  ===================
1000   SS          274.66          -21.32 / +21.32      151.79          -10.92 / +10.91
1000   FF          168.05          -11.86 / +11.85      96.18           -6.72 / +6.26
1200   SS          274.97          -21.81 / +21.82      153.22          -10.78 / +11.03
1200   FF          168.46          -12.37 / +12.37      95.82           -6.61 / +6.26
=====  ==========  ==============  ===================  ==============  ===================

Both modes give the same numbers. The bound's own mean arrival lies within
0.3 ps of the nominal one, because removing and doubling the coupling move
the early and late arrivals about equally. The reference register's arrivals
move apart by 21 ps each way at SS (232.53 and 317.28 ps against a mean of
274.66 ps on ECO 1's block), which the reference pin would have put on every
port.

Every run proves the port treatment. The reference and nominal sessions read
the same parasitics and differ only at the ports, so each port path end with
the same startpoint in both must move by exactly its reference register's
offset: an input by the late offset in setup and the early one in hold, an
output by the same amount the other way. The check fails if any path end
moves by more than 0.05 ps otherwise. On ECO 1's block in ``func`` at SS every
raw and halo input moved by +21.32 ps, every Bayer and halo output by
-21.32 ps, and the ring ports by 10.91 to 10.92 ps, and so at every corner and
in both modes.

Seams
-----

``tests/abutted_timing.tcl`` joins three instances pin to pin and times the
links across both seams with the middle instance's clocks on time, 50 ps late
and 50 ps early, setup at SS and hold at FF. The check runs it once nominal
and once under the bound (``ABUTTED_SPEF_MAX`` names the doubled copy). Under
the bound each instance takes the parasitics without coupling early and the
doubled copy late, and the stitched seam nets carry their coupling scaled by 0
and by 2 in two files of their own. ``ABUTTED_LIMIT_PS=none`` lets the test
report without judging, and the check judges its figures.

Classes
-------

Each path end is put in the first class that its startpoint and endpoint fit.
An endpoint can end paths of several groups (a register behind a raw input
also ends a reset path in ``shift``), and each such path end is counted.

================  ==========================================================================
Class             Path ends
================  ==========================================================================
North inputs      from ``raw_*``
South outputs     to ``bayer_*``
Halo inputs       from ``halo_w_in_*`` and ``halo_e_in_*``
Halo outputs      to ``halo_w_out_*`` and ``halo_e_out_*``
Ring ports        from ``ring_in_*``, to ``ring_out_*``
Reset inputs      from ``rst_n`` and ``ring_rst_n``, a max delay without a hold check, which
                  in ``shift`` reaches every register through ``test_mode``
Scan links        to the SI pin of a scan flop, from ``scan_in``, to ``scan_out``
SRAM inputs       to any pin of a ``fakeram7_256x256``
SRAM read select  to ``u_line_store.read_stage``, from the bank select and capture enable of
                  ``u_sequencer`` (``fetch_word[8]`` has 58 then 64 loads), the SRAMs'
                  read data, or the register itself through its enable
Clock-gate        to the ENA pin of the eleven clock gates (engine, line store, four bank
enables           SRAMs, five hypothesis SRAMs)
Arithmetic        every other register to register, the clock-domain crossings included
================  ==========================================================================

A path end from or to any other port (``scan_en`` and ``test_mode`` are held
by case analysis and start none) fails the check. Every class must hold path
ends at every corner, in both modes and in both checks, except the reset
inputs in hold.

Failure rules
-------------

The check fails when a session crashes, exits with an error or runs past 30
minutes (``BOUND_TIMEOUT_MINUTES``), when a corner, mode or session leaves no
endpoints or figures, when a line of a session's endpoints does not parse or
its file does not end with its count, when a path end fits no class or a class
is empty, when a net with loads has no parasitics in a set (the tree's dummy
loads and the SRAMs' unused outputs drive nothing and may be left out), when
the clock wires of the bound do not show the coupling removed and doubled,
when a port path end moves by more than its reference register's offset, and
when the seams give fewer than three offsets at a corner. With
``BOUND_LIMIT_PS``, every class figure below the limit fails it: setup and
hold, at SS and FF, in both modes, in the reference, nominal and bound
sessions, and the seams. Without a limit the check writes its figures and
passes once it ran completely.

The table goes to ``coupling_bound.txt`` in ``BOUND_OUT`` and to the console,
with ``FIGURE`` lines: ``bound_setup_ss_func_ps``, ``bound_hold_ff_func_ps``
and the like for each variant, check, corner and mode, with ``_tns_ps`` and
``_negative`` beside them, ``bound_hold_ff_func_sram_inputs_ps`` and the like
for each class, and ``seams_bound_hold_ff_ps`` for the seams.

Bad inputs
----------

``tests/cases/coupling_bound_missing_net.tcl`` takes one driven net out of the
extraction. On ECO 1's block every reference session stopped:

.. code-block:: text

   make coupling-bound BOUND_ODB=build/eco1/flow/results/6_final.odb BOUND_OUT=build/eco1/coupling_bound_missing_net \
     BOUND_CASE=tests/cases/coupling_bound_missing_net.tcl NUM_CORES=4
   coupling_bound: case: removed the net _19844_, 748 bytes, from .../coupling_bound_missing_net/routed.spef
   coupling_bound: reference_SS_func: 0 drivers partly annotated, 1 driven nets not annotated (_44959_/Y first)
   coupling_bound: check: 4 sessions failed: reference_FF_func, reference_SS_shift, reference_SS_func, reference_FF_shift
   coupling_bound: FAIL

``tests/cases/coupling_bound_limit_20.tcl`` judges ECO 1's block against
20 ps. The run listed 48 figures below it, the seams' last:

.. code-block:: text

   make coupling-bound BOUND_ODB=build/eco1/flow/results/6_final.odb BOUND_OUT=build/eco1/coupling_bound_limit \
     BOUND_CASE=tests/cases/coupling_bound_limit_20.tcl NUM_CORES=4
   coupling_bound: case: limit 20 ps
   coupling_bound: bound func FF hold sram_inputs -24.7 ps at g_hyp[4].u_homog.u_sram.u_macro/wd_in[206]
   coupling_bound: bound seams FF hold at +50 ps 11.0 ps
   coupling_bound: bound seams FF hold at -50 ps 11.0 ps
   coupling_bound: check: 48 class figures below the limit of 20 ps
   coupling_bound: FAIL

The grade's run at its limit of 0 fails the same way, with 29 figures below
it, three of them without the bound:

.. code-block:: text

   coupling_bound: reference func SS setup read_select -4.9 ps at u_line_store.read_stage[149]$_DFFE_PP_/D
   coupling_bound: nominal func FF hold halo_outputs -0.6 ps at halo_w_out_valid
   coupling_bound: bound seams FF hold at +50 ps -7.3 ps
   coupling_bound: check: 29 class figures below the limit of 0 ps
   coupling_bound: FAIL

First figures
-------------

Both runs used the check at commit 39aa01b on 2026-12-23 at 4 threads. The
blocks were release 1.3's builds at commit 6ef8c9e: ECO 1's hand-off block
(``build/eco1/flow/results/6_final.odb``, no limit, PASS in 6.7 minutes) and
the 1.2 GHz grade (``build/1200/flow/results/6_final.odb``, limit 0, FAIL with
29 figures below it in 7.2 minutes). Two runs of ECO 1's block gave the same
245 figures.

The reference sessions reproduce the sign-off when they read its parasitics:
given ``6_final.spef`` of the flow, which the tool extracts at its default
coupling threshold as the sign-off does, they read setup +49.893 ps at SS and
hold +5.680 ps at FF on ECO 1's block and +4.299 ps and +2.683 ps on the grade,
the sign-off's figures. With every coupling capacitor kept they read:

==========================  ==========  ==========  ==========  ==========
Worst slack (ps), ``func``  ECO 1       ECO 1       Grade       Grade
                            setup, SS   hold, FF    setup, SS   hold, FF
==========================  ==========  ==========  ==========  ==========
Sign-off                    +49.9       +5.7        +4.3        +2.7
Reference, threshold 0      +49.2       +6.1        -4.9        +2.7
Nominal                     +49.2       -0.6        -4.9        -0.6
Bound                       -137.7      -24.7       -234.3      -36.4
Bound seams                 +517.2      +11.0       +330.6      -7.3
==========================  ==========  ==========  ==========  ==========

The grade's worst path, ``u_sequencer.fetch_word[8]`` to
``u_line_store.read_stage[149]``, loses 9.2 ps to the small coupling
capacitors that the default threshold leaves out, and misses by 4.9 ps before
any bound. The nominal port treatment takes hold at FF below zero on both
blocks at ``ring_out_shift`` (ECO 1) and ``halo_w_out_valid`` (the grade),
because the sign-off's reference registers gave those outputs 6.7 ps (ring
clock) and 12.4 ps of their own derate. Under the bound, ECO 1's worst setup path
(``g_hyp[4].u_homog.threshold_copy[3]`` to ``g_hyp[0].u_homog.similar[7]``)
has a data path 165.5 ps longer, a launching clock 24.6 ps later and a
capturing clock 21.6 ps earlier, of which CRPR returns 17.6 ps.

ECO 1's block in ``func``, worst slack by class (ps), nominal and under the
bound, with the path ends below zero under the bound and their total:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, SS, nominal
     - Bound
     - Negative, TNS
     - Worst setup endpoint under the bound
     - Hold, FF, nominal
     - Bound
     - Negative, TNS
     - Worst hold endpoint under the bound
   * - North inputs
     - +207.1
     - +87.0
     - 0
     - ``u_input.pixel[0]/D`` from ``raw_valid``
     - +39.6
     - -11.7
     - 3, -17.5
     - ``u_input.pixel[9]/D`` from ``raw_pixel[9]``
   * - South outputs
     - +231.7
     - +158.8
     - 0
     - ``bayer_line_start`` from ``u_select.bayer_line_start/QN``
     - +78.7
     - +52.0
     - 0
     - ``bayer_pixel[2]`` from ``u_select.bayer_pixel[2]/QN``
   * - Halo inputs
     - +146.7
     - +123.9
     - 0
     - ``u_halo.east_pin_pixel[0]/D`` from ``halo_e_in_pixel[0]``
     - +29.7
     - +16.3
     - 0
     - ``u_halo.east_pin_pixel[4]/D`` from ``halo_e_in_pixel[4]``
   * - Halo outputs
     - +159.5
     - +137.9
     - 0
     - ``halo_w_out_pixel[6]`` from ``u_halo.halo_w_out_pixel[6]/QN``
     - -0.1
     - -12.0
     - 22, -237.2
     - ``halo_e_out_pixel[0]`` from ``u_halo.halo_e_out_pixel[0]/QN``
   * - Ring ports
     - +4763.3
     - +4756.9
     - 0
     - ``u_ring.entry_data/D`` from ``ring_in_data``
     - -0.6
     - -7.0
     - 2, -14.0
     - ``ring_out_shift`` from ``u_ring.ring_out_shift/QN``
   * - Reset inputs
     - +888.4
     - +840.2
     - 0
     - ``_49775_/A2`` from ``ring_rst_n``
     - none
     - none
     - none
     - none
   * - Scan links
     - +469.8
     - +423.6
     - 0
     - ``scan_out[11]`` from ``g_hyp[3].u_recon_newest.g_full.first[4]/QN``
     - +6.3
     - -17.4
     - 47, -342.7
     - ``u_window.vertical[62]/SI`` from ``u_select.bayer_line_start/QN``
   * - SRAM inputs
     - +196.1
     - +39.4
     - 0
     - ``g_hyp[0].u_homog.u_sram.u_macro/we_in`` from ``g_hyp[3].u_homog.sram_write/QN``
     - +18.2
     - -24.7
     - 272, -2339.8
     - ``g_hyp[4].u_homog.u_sram.u_macro/wd_in[206]`` from ``g_hyp[4].u_homog.newest[30]/QN``
   * - SRAM read select
     - +101.5
     - -100.2
     - 21, -753.2
     - ``u_line_store.read_stage[132]/D`` from ``u_sequencer.fetch_word[8]/QN``
     - +34.0
     - +10.7
     - 0
     - ``u_line_store.read_stage[1]/D`` from ``u_sequencer.read_capture/QN``
   * - Clock-gate enables
     - +206.5
     - +50.4
     - 0
     - ``u_line_store.g_bank[2].u_sram.u_clock_gate.u_cell/ENA`` from ``u_reset_sync_pixel.u_second/QN``
     - +97.1
     - +76.2
     - 0
     - ``u_line_store.u_clock_gate.u_cell/ENA`` from ``u_sequencer.store_clock_enable/QN``
   * - Arithmetic
     - +49.2
     - -137.7
     - 45, -1737.5
     - ``g_hyp[0].u_homog.similar[7]/D`` from ``g_hyp[4].u_homog.threshold_copy[3]/QN``
     - +8.2
     - -18.8
     - 62, -308.3
     - ``u_select.bayer_pixel[6]/D`` from ``u_select.pad[176]/QN``

The grade in ``func``:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, SS, nominal
     - Bound
     - Negative, TNS
     - Worst setup endpoint under the bound
     - Hold, FF, nominal
     - Bound
     - Negative, TNS
     - Worst hold endpoint under the bound
   * - North inputs
     - +153.3
     - +57.7
     - 0
     - ``u_input.pixel[1]/D`` from ``raw_pixel[1]``
     - +24.8
     - -26.0
     - 6, -100.4
     - ``u_input.pixel[9]/D`` from ``raw_pixel[9]``
   * - South outputs
     - +74.9
     - +9.1
     - 0
     - ``bayer_pixel[1]`` from ``u_select.bayer_pixel[1]/QN``
     - +87.1
     - +57.1
     - 0
     - ``bayer_pixel[6]`` from ``u_select.bayer_pixel[6]/QN``
   * - Halo inputs
     - +52.6
     - +27.7
     - 0
     - ``u_halo.west_pin_pixel[8]/D`` from ``halo_w_in_pixel[8]``
     - +15.1
     - -0.2
     - 2, -0.2
     - ``u_halo.east_pin_pixel[1]/D`` from ``halo_e_in_pixel[1]``
   * - Halo outputs
     - +39.5
     - +12.3
     - 0
     - ``halo_e_out_pixel[7]`` from ``u_halo.halo_e_out_pixel[7]/QN``
     - -0.6
     - -14.6
     - 22, -171.2
     - ``halo_w_out_valid`` from ``u_halo.halo_w_out_valid/QN``
   * - Ring ports
     - +4702.6
     - +4695.4
     - 0
     - ``ring_out_shift`` from ``u_ring.ring_out_shift/QN``
     - +8.6
     - +4.4
     - 0
     - ``ring_out_data`` from ``u_ring.ring_out_data/QN``
   * - Reset inputs
     - +731.8
     - +717.8
     - 0
     - ``_49432_/B`` from ``rst_n``
     - none
     - none
     - none
     - none
   * - Scan links
     - +305.6
     - +261.1
     - 0
     - ``scan_out[7]`` from ``u_select.pad[40]/QN``
     - +6.4
     - -33.8
     - 56, -414.1
     - ``u_input.bypass_line_start/SI`` from ``u_window.diagonal_135[68]/QN``
   * - SRAM inputs
     - +138.9
     - -24.4
     - 7, -79.8
     - ``g_hyp[4].u_homog.u_sram.u_macro/addr_in[2]`` from ``g_hyp[1].u_homog.sram_address[2]/QN``
     - +19.8
     - -25.9
     - 337, -2828.4
     - ``g_hyp[4].u_homog.u_sram.u_macro/wd_in[9]`` from ``g_hyp[4].u_homog.newest[121]/QN``
   * - SRAM read select
     - -4.9
     - -234.3
     - 175, -11718.2
     - ``u_line_store.read_stage[149]/D`` from ``u_sequencer.fetch_word[8]/QN``
     - +35.3
     - +10.5
     - 0
     - ``u_line_store.read_stage[71]/D`` from ``u_sequencer.read_capture/QN``
   * - Clock-gate enables
     - +107.3
     - -48.9
     - 3, -80.7
     - ``u_line_store.g_bank[3].u_sram.u_clock_gate.u_cell/ENA`` from ``u_reset_sync_pixel.u_second/QN``
     - +117.6
     - +88.2
     - 0
     - ``u_line_store.g_bank[0].u_sram.u_clock_gate.u_cell/ENA`` from ``u_sequencer.sram_access[0]/QN``
   * - Arithmetic
     - +1.3
     - -146.2
     - 350, -13884.6
     - ``g_hyp[3].u_homog.sram_access/D`` from ``u_reset_sync_pixel.u_second/QN``
     - +5.1
     - -36.4
     - 36, -291.3
     - ``u_select.bayer_pixel[4]/D`` from ``u_select.pad[174]/QN``

The other two checks in ``func``, nominal and under the bound (ps):

.. list-table::
   :header-rows: 1

   * - Class
     - ECO 1 setup, FF
     - ECO 1 hold, SS
     - Grade setup, FF
     - Grade hold, SS
   * - North inputs
     - +398.6 / +344.6
     - +97.4 / +10.1
     - +267.7 / +234.6
     - +77.4 / -15.7
   * - South outputs
     - +382.7 / +346.9
     - +170.3 / +117.0
     - +210.6 / +177.1
     - +176.1 / +119.5
   * - Halo inputs
     - +255.7 / +242.0
     - +94.6 / +72.2
     - +155.3 / +141.3
     - +72.1 / +45.5
   * - Halo outputs
     - +256.4 / +243.2
     - +61.7 / +38.2
     - +144.0 / +128.5
     - +63.3 / +37.8
   * - Ring ports
     - +4876.9 / +4872.2
     - +58.8 / +48.9
     - +4844.2 / +4839.9
     - +85.8 / +78.8
   * - Reset inputs
     - +945.2 / +926.0
     - none
     - +779.4 / +772.2
     - none
   * - Scan links
     - +621.2 / +601.7
     - +34.6 / -17.0
     - +456.6 / +434.8
     - +25.4 / -23.3
   * - SRAM inputs
     - +528.7 / +439.3
     - +94.6 / +22.2
     - +372.2 / +281.9
     - +94.1 / +9.1
   * - SRAM read select
     - +537.4 / +445.7
     - +93.5 / +46.9
     - +388.1 / +307.8
     - +95.0 / +45.2
   * - Clock-gate enables
     - +542.1 / +435.5
     - +186.4 / +145.6
     - +405.5 / +304.3
     - +214.4 / +169.7
   * - Arithmetic
     - +473.0 / +349.0
     - +38.9 / -3.1
     - +353.3 / +274.7
     - +35.1 / -19.3

In the SRAM read select class under the bound at SS, 175 of the grade's 200
path ends are negative (TNS -11,718.2 ps), and 350 arithmetic path ends
(TNS -13,884.6 ps). In ``shift`` the hold figures equal those of ``func``,
every setup figure keeps over 7 ns except the reset inputs (grade: +58.3 ps
nominal and -66.4 ps bound at SS, 53 negative, at
``u_sequencer.sram_access[3]`` from ``rst_n``; ECO 1: +184.3 and +34.8 ps) and
the register paths (grade +581.3 and +517.0 ps). ``coupling_bound.txt`` holds
every corner, mode and class with its endpoint, negative count and TNS.

What was not run or judged
--------------------------

- The bound is the worst case of every neighbor switching against the victim
  at the same moment and rate. No timing windows rule neighbors out, and a
  neighbor with a faster edge can couple more than twice its capacitance.
  OpenSTA has no crosstalk analysis.
- The kit has one set of extraction rules, so SS and FF read the same
  extraction, as in the sign-off.
- TT was not timed, and the seams are timed in ``func`` only, setup at SS and
  hold at FF, as ``tests/abutted_timing.tcl`` does.
- Paths through the SRAMs rest on the typical-only SRAM view and are
  estimates, as in the sign-off.
- A session stopped at its time limit is ended by its process id. The
  abutted test's own child sessions are not ended with it.
