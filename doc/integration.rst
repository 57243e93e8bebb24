Integration notes
=================

Tamworth-RMS is one arrayable block. Eight instances stand side by side in one
row, each owning 2,040 columns, and they connect pin to pin at the abutment.
This note gives what the chip's owner needs to place, clock, power and time
the row. The port list and the cycle timing are in the interface specification
(:doc:`interface`).

Abutment
--------

Every west pin sits at its east partner's offset and layer, so that abutted
instances connect without routing:

==========================  ==========================
West pin                    East partner
==========================  ==========================
``halo_w_in_pixel[i]``      ``halo_e_out_pixel[i]``
``halo_w_in_valid``         ``halo_e_out_valid``
``halo_w_out_pixel[i]``     ``halo_e_in_pixel[i]``
``halo_w_out_valid``        ``halo_e_in_valid``
``ring_in_data``            ``ring_out_data``
``ring_in_shift``           ``ring_out_shift``
``ring_in_update``          ``ring_out_update``
==========================  ==========================

At the ends of the row the open halo inputs must be tied low, and the end
instances are configured to mirror on their outer side. The ring enters at the
west end and leaves at the east end, where the host reads it back.

Clocking across the abutment
----------------------------

The halo and ring links run register to register across the abutment in one
cycle. Each side spends at most 350 ps of the 1,000 ps period, which leaves 300
ps for the skew between the two instances' clocks and for margin. Hold has no
such slack, because both registers stand at the pins. The chip's clock tree
must therefore keep the arrival difference between neighboring instances'
``clk`` pins, and likewise between their ``ring_clk`` pins, within 50 ps at
every corner.

The hold check across a seam is split between the two sides. Each halo and ring
output holds its data at least 50 ps past the block's clock reference, the
clock pin of the register whose arrival is nearest the mean of all registers
(an output minimum delay of -50 ps). Each halo
and ring input accepts a change from that reference on (an input minimum delay
of 0 ps). When the receiving instance's clock is 50 ps later than the sending
one's, the data still changes no earlier than the receiver's reference, so the
two sides cover the 50 ps once:

.. math::

   t_\mathrm{hold,out} - t_\mathrm{change,in} = 50 - 0 \ge t_\mathrm{skew} = 50\ \mathrm{ps}

The output side carries the whole skew because its paths leave the most setup
to spare. At SS on the release-2 block the outputs took at most 219.5 ps of
their 350 ps and the inputs up to 332.1 ps, and the delay that covers hold
costs setup on whichever side adds it. A top level that keeps the neighbor skew
within 50 ps needs no further check across the seams. ``tests/abutted_timing.tcl``
times three instances flat with the middle one's clocks 50 ps early and 50 ps
late, at SS for setup and at FF for hold.

Configuration timing
--------------------

An update takes 140 ns to pass the eight instances. The host must issue no
update in the line time before any ``raw_frame_start``, whichever frame the
update is meant for. After a pixel-domain reset the block accepts a frame
start from the 128th ``clk`` edge after ``rst_n`` rises, and the first frame
then runs on the last configuration.

Hand-off views
--------------

The block is handed over as its GDS and netlist from the flow (``6_final.gds``
and ``6_final.v``), an abstract LEF, a late and an early Liberty model at each
of three corners and the pin-match result. You build the abstract and the
models from the final database with ``make views``. They are written to
``build/flow/views``, or to the ``views`` folder of the flow folder that
``BUILD`` names:

================================  ==================================================
File                              Contents
================================  ==================================================
``tamworth_rms.lef``              Abstract: outline, pins and obstructions
``tamworth_rms_ss.lib``           Late timing model at SS, 0.63 V, 100 C
``tamworth_rms_tt.lib``           Late timing model at TT, 0.70 V, 25 C
``tamworth_rms_ff.lib``           Late timing model at FF, 0.77 V, 0 C
``tamworth_rms_ss_early.lib``     Early timing model at SS
``tamworth_rms_tt_early.lib``     Early timing model at TT
``tamworth_rms_ff_early.lib``     Early timing model at FF
``tamworth_rms.spef``             Extracted wires that the models are built on
================================  ==================================================

The target extracts the routed wires with the platform's RCX rules. ASAP7 has
one set of rules, so one SPEF serves every corner. If you set ``VIEWS_SPEF`` to
the sign-off's parasitics (one file, or its ``parasitics`` folder with one SPEF
a corner), no extraction is run and the models are built on those wires
instead. The models of each corner are written in an openroad session of its
own, with only that corner's LVT, RVT and SLVT libraries and the SRAM loaded.
With several corners in one session the fast model would carry the slow
clock-to-output delays.

Abstract
~~~~~~~~

