Integration notes
=================

Tamworth-RMS (``tamworth_rms``) is one arrayable block, 345.6 um wide and
172.8 um tall. Eight instances stand side by side in one row, each owning
2,040 columns, and neighbors connect pin to pin at the abutment. This note
gives what you need to place, clock, power, reset, test and time the row. The
ports and their cycle timing are in the interface specification
(:doc:`interface`).

Each figure names the build that produced it. The 1.0 GHz block and the
1.2 GHz grade that you receive are those of release 1.3.3
(``runs/release-1.3.3.rst``), built from ECO 1's patched RTL with the
reset-pair mend and signed off; their hand-off folders and the committed views
in ``views/`` and ``views/1200/`` come from that build. Figures marked
release 1.2 build come from the ECO 1 block of commit b4a6bb6 (``runs/release-1.2.rst``), release 1.3 from the grade of
commit 9669119 (``runs/release-1.3.rst``), and release 1.1 build from the
``make signoff`` build of commit cda844a (``runs/release-1.1.rst``). Figures of
earlier builds were not measured again on the later blocks, whose ports, pins,
outline and power grid are unchanged, and whose clock trees, placement and
timing are new. The closing build is the release 1.0 block: the ``make
signoff`` build whose stages up to detailed routing ran at commit 55ca43f and
whose ECO round ran at commit 5839624 (``runs/closing.rst``), which the
release 1.0 build (commit 4935f63, ``runs/release-1.0.rst``) repeated byte for
byte. The release-2 build is the second rebuild from a clean checkout, of
commit 4019230 (``runs/release2.rst``).

Speed grades
------------

The block comes in two speed grades, the 1.0 GHz block and the 1.2 GHz grade,
both of release 1.3.3 and signed off. Both have one
outline, one pin list in one order, the same pins on the same layers, the same
supply straps and the same function (release 1.2's, with ECO 1 and the
reset-pair mend), so either can stand in any slot of the row. Everything else
in this note is the 1.0 GHz block's unless a paragraph names the grade.

=====================  ===========================================  ====================================================================
                       1.0 GHz                                      1.2 GHz grade
=====================  ===========================================  ====================================================================
Block                  ``tamworth_rms_eco1``, built from ECO 1's    ``tamworth_rms_1200``, built from ECO 1's patched RTL
                       patched RTL
Views                  ``views/``                                   ``views/1200/``
Hand-off               ``make handoff BUILD=build/eco1/flow``       ``make handoff GRADE=1200``
Sign-off               ``signoff/tamworth_rms_eco1.toml``           ``signoff/tamworth_rms_1200.toml``
``clk`` in ``func``    1.000 ns                                     0.833 ns
Halo share             350 ps a side                                250 ps a side (the project's own, within the specification's 350 ps)
Crossings' bound       1.000 ns                                     0.833 ns, in both modes
Scan shift, ring       10 ns, 100 MHz                               10 ns, 100 MHz
SRAM power in IR drop  1.5 mW each                                  1.8 mW each
=====================  ===========================================  ====================================================================

The views of each grade are the same set of files: the LEF abstract
``tamworth_rms.lef``; a late and an early Liberty model at SS, TT and FF
(``tamworth_rms_<corner>.lib`` and ``tamworth_rms_<corner>_early.lib``, each
written in a timer session with that corner alone); the stand-alone
constraints of ``func`` and ``shift`` at each corner; and the pin-match
table. ``tests/pin_match_release.tcl``, among the grade's own checks, reads
the grade's abstract and six models beside ``views/`` and fails on any
difference in size, pin shapes, layer, direction, use or pin order; on the
grade's closing hand-off it found none.

What differs between the grades is timing and power. The grade's models have
shorter arcs on the faster cells of its critical paths, and its stand-alone
constraints carry the 0.833 ns period and the 250 ps halo share. Its tree is
slightly longer (310.8 ps at most to the flops at SS, against 299.3 ps),
and the models carry each grade's own insertion. Its standard cells draw
16.68 mW over the workload at TT against 13.81 mW, and leak 0.471 mW at SS
against 0.172 mW, because 8.1% of its cells are SLVT (closing build of the
grade, ``runs/grade-1200.rst``). A row mixes grades only at the slower
grade's clock: the seams were timed with three grade instances
(``tests/abutted_timing.tcl`` at 0.833 ns: setup +369.5 ps at SS and hold
+17.9 ps at FF with the middle clocks 50 ps early or late), not with a
1.0 GHz block beside a grade instance.

Abutment
--------

