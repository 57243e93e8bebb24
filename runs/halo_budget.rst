Halo budget reference
=====================

The west and east halo links are constrained from one reference register.
``constraints/halo_ports.sdc`` asks ``at_mean_arrival clk`` for the register
whose clock arrival is nearest the mean of the block's registers, and gives
every halo port a -max delay of 620 ps from that register's clock pin. The
setup slack that the sign-off reports on a halo port is therefore 350 ps less
the link's own share on this side. ``tests/halo_budget.tcl`` measures that
share directly.

On the signed-off release build the script reported outputs at most 240.6 ps
and inputs at most 310.9 ps. The sign-off's worst slacks at SS are
``output_setup/func/SS`` 130.5 ps at ``halo_e_out_pixel[3]`` and
``setup/func/SS`` 17.9 ps at ``halo_w_in_pixel[6]``, which give 219.5 ps and
332.1 ps. The per-port slacks are the ``slack max`` lines of the timing
session's ``sta.tsv`` for func at SS. On all 44 halo ports the script was
21.1 to 21.2 ps high on outputs and as much low on inputs.

Cause
-----

The script and the timer used the same register, but not the same time at
it. The script counted from ``mean_clock_arrival clk`` (276.0 ps), which is
the mean over the registers of each one's midpoint between its early and late
clock arrival. The timer applies the reference register's late arrival to
every -max input and output delay. An openroad session on the release build,
with the kit's SS Liberty, the flow's SPEF and ``constraints/func.sdc``, shows
it in ``report_checks -format full_clock_expanded`` on the two worst ports:

.. code-block:: text

   halo_e_out_pixel[3], required side:
      1.36 1297.12 ^ g_hyp[4].u_homog.difference[49]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -30.00 1267.12   clock uncertainty
   -620.00  647.12   output external delay
            130.55   slack (MET)

   halo_w_in_pixel[6], launch side:
      1.36  297.12 ^ g_hyp[4].u_homog.difference[49]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    620.00  917.12 v input external delay
             17.94   slack (MET)

The clock reaches that register between 254.9 ps (early) and 297.1 ps
(late), so its midpoint is the mean of 276.0 ps, and the timer's reference is
21.1 ps later. The same session with every derate set to 1.0 split the
difference:

=====================  ==========  =========  =============  ====================
Derates                Early (ps)  Late (ps)  Midpoint (ps)  Late less midpoint
=====================  ==========  =========  =============  ====================
5% (10% on the SRAMs)  254.9       297.1      276.0          21.1
none                   268.3       283.0      275.6          7.3
=====================  ==========  =========  =============  ====================

The script did not take its mean from underated arrivals, since the mean
hardly moves with the derates. The 5% derates widen the early to late spread,
and account for 13.8 ps of the 21.1 ps. The other 7.3 ps exist without
derates, because the kit's Liberty gives each pin a range of capacitance
(BUFx12 input A rises at 0.92 to 1.20 fF), so the tree is loaded less on
early paths than on late ones.

The other candidates were excluded. Both readings are at SS with 30 ps of
setup uncertainty and the same library setup time (17.8 ps at
``west_pin_pixel[6]``). The same SDC sets the port drivers and loads. The
script's figures are identical with the flow's ``6_final.spef`` and with the
sign-off's own SS extraction. The sign-off's copy of the sequential Liberty
does not change these paths, since the session's slacks agree with the
sign-off's to 0.01 ps. Note that the sign-off's own records list the
reference register at 0.275995 ns (the ``reference`` line of ``sta.tsv``) and
its port skew check counts from a mean of 0.276 ns. Neither is the time that
the timer applies to the halo delays.

Fix
---

The script now asks ``at_mean_arrival clk`` for the reference register right
after reading the constraints, so it gets the register that the constraints
got. After any case is applied, it reads that register's late rising clock
arrival and counts both sides from it. For every output it also compares the
timer's clock arrival on the required side with that reference and fails the
port when they differ by more than 0.1 ps. Each line now shows the timer's
slack beside the figure, so that you can see the two sum to 350 ps. Only
setup paths and late arrivals are read, so the script does not depend on the
-min delays.

You run it as before, with ``HALO_ODB`` naming the database, ``HALO_SPEF``
the parasitics and ``HALO_CORNER`` the corner. The runs below used the
release build's ``6_final.odb`` at 4 threads.

Results
-------

The sign-off column is 350 ps less the slack in the sign-off's ``sta.tsv``.
The same figures come from its second run (``pass``) at SS.

======  =======================  ===========  ==========  =============
Corner  Port                     Before (ps)  After (ps)  Sign-off (ps)
======  =======================  ===========  ==========  =============
SS      ``halo_e_out_pixel[3]``  240.6        219.5       219.45
SS      ``halo_e_out_pixel[9]``  230.0        208.9       208.89
SS      ``halo_e_out_valid``     229.8        208.7       208.67
SS      ``halo_w_out_pixel[1]``  217.1        195.9       195.94
SS      ``halo_w_in_pixel[6]``   310.9        332.1       332.06
SS      ``halo_w_in_valid``      310.9        332.0       332.01
SS      ``halo_w_in_pixel[3]``   310.8        332.0       331.95
SS      ``halo_w_in_pixel[8]``   310.7        331.8       331.85
TT      ``halo_e_out_pixel[3]``  not run      147.6       147.62
TT      ``halo_w_in_pixel[6]``   not run      218.3       218.28
======  =======================  ===========  ==========  =============

After the change every one of the 44 halo ports agrees with the sign-off
within 0.05 ps at SS (flow SPEF and sign-off SPEF) and at TT (sign-off TT
SPEF), which is the rounding of the script's 0.1 ps figures. Both readings
stay within 350 ps on each side, and the script passes.

The script was seen to fail on two bad inputs. With
``HALO_CASE=tests/cases/halo_slow_pins.tcl``, which adds 300 ps to the wire
of one output and one input pin, it failed with 523.1 ps and 644.6 ps
(544.2 ps and 623.5 ps before the change). The new case
``tests/cases/halo_clock_edge_output.tcl`` constrains
``halo_w_out_pixel[2]`` from the clock edge, and the new comparison caught
it:

.. code-block:: text

     halo_w_out_pixel[2]  timed from a clock arrival of 0.0 ps, not the reference's 297.1 ps
   halo_budget: 1 pins over the limit, untimed or counted from another reference
   halo_budget: FAIL

On the placed database (``3_5_place_dp.odb``, ``HALO_SPEF=estimate``) the
script found no tree, counted from the clock edge and passed.

Not checked
-----------

The script does not compare the inputs' reference with the timer's, because
the timer's path ends do not expose an input delay's reference pin. The
agreement with the sign-off on all 22 inputs covers it on this build only.
The timer gives no common path credit between the reference register's clock
and the capturing register's (0.00 ps on these paths), and the script gives
none either. The FF corner, the shift mode, the hold side,
``tests/own_checks.sh`` and the sign-off itself were not run again.
