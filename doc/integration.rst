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
every corner. The block's constraints carry 50 ps of negative minimum delay on
every halo and ring port, so each side holds its own half of the hold check
against that skew.

Configuration timing
--------------------

An update takes 140 ns to pass the eight instances. The host must issue no
update in the line time before any ``raw_frame_start``, whichever frame the
update is meant for. After a pixel-domain reset the block accepts a frame
start from the 128th ``clk`` edge after ``rst_n`` rises, and the first frame
then runs on the last configuration.