Place every instance in orientation R0, at the same y and at a pitch of
345.6 um, so that the east edge of one instance meets the west edge of the
next. A mirrored instance would have its west pins on the east edge, and a
flipped one would have them at other heights.

Each west pin sits at its east partner's offset and layer, so abutted
instances connect without routing. Every halo and ring pin is a 0.2 um long
shape at the edge, on M4 (0.024 um tall) or M6 (0.032 um tall). The pins span
y = 32.880 to 55.944 um, in the south half. The offsets below are the lower
edge of each shape above the block's lower edge, read from the closing
build's final database:

==========================  ===  ==========================  =====  ========
West pin                    Dir  East partner                Layer  y (um)
==========================  ===  ==========================  =====  ========
``ring_in_data``            in   ``ring_out_data``           M4     32.880
``ring_in_shift``           in   ``ring_out_shift``          M6     33.856
``ring_in_update``          in   ``ring_out_update``         M4     34.800
``halo_w_out_pixel[0]``     out  ``halo_e_in_pixel[0]``      M6     35.776
``halo_w_out_pixel[1]``     out  ``halo_e_in_pixel[1]``      M4     36.720
``halo_w_out_pixel[2]``     out  ``halo_e_in_pixel[2]``      M6     37.696
``halo_w_out_pixel[3]``     out  ``halo_e_in_pixel[3]``      M4     38.640
``halo_w_out_pixel[4]``     out  ``halo_e_in_pixel[4]``      M6     39.616
``halo_w_out_pixel[5]``     out  ``halo_e_in_pixel[5]``      M4     40.560
``halo_w_out_pixel[6]``     out  ``halo_e_in_pixel[6]``      M6     41.536
``halo_w_out_pixel[7]``     out  ``halo_e_in_pixel[7]``      M4     42.480
``halo_w_out_pixel[8]``     out  ``halo_e_in_pixel[8]``      M6     43.456
``halo_w_out_pixel[9]``     out  ``halo_e_in_pixel[9]``      M4     44.400
``halo_w_out_valid``        out  ``halo_e_in_valid``         M6     45.376
``halo_w_in_pixel[0]``      in   ``halo_e_out_pixel[0]``     M4     46.320
``halo_w_in_pixel[1]``      in   ``halo_e_out_pixel[1]``     M6     47.296
``halo_w_in_pixel[2]``      in   ``halo_e_out_pixel[2]``     M4     48.240
``halo_w_in_pixel[3]``      in   ``halo_e_out_pixel[3]``     M6     49.216
``halo_w_in_pixel[4]``      in   ``halo_e_out_pixel[4]``     M4     50.160
``halo_w_in_pixel[5]``      in   ``halo_e_out_pixel[5]``     M6     51.136
``halo_w_in_pixel[6]``      in   ``halo_e_out_pixel[6]``     M4     52.080
``halo_w_in_pixel[7]``      in   ``halo_e_out_pixel[7]``     M6     53.056
``halo_w_in_pixel[8]``      in   ``halo_e_out_pixel[8]``     M4     54.000
``halo_w_in_pixel[9]``      in   ``halo_e_out_pixel[9]``     M6     54.976
``halo_w_in_valid``         in   ``halo_e_out_valid``        M4     55.920
==========================  ===  ==========================  =====  ========

The other ports are on the north and south edges, on M5 (0.024 um wide) and
M7 (0.032 um wide), each a 0.2 um long shape. Neighboring pins of a group are
0.96 um apart and alternate between the two layers, starting with M5. The
offsets are the west edge of each shape from the block's west edge, from the
same database:

===============================================  =====  ===========  ===================================
Ports, west to east                              Edge   Layers       x (um)
===============================================  =====  ===========  ===================================
``raw_pixel[0]`` to ``[9]``, ``raw_valid``,      north  M5, M7       167.040 to 178.584
``raw_line_start``, ``raw_frame_start``
``bayer_pixel[0]`` to ``[9]``, ``bayer_valid``,  south  M5, M7       157.008 to 168.552
``bayer_line_start``, ``bayer_frame_start``
``clk``                                          south  M5           172.800
``rst_n``, ``ring_clk``, ``ring_rst_n``,         south  M5, M7       176.880, 177.856, 178.800,
``scan_en``, ``test_mode``                                           179.776, 180.720
``scan_in[0]`` to ``[7]``                        south  M5           10.752, 28.992, 47.184, 65.376,
                                                                     83.568, 101.808, 120.000, 138.192
``scan_in[8]`` to ``[15]``                       south  M5           206.400, 224.640, 242.832, 261.024,
                                                                     279.216, 297.456, 315.648, 333.840