The abstract has the die outline (345.6 x 172.8 um), every pin as placed and
the drawn shapes of each layer merged into obstructions. It is written without
``-bloat_occupied_layers``, which would obstruct every layer in use over the
whole die and leave no pin reachable. The VDD and VSS straps on M9 are pins.
The LEF writer merges them into one obstruction over their bounding box, and
the target removes that obstruction, so the supply pins can be reached and the
M9 tracks between the straps are free. Only the short strap ends beyond the
pins stay obstructed, and so do the M8 straps, which join the M9 straps
over the cell rows and the pin channels. No signal of the block uses M8 or M9.

Timing models
~~~~~~~~~~~~~

The models describe the functional mode, with the clocks of the block's
constraints, ``scan_en`` and ``test_mode`` held low and the clock-domain
crossing exceptions (``constraints/views.sdc``). They contain:

- setup and hold constraints of every data input against ``clk`` or
  ``ring_clk``, counted from the clock pin, so they include the block's own
  clock insertion delay,
- a clock-to-output table of every output over the load on the pin. The wire
  from the block's output buffer to the pin is given as the pin's capacitance,
  which the timer adds to the load. The late model gives the latest path to
  each output and the early model the earliest,
- the insertion delay from ``clk`` and ``ring_clk`` to the registers, as
  ``min_clock_tree_path`` and ``max_clock_tree_path``, for the chip's clock
  tree to balance against. The arcs already count from the clock pin, so you
  must not add this latency to them again,
- VDD and VSS as supply pins at the corner's voltage.

The models leave out:

- derates and clock uncertainty, which the chip's constraints must apply,
  as the block's own sign-off does with 5% on-chip variation,
- any driving cell. The input constraints are taken with an ideal edge at the
  pins, and the chip's driver delay and slew come on top,
- power and leakage. The area in the models is the standard-cell area, not the
  footprint, which the abstract gives,
- the scan shift mode. The scan ports have arcs, but they are taken with
  ``scan_en`` and ``test_mode`` low.

The late model is written by OpenSTA (``write_timing_model``), which builds
every clock-to-output arc from the latest path. On the routed block of the
second rebuild from a clean checkout (commit 4019230) the earliest path to an output
is up to 27.5 ps shorter at SS (``scan_out[4]``), so the early model is
derived from the late one. The block is timed again on
its earliest path to every output at each of the seven load points of the
table (1.44 to 92.16 fF), with the pin's own capacitance taken off the point.
The arrival and the transition at the pin are written into the early model's
tables. Where a pin has more wire than the lowest points, those points are
drawn out on the line from the unloaded pin to the first point above it,
since the timer never looks them up below the pin's own capacitance. On
that block the output buffers stand beside their pins, and the most wire on a
pin is 1.47 fF (``bayer_valid`` at SS), so only that pin's lowest point
(1.44 fF) is drawn out. The
input constraints and the insertion delays of the two models are the same.

You read the pair of a corner with the late model for the maximum and the
early model for the minimum analysis, for example::

   read_liberty -max tamworth_rms_ss.lib
   read_liberty -min tamworth_rms_ss_early.lib

Both hold the cell ``tamworth_rms``, in the libraries ``tamworth_rms_ss`` and
``tamworth_rms_ss_early``. The timer links the design to the late model and
takes the early model's arcs for hold and for the earliest arrivals. If you
read the late model alone, its outputs will look later than they are in hold
checks. The check of the models against the routed block
(``tests/views_timing.tcl``) reads each pair in the same way.

The ``fakeram7_256x256`` SRAM has a typical view only, which is read at every
corner. No port path of the routed block starts or ends at an SRAM, so the
models do not depend on it.

Pin match
~~~~~~~~~

The last step of ``make views`` checks the views against the routed database
(``tests/pin_match.tcl`` with ``CHECK_VIEWS`` set). It fails when:

- a west halo or ring pin of the abstract is not at its east partner's offset,
  layer and height, not on its own edge, or not in the south half,
- a pin shape is covered whole by obstructions on its layer,
- the abstract's size differs from the die,
- a port is missing from, or has another direction in, the database, the
  abstract, one of the six models or the netlist. The netlist has no supply
  connections, so VDD and VSS may be missing there.

The result table is written to ``build/checks/pin_match_views.txt``. Two
cases show the check failing. ``tests/cases/views_port_faults.tcl`` moves a
pin and changes port directions in copies of the views, and
``tests/cases/views_bloated_lef.tcl`` writes the abstract with
``-bloat_occupied_layers``::

   CHECK_CASE=tests/cases/views_port_faults.tcl CHECK_VIEWS=build/flow/views \
     CHECK_PIN_TABLE=build/checks/pin_match_case.txt openroad -exit -no_init tests/pin_match.tcl