``scan_out[k]``                                  south  M7           0.94 to 0.99 um east of ``scan_in[k]``
===============================================  =====  ===========  ===================================

The abstract has the exact shapes, and the pin-match table
(``pin_match.txt``) lists the west and east pairs as the check found them.

At the ends of the row the open halo inputs must be tied low, and you
configure the end instances to mirror on their outer side (west mirror at the
west end, east mirror at the east end). The open halo outputs are left
unconnected. The ring enters the west end at ``ring_in_*`` and leaves
the east end at ``ring_out_*``, where the host reads it back.

Clocks
------

The block has two clocks, asynchronous to each other. ``clk`` runs at 1.0 GHz
in the functional mode and at 100 MHz in scan shift, and ``ring_clk`` runs at
100 MHz in both. Both enter on the south edge, near the middle. Your clock
tree drives the pin of each instance, and the block's own tree takes each
clock from there to its registers and SRAMs. You may stop ``ring_clk`` from one
line time after an update. An update or a reset of either domain needs it
running.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the delay from each clock pin to the clock pins of the flops
and of the SRAMs (minimum, mean and maximum), as ``tests/clock_tree.tcl``
measures it. It times the routed block with its extracted wires and no
derates, with the constraints' driving cell (``BUFx2_ASAP7_75t_R``) setting
the slew at the pin, one corner a session. On the release 1.2 build's ECO 1
block:

======  =====================  =====================  ==========  =====================  ==========
Corner  ``clk`` to 6,666       ``clk`` to the 9 SRAM  ``clk``     ``ring_clk`` to 70     ``ring_clk``
        flops (ps)             clock pins (ps)        skew (ps)   flops (ps)             skew (ps)
======  =====================  =====================  ==========  =====================  ==========
SS      256.8, 280.9, 299.3    244.4, 255.2, 264.9    54.9        150.5, 154.7, 157.4    6.9
TT      191.1, 209.6, 224.9    182.2, 192.0, 200.6    42.6        113.4, 117.9, 120.4    6.9
FF      155.7, 171.0, 185.8    148.6, 157.9, 166.0    37.2        92.9, 97.6, 101.0      8.2
======  =====================  =====================  ==========  =====================  ==========

The clock trunk, every clock net above the leaf buffers, carries the rule
``clock_trunk``: twice the kit's spacing on M4 to M7 and the kit's own spacing
on M1 to M3, where it reaches its buffer pins. Most of the trunk runs on M4 and
M5. Leaf nets keep the kit's spacing. The sign-off does not analyze
crosstalk; ``flow/clock_coupling.tcl`` bounds it by counting the clock nets'
coupling capacitance twice and not at all (``runs/clock_coupling.rst``), and
``make coupling-bound`` times every path with its coupling removed early and
doubled late (``runs/coupling_bound.rst``). If
your own routing passes over the block, keep its wires out of the block's
area on M1 to M7, as the abstract's obstructions require. The ``clk`` skew counts the flops and the
SRAMs together. The SRAM clock pins
are scheduled early on purpose, to save hold buffers on the SRAM inputs. The
specification allows 350 ps of insertion and 80 ps of skew at every corner.

The Liberty models carry the insertion of each clock as
``min_clock_tree_path`` and ``max_clock_tree_path``, for your tree to balance
against. Their arcs already count from the clock pin, so you must not add
this latency to them again.

Skew between neighbors
~~~~~~~~~~~~~~~~~~~~~~

The halo links on ``clk`` and the ring links on ``ring_clk`` run register to
register across each seam in one cycle, and both registers stand at the pins.
At every corner and in both modes, the arrival of ``clk`` at the ``clk`` pins
of two neighboring instances must differ by at most 50 ps, in either
direction. The same holds for ``ring_clk``. The 50 ps is the difference at
the two pins as your timer sees it, with your own on-chip variation on the
paths to them. Skew between ``clk`` and ``ring_clk``, or between instances
that are not neighbors, does not matter.

Each side of a link is constrained from the block's clock reference. This is
the late clock arrival at the register whose arrival is nearest the mean of
all the block's registers (``at_mean_arrival`` in the constraints). The two
sides split the link as follows:

=================================  ==================================  =====================================
Side                               Setup                               Hold
=================================  ==================================  =====================================
Output (``halo_w_out_*``,          At the pin at most 350 ps after     Held at least 50 ps past the
``halo_e_out_*``, ``ring_out_*``)  the reference                       reference (output minimum delay
                                                                       -50 ps)
Input (``halo_w_in_*``,            At most 350 ps from the pin to the  Takes a change from the reference
``halo_e_in_*``, ``ring_in_*``)    register, setup included            on (input minimum delay 0 ps)
=================================  ==================================  =====================================

Each side's checks also keep the specification's 30 ps of setup and 8 ps of
hold uncertainty. When the receiving instance's clock is t ps later than the
sending one's, the data changes at least 50 - t ps after the receiver's
reference, so hold is met for t up to 50 ps. When the receiver's clock is
50 ps early instead, a halo link needs 350 + 350 + 30 + 50 = 780 ps of the
1,000 ps cycle for setup. The ring links have 5 ns on each side, so only hold
matters there.

The output side carries the whole skew because its paths have the most setup
to spare. On the release 1.1 build at SS the outputs used at most 159.0 ps
of their 350 ps (``halo_e_out_valid``) and the inputs at most 339.5 ps
(``halo_e_in_valid``), both as ``tests/halo_budget.tcl`` counts them and as
the sign-off's slacks give them. The inputs' hold repair placed delay cells
before the input registers, which is why they use more of their budget than
in release 1.0 (205.8 ps). The outputs met their hold, with the 50 ps in it,
by 5.3 ps at FF (``halo_w_out_pixel[9]``).

``tests/abutted_timing.tcl`` times three instances flat with the middle
one's clocks 50 ps early and 50 ps late, at SS for setup and at FF for hold.
On the release 1.1 build the worst slack across the seams was +450.8 ps for
setup and +38.7 ps for hold, against +500.8 ps and +88.7 ps with no skew. A
row that keeps the neighbor skew within 50 ps needs no further check across
the seams.

Power
-----

The block's supply pins are its M9 straps, on the nets ``VDD`` and ``VSS``.
Signals use M1 to M7, and the grid's straps use M8 and M9 only. Below them,
power reaches the cells through the M1 rails and M2 followpins, and the SRAMs
through their M4 stripes, both joined to the straps by via stacks. The grid
is built by ``flow/pdn.tcl``, and the positions below were read from the
closing build's final database. The grid script and the floorplan are the
same in release 1.1.

=====  ==========  ==========  ===========  ==============  ==========================================
Layer  Direction   Width (um)  Gap between  Pitch of one    Where
                               nets (um)    net (um)
=====  ==========  ==========  ===========  ==============  ==========================================
M9     vertical    0.80        1.36         4.32            79 of each net over the core height
                                                            (y = 2.12 to 170.68 um), left edges at
                                                            x = 2.84 um (``VSS``) and 5.00 um
                                                            (``VDD``) and every 4.32 um on
M8     horizontal  0.36        0.45         2.16            Across the south half and in the SRAM pin
                                                            channels, not over the SRAMs
M2     horizontal  0.018                    0.54            Followpins on every row
M1     horizontal  0.018                    0.54            Cell rails
=====  ==========  ==========  ===========  ==============  ==========================================

Two narrower M9 straps of each net (0.2 um) stand over the SRAM row, at
x = 38.816 and 263.456 um (``VSS``) and 187.856 and 304.496 um (``VDD``).
They are pins too, 81 shapes for each net in all. The rails join the M9
straps through single-column stacks from M2 to M9, and the SRAM stripes
through stacks of up to two columns from M4.

The die width, 345.6 um, is 80 M9 pitches, so the straps of abutted
instances stay on one 4.32 um grid along the row. Your grid must join every
M9 strap of every instance. The straps end about 2.1 um inside the north and
south edges, so you reach them from above through V9, or with M9 straps of
your own laid over them.

The sign-off's static IR analysis holds each net ideal at its 81 M9 pin
shapes and draws the power of the testbench's sustained workload in the
functional mode at TT, 31.92 mW in all on the release 1.1 build. Each SRAM draws
what its own view gives for the workload, 0.54 to 0.63 mW, plus the 1.5 mW
per SRAM of the sign-off configuration (``[power]`` in
``signoff/tamworth_rms.limits.toml``), which makes 2.04 to 2.13 mW each and
18.72 mW for the nine. Both SRAM figures are estimates. The release 1.1
build's worst drops, against the block's limit of 2% at its pins, were:

=======  ===============  ======================================
Net      Worst drop       Where (um)
=======  ===============  ======================================
``VDD``  0.42% (2.91 mV)  307.4, 85.6, just below the SRAM row
``VSS``  0.39% (2.71 mV)  40.0, 85.3, just below the SRAM row
=======  ===============  ======================================

The drop of your grid down to the M9 straps adds to the block's.

Reset and configuration
-----------------------

``rst_n`` resets the pixel domain and ``ring_rst_n`` the ring domain. Both are
active low. You may assert them at any time, and each is released through a
synchronizer in its own domain. The registers behind them
are reset synchronously, so a domain's outputs go to zero only at the first
edge of its clock after the reset input falls. The resets need no timing
relation to either clock at the chip level. Inside the block their paths to
the synchronizers are held to 1.0 ns.

=====================================  ============================================================
After                                  The block
=====================================  ============================================================
``ring_rst_n`` rises                   Takes the ring inputs from the 3rd ``ring_clk`` edge on
``rst_n`` rises                        Takes the raw and halo inputs from the 128th ``clk`` edge on.
                                       A frame start at that edge is the first that is accepted
Both resets low at the same time,      Holds the default configuration (all fields zero) until the
as at power-up                         host shifts and updates the ring
``rst_n`` alone                        Drops the frame in progress, and reloads the last
                                       configuration before the 128th edge
``ring_rst_n`` alone                   Keeps the configuration of the pixel domain, and finishes a
                                       transfer in flight
One reset rising more than 12 ns       Keeps the configuration, as for each reset alone
before the other falls
One reset rising 0 to 12 ns before     Keeps or clears the configuration
the other falls
=====================================  ============================================================

Whatever the order and spacing of the two resets, the configuration that the
pixel domain applies after them is the one that a later pixel reset alone
reloads.

The reload after a pixel reset needs ``ring_clk`` running at 100 MHz, and
``clk`` at least as fast. The pixel domain leaves reset on the second ``clk``
edge after ``rst_n`` rises. The ring domain holds its request low until the
second ``ring_clk`` edge after that, and answers the reload on the third. The
pixel domain takes the answer through two flops and copies the configuration
on its third ``clk`` edge, so the reload ends at most 35 ns after ``rst_n``
rises, well before the 128th edge. ``ring_rst_n`` does not delay it, because
the ring domain answers the reload during its own reset. Keep ``ring_clk``
running while either reset is low and for three periods after both have
risen, because both of its reset synchronizers release only on its edges.
These outcomes hold with ``test_mode`` low.

An update takes 140 ns to pass the eight instances, and each instance applies
it at its next frame start. An update that meets a pixel reset waits for the
reload and applies from the first frame start after the reset. The host must issue no update in the line time
(2,560 ``clk`` cycles) before any ``raw_frame_start``, whichever frame the
update is meant for. Otherwise one frame can be split between two
configurations across the row.

Threshold 511 selects the non-directional hypothesis alone, from release 1.2
on. In a frame that is not in bypass and whose threshold is 511, every output
pixel is that hypothesis' value, whatever the counts, with the latency and
flags of any other threshold. Release 1.1 and earlier counted 511 like 510 and
so gave the horizontal hypothesis at every pixel. With ``NUM_HYP`` 3 or 4,
511 counts like 510. Program 511 only when you
want the comparison image, in every instance of the row alike. In scan capture
the ten ``u_select.winner_value`` flops now take the non-directional value
when the nine ``u_sequencer.threshold`` flops hold ones, so test patterns
generated for release 1.1 differ there.

Scan
----

The block has 16 scan chains with ports ``scan_in[15:0]`` and
``scan_out[15:0]``. Chains 0 to 14 run on ``clk`` and chain 15 on
``ring_clk``. For shift you hold ``scan_en`` and ``test_mode`` high and run
both clocks at 100 MHz. ``test_mode`` forces every clock gate open and hands
the resets to the ports, where they act directly. In test mode ``rst_n`` and
``ring_rst_n`` therefore reach the registers without their synchronizers, and
the tester must change them clear of the clock edges. In the functional mode
``scan_en`` and ``test_mode`` must be held low.

The chains were traced from each scan output back to its scan input on the
release 1.1 build's final database, with ``scan_trace`` of ``flow/scan.tcl``:

==================  ============  ===========
Chains              Clock         Flops each
==================  ============  ===========
0 to 6, 8 to 13     ``clk``       444
7, 14               ``clk``       445
15                  ``ring_clk``  62
==================  ============  ===========

That makes 6,724 scan flops, the same count as on the release-2 build. The
flops of the reset and clock-domain synchronizers are not scanned. The order
of the flops in each chain, and the number of inverting stages in it, is
written to ``build/flow/scan_chains.txt`` by ``make finish`` (or
``make scan-chains``), and your test patterns need it.

Routing layers and blockages
----------------------------

On the release 1.1 build the signal wires lie on M2 to M7 (433,790 um in all,
by the sign-off's routing check), and none on M1, M8 or M9. M8 and M9 carry
only the supply straps. The SRAMs obstruct
M1 to M4 over their own area, and the block routes across them on M5 to M7.

The abstract covers the drawn shapes of each layer with obstructions, not the
whole outline. On an abstract written by ``flow/views.tcl`` from the database
of the third ECO round (commit f8b0d5e, which differs from the closing block
in the ECO round's 43 cells and its routing), they cover about 95% of the core on M1 and M2, 70% on
M3 and M4, 22 to 35% on M5 to M7 and 52% on M8, so a router would find room
between them. You should put a routing blockage over the outline on M1 to M8,
because the block's extraction and timing models assume no other wires there.

The M9 straps are pins, not obstructions, and only their short ends beyond
the pins stay obstructed. Your top level may route over the block on M9,
north to south between the straps. The kit's spacing table asks for 0.5 um
beside a strap of this width over a long run, which leaves room for four or
five M9 tracks in each 1.36 um gap.

Hand-off folder
---------------

You build every hand-off view of the routed database with ``make handoff``.
It writes them to ``build/handoff`` (``HANDOFF`` names another folder, and
``BUILD`` another flow folder) and ends by timing the netlist with the
hand-off constraints against the project's own. The folder holds:

================================  ======  ============================================================
File                              Corner  Use
================================  ======  ============================================================
``tamworth_rms.gds``                      Layout, as the flow's final stage merged it
``tamworth_rms.lef``                      Abstract for placement and routing
``tamworth_rms_ss.lib``           SS      Late model, 0.63 V, 100 C
``tamworth_rms_tt.lib``           TT      Late model, 0.70 V, 25 C
``tamworth_rms_ff.lib``           FF      Late model, 0.77 V, 0 C
``tamworth_rms_ss_early.lib``     SS      Early model
``tamworth_rms_tt_early.lib``     TT      Early model
``tamworth_rms_ff_early.lib``     FF      Early model
``tamworth_rms.v``                        Netlist without fill, tap and decap cells, for timing and
                                          simulation
``tamworth_rms_physical.v``               Netlist with every cell and the supply connections, for LVS
``parasitics/SS.spef``,           each    Extracted wires of the routed block, for timing
``TT.spef``, ``FF.spef``                  ``tamworth_rms.v``
``tamworth_rms_func_ss.sdc``      each    Stand-alone constraints of the functional and the shift
and the other five                        mode, for timing ``tamworth_rms.v``
``pin_match.txt``                         Pin match of the views against the routed database
``check/handoff_sdc.txt``                 Hand-off constraints timed against the project's own
``manifest.csv``                          Each file with its corner, mode, use, command and sha256
================================  ======  ============================================================

``logs/`` holds the log of each step. The first line of the abstract, of each
model and constraint file and of the pin-match table names the script that
wrote it.

Timing models
~~~~~~~~~~~~~

Each corner has a late and an early model of the functional mode. You read
the pair of a corner with the late model for the maximum and the early model
for the minimum analysis, for example::

   read_liberty -max tamworth_rms_ss.lib
   read_liberty -min tamworth_rms_ss_early.lib

Both hold the cell ``tamworth_rms``, in the libraries ``tamworth_rms_ss`` and
``tamworth_rms_ss_early``. The timer links the design to the late model and
takes the early model's arcs for hold and for the earliest arrivals. If you
read the late model alone, its outputs will look later than they are in hold
checks. The block's own sign-off checks setup and hold at all three corners,
and the chip should do the same with each corner's pair.

The models are built on the clocks of the block's constraints, with
``scan_en`` and ``test_mode`` held low and the clock-domain crossing
exceptions (``constraints/views.sdc``). They contain:

- setup and hold constraints of every data input against ``clk`` or
  ``ring_clk``, counted from the clock pin, so they include the block's
  clock insertion delay,
- a clock-to-output table of every output over the load on the pin. The wire
  from the block's output buffer to the pin is given as the pin's
  capacitance, which the timer adds to the load. The late model gives the
  latest path to each output and the early model the earliest,
- the insertion delay from ``clk`` and ``ring_clk`` to the registers, as
  ``min_clock_tree_path`` and ``max_clock_tree_path``,
- ``VDD`` and ``VSS`` as supply pins at the corner's voltage.

The models leave out:

- derates and clock uncertainty, which the chip's constraints must apply,
  as the block's own sign-off does with 5% on-chip variation,
- any driving cell. The input constraints are taken with an ideal edge at the
  pins, and the chip's driver delay and slew come on top,
- power and leakage. The area in the models is the standard-cell area, not
  the footprint, which the abstract gives,
- the scan shift mode. The scan ports have arcs, but they are taken with
  ``scan_en`` and ``test_mode`` low.

The late model is written by OpenSTA (``write_timing_model``), which builds
every clock-to-output arc from the latest path. On the closing build the
earliest path to an output was up to 27.8 ps shorter at SS (``scan_out[8]``),
so the early model is derived from the late one. The block is timed again on
its earliest path to every output at each of the seven load points of the
table (1.44 to 92.16 fF), with the pin's own capacitance taken off the point,
and the arrival and the transition at the pin are written into the early
model's tables. Where a pin has more wire than the lowest points, those
points are drawn out on the line from the unloaded pin to the first point
above it, since the timer never looks them up below the pin's own
capacitance. The input constraints and the insertion delays of the two
models are the same.

The models of each corner are written in an openroad session of their own,
with only that corner's libraries and the SRAM loaded. With several corners
in one session the fast model would carry the slow clock-to-output delays.
They are built on the hand-off's parasitics of their corner.

Abstract
~~~~~~~~

The abstract has the die outline, every pin as placed and the drawn shapes of
each layer merged into obstructions. It is written without
``-bloat_occupied_layers``, which would obstruct every layer in use over the
whole die and leave no pin reachable. The LEF writer merges the M9 straps into
one obstruction over their bounding box, and ``flow/views.tcl`` removes every
obstruction that covers a whole supply pin, so that the supply pins can be
reached.

Netlists, parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Use ``tamworth_rms.v`` with the kit's Liberty of a corner, the SRAM's view
and that corner's SPEF when you time the block flat inside the chip, or simulate it at gate
level. ``tamworth_rms_physical.v`` adds the fill, tap and decap cells and the
supply connections, for LVS of the chip. The kit has one set of extraction
rules, so the three SPEF files hold the same wires under each corner's name.

The constraint files are the block's own constraints as the timer holds them
after evaluation, one for each mode and corner, with nothing sourced. The port
budgets refer to the clock pin of the reference register, which the header of
each file names with its clock's mean arrival. The nearest register to the
mean differs between corners, so each corner has a file of its own. Use them
to time the block alone as its sign-off did. The chip's own constraints take
their place once the block is inside the chip.

The kit's clock gates (``ICGx1`` and the rest) condition their clock-to-GCLK
arc on ``(ENA) + (!ENA * SE)``. The shift constraints hold ``test_mode``,
and with it every gate's ``SE``, at 1, and OpenSTA with the kit's Liberty as
shipped then passes no clock through the gates: every register behind one
goes untimed in shift, and the shift hold reads better than it is (+33.98 ps
at SS on the closing build, where the sign-off read +19.93 ps). Time the
shift mode with a copy of the kit's sequential Liberty in which that arc has
no ``when`` condition, as ``read_corner_liberty`` in
``tests/corner_liberty.tcl`` writes it. The functional mode leaves ``ENA``
free, so the condition is never constant there and either Liberty gives the
same figures.

Checks
~~~~~~

``make handoff`` stops at the first step that fails or writes an empty file,
and refuses a file in the folder that the manifest does not list. The GDS is
the flow's ``6_final.gds`` unchanged, the file that the sign-off's DRC and
LVS read, and the manifest gives its sha256. Two checks run inside
``make handoff`` and two more among the own checks:

- ``tests/pin_match.tcl`` with ``CHECK_VIEWS`` set. It fails when a west halo
  or ring pin of the abstract is not at its east partner's offset, layer and
  height, on its own edge and in the south half, when a pin shape is covered
  whole by obstructions on its layer, when the abstract's size differs from
  the die, or when a port is missing from, or has another direction in, the
  database, the abstract, one of the six models or the netlist. The netlist
  has no supply connections, so ``VDD`` and ``VSS`` may be missing there.
- ``tests/handoff_sdc.tcl``. It times ``tamworth_rms.v`` with each SPEF,
  once with the hand-off constraints read alone and once with the project's
  own, each mode and corner in a fresh session. It fails when the worst setup
  or hold slack, or the slack at any port, differs by more than 1 ps, when a
  driver with a load has no parasitics, or when a hand-off constraint file
  sources another file. ``tests/cases/handoff_halo_budget.tcl`` changes one
  halo budget in a copy of the constraints and shows it failing.
- ``tests/views_timing.tcl``, among the own checks (``make checks``), times
  every port arc of the routed block and of the models at each corner, at
  loads of 5 and 20 fF, and fails when an arc differs by more than 10 ps.
- ``tests/pin_match_release.tcl``, among the own checks of the 1.2 GHz grade
  (``make checks GRADE=1200``), reads the grade's abstract and six models
  beside the committed views of release 1.2. It fails when the size, a pin's
  shapes, layer, direction or use, or the order of the pins differs in any of
  them, or when either side can't be read, so that the grade can take the
  1.0 GHz block's place in the array.

``make handoff`` ran in the release 1.1 run (commit cda844a) at 12 threads
and passed in 13 min 27 s, with worst slacks of the hand-off constraints
equal to the sign-off's (func setup +10.49 ps and hold +28.56 ps at SS, hold
+16.11 ps at TT), and its views gave ``git status`` no change after ``make
release-views``. The paragraph below is from the release 1.0 run (commit
4935f63), which passed in 12 min 52 s. Its pin match found 25 of 25 pairs on the database
and on the abstract and 116 of 116 ports alike across the abstract, the six
models and the netlist. The hand-off constraints and the project's own gave
the same worst setup and hold, and the same slack at all 114 ports, in both
modes at every corner, to 0.01 ps. Their worst slacks equal the sign-off's,
shift hold included (+19.93 ps at SS, +13.76 at TT, +4.03 at FF).
``tests/views_timing.tcl`` then timed the hand-off models against the
block at 5 and 20 fF. Every arc of the late models was within 2.8 ps and of
the early models within 0.1 ps. With the check of commit 66f2f4b on the release 1.0 hand-off folder,
``tests/cases/handoff_halo_budget.tcl`` made the check fail, with the
functional mode's worst setup 109.24 ps (SS) to 141.59 ps (FF) below the
project's and two port slacks apart at each corner, while the shift rows
passed.

Committed views
~~~~~~~~~~~~~~~

``make release-views`` copies the abstract, the six models, the six
constraint files and the pin-match table from the ECO 1 block's hand-off
folder (``build/eco1/handoff``) into
``views/``, after checking each against its sha256 in the manifest. These are
the copies that you take from the repository. The sign-off's ``rebuilt``
check compares each committed copy with the one in the hand-off folder beside
the build that it judges. The files must be equal, except that Liberty
figures may differ by up to 1%. The views of commit 4935f63 passed that
check against the hand-off folder of the release 1.0 build (14 of 14), and
all 14 files were equal byte for byte. The views of commit cda844a passed it
against the hand-off folder of the release 1.1 build (14 of 14). The views of
commit b4a6bb6, release 1.2's ECO 1 block, passed it against the release 1.2
build's ECO 1 hand-off (14 of 14). Their ports, pins and pin match equal
release 1.1's; the abstract's obstructions and the models' figures differ. The GDS, the netlists and the SPEF are
not committed, so you take them from the hand-off folder of the signed-off
build.

What the sign-off did not judge
-------------------------------

The block's sign-off does not judge the following, and your chip checks must
cover them where they matter:

- The ``fakeram7_256x256`` SRAM has a typical view only, which is read at
  every corner with a 10% derate. Every figure that depends on it is an
  estimate: the timing of paths that start or end at an SRAM, the SRAMs' hold
  at FF, their power, and the IR drop, which counts each at its view's power
  plus 1.5 mW. No
  port path starts or ends at an SRAM, so the Liberty models do not depend on
  its view.
- DRC runs the flow's KLayout deck on a sample of the die's 10 um windows
  (126 of 630 on the release 1.1 build), and rules that stock blocks break
  are counted but not judged (62,186 markers on that build). The
  other windows are covered only by your own DRC of the chip.
- LVS traces metal and vias to the pins of the cells without a device deck,
  and holds each cell's layout to the kit's. No device is extracted.
- The kit has no antenna rules, so no antenna check was run, and the
  abstract carries no antenna figures for the pins.
- Equivalence and the RTL comparison hold ``scan_en`` and ``test_mode`` at 0.
  Scan shift is covered by the project's own simulation through every chain
  (``tests/scan_shift.sh``).
- No path from ``scan_en`` or ``test_mode`` is timed. The sign-off holds both
  by case analysis, at 0 in the functional mode and at 1 in shift, so neither
  the scan-enable pins of the scan flops, nor the clock gates' test pins, nor
  the resets' test-mode selects are timed from them. The flow bounds these
  paths at 10 ns and repairs their hold against the mean clock arrival, but
  no sign-off figure covers them. Change both ports with at least one shift
  period to spare before the next capture or shift edge.
