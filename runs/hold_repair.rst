Hold repair by class of endpoint
================================

The release-2 block (:doc:`release2`, flow of commit 4019230) met hold by
+2.9 ps at FF, but 8,124 of its 45,398 cells were hold buffers. The tree stage
added 1,320 of them at a 10 ps margin and global route 6,805 at a 25 ps margin,
a repair that took 70 of global route's 78 minutes. The log showed that the
global router's estimate had few real misses to repair:

.. code-block:: text

   repair_timing -setup_margin 0 -hold_margin 25 -repair_tns 100 -verbose
   [INFO RSZ-0046] Found 7251 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -6.391 | -33.884 | g_hyp[1].u_homog.u_sram.u_macro/wd_in[204]
   [INFO RSZ-0032] Inserted 6805 hold buffers.
   Took 4194 seconds: repair_timing -setup_margin 0 -hold_margin 25 -repair_tns 100 -verbose

Classes
-------

Every endpoint within 60 ps of its hold requirement on the routed release-2
block was classified, at FF with the sign-off's FF extraction and the flow's
constraints (scan enable free, so scan links are timed). The table below came
from a study script that was not kept, and its rules are known only from these
notes. The figures of one typical worst path are given for each class. Skew is
the capture clock's arrival less the launch clock's, with the 5% derates. A
hold buffer is counted for each endpoint whose worst path passes it, so one
buffer can count in two classes.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints under 60 ps
     - Hold buffers on their paths
     - Skew (ps)
     - Clock to output (ps)
     - Hold requirement (ps)
   * - Scan links, ``QN`` to ``SI``
     - 6,718
     - 6,739
     - up to 55 between leaves, about 0 within one
     - 31 to 33
     - 5.4 + 8 uncertainty
   * - SRAM write data and address
     - 1,157
     - 1,467
     - +35 (SRAM pin 188.0, flop 153.1)
     - 31.9
     - 50 (library) + 8
   * - Register to register (hypotheses, select, window, line store, sequencer, halo)
     - 5,550
     - 2,288
     - up to +27 (less 16.7 of common path)
     - 30.9
     - 4.1 to 5.9 + 8
   * - Halo, ring and raw inputs
     - 38
     - 202, seven or eight on each halo input
     - capture 32 after the mean arrival
     - port at -50 (halo and ring)
     - 5.5 + 8
   * - Scan enable and test mode
     - 289
     - 0
     - capture after the mean arrival
     - port at 0
     - 5.5 + 8
   * - Halo and ring outputs
     - 27
     - 55
     - launch 9 after the mean arrival
     - 26.9
     - 50 past the mean arrival + 8

Causes
------

Scan links are the largest class. A link from ``QN`` to the next ``SI`` has no
logic, so its hold slack is the flop's clock to output less the skew between
the two flops' leaf buffers. The chains were stitched by place before the clock
tree existed, and on the tree stage's database 2,855 of 6,707 links joined two
leaves. Links within one leaf met hold at 14.5 ps or more with no buffer (FF,
placement estimate), but the 25 ps margin at global route still gave almost
every link a buffer.

The 25 ps margin was set for the SRAM inputs alone. An earlier build at 10 ps
left 38 SRAM data inputs short after detailed routing, where the global
router's estimate read up to 17 ps better than the extracted wires. The other
classes came within the 10 ps margin.

The SRAM inputs need their buffers, since the SRAM's own hold is 50 ps. Their
clock pins arrive 35 ps after the flops that feed them at FF with the derates,
although they are 8 to 15 ps ahead of the registers at SS: the SRAM branch
carries long runs of wire, whose delay falls less than the cells' from SS to
FF.

The halo inputs carried a -50 ps minimum delay and the halo outputs -50 ps too,
so the two sides of a seam held 100 ps against a skew of at most 50 ps. Each
halo input took seven or eight buffers, and its setup path (``halo_w_in_pixel[6]``)
was the block's worst at +17.9 ps.

Fixes
-----

The flow of commit 446c6d3 fixes each class at its cause:

* Scan chains are regrouped by leaf clock net after the tree is built
  (``scan_order_by_leaf`` in ``flow/scan.tcl``). Each chain keeps its flops,
  ends and clock. On the release-2 tree database the links between leaves fell
  from 2,855 to 818, and the 769 hold buffers that the tree stage had put on
  the old links were left without loads and removed.
* Global route repairs hold at a 10 ps margin. For that repair only, the SRAM
  clock pins carry 15 ps more hold uncertainty, so the SRAM inputs keep the
  25 ps that they need (``flow/global_route.tcl``, taken off again in
  ``flow/global_route_after.tcl``).
* Each halo and ring output holds its data 50 ps past the mean clock arrival,
  and each input takes data from that arrival on, so the seam covers the
  50 ps of neighbor skew once (doc/integration.rst).
* The ECO round on the extracted wires repairs what still misses, with 5 ps
  of margin, and then routes every net again from the guides (commits f8b0d5e
  and 5839624, :doc:`closing`).

Classes on the closing block
----------------------------

``flow/hold_classes.tcl`` repeats the classification. It loads the routed
block with the kit's FF Liberty, reads the parasitics and then
``constraints/flow.sdc`` as the tree stage's timing repair does, with clocks
propagated. You run it from any folder:

.. code-block:: text

   HOLD_ODB=build/flow/results/6_final.odb \
   HOLD_SPEF=build/signoff/tamworth_rms/parasitics/FF.spef \
   HOLD_OUT=build/hold_classes \
   openroad -exit -no_init -threads 3 flow/hold_classes.tcl

The three settings default to the values shown. ``HOLD_SPEF=estimate`` takes
placement estimates, for a database before routing. The script prints the
table and writes it to ``HOLD_OUT`` with every endpoint in the window and the
full report of each class's worst path. It ends with two figures,
``FIGURE hold_buffers`` (cells named ``hold`` and a number, as the flow's hold
repair names them) and ``FIGURE link_hold_buffers``.

The classes are those of the release-2 table, with these rules:

* An output port is in the last class, and the Bayer outputs count there with
  the halo and ring outputs. The scan outputs count as scan links.
* A path from ``scan_en`` or ``test_mode`` is in the scan enable class, and a
  path from a halo, ring or raw input port in the input class.
* A scan flop's ``SI`` is a scan link, whatever drives it (a flop's ``QN`` or
  a ``scan_in`` port).
* Every SRAM input is in the SRAM class, its enables too.
* Any other path from a register is register to register.

Skew is the capture clock's arrival less the launch clock's, with the 5%
derates, less the common path's pessimism. A port side is taken at its clock's
mean arrival. The median covers every endpoint of the class. A hold buffer is
counted once in each class. The script stops with ``hold_classes: FAIL`` and
exit status 1 if a file is missing or unreadable, if an endpoint in the window
fits no class, if a class is empty, or if the report of a class's worst path
cannot be read or disagrees with the timer's slack, uncertainty or pessimism
by more than 0.01 ps. Run from a checkout without sign-off output, on the
closing block's database with the default ``HOLD_SPEF``, the script stopped
with exit status 1:

.. code-block:: text

   hold_classes: cannot read the parasitics .../build/signoff/tamworth_rms/parasitics/FF.spef (HOLD_SPEF=estimate takes placement estimates)
   hold_classes: FAIL

The table below was made on the closing block (:doc:`closing`): the flow of
commit 55ca43f (``NUM_HYP=5``) through detailed routing and the ECO round of
commit 5839624. It comes from that block's ``6_final.odb`` and the FF
extraction of its sign-off run (``build/signoff/tamworth_rms/parasitics/FF.spef``).

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints under 60 ps
     - Hold buffers on their paths
     - Median skew (ps)
     - Worst path skew (ps)
     - Clock to output (ps)
     - Hold requirement (ps)
     - Worst slack (ps)
   * - Scan links, ``QN`` to ``SI``
     - 6,725
     - 380
     - +0.3
     - +51.6
     - 26.8
     - 6.4 + 8
     - +4.0
   * - SRAM write data and address
     - 1,152
     - 1,132
     - +12.4
     - +16.6
     - 29.6
     - 50 (library) + 8
     - +5.3
   * - Register to register
     - 5,851
     - 614
     - +3.9
     - +55.6
     - 30.5
     - 6.2 + 8
     - +6.7
   * - Halo, ring and raw inputs
     - 37
     - 114
     - +22.1
     - +42.6
     - port at -12.4
     - -4.0 + 8
     - +9.9
   * - Scan enable and test mode
     - 23
     - 0
     - +20.0
     - +20.2
     - port at -12.4
     - 2.4 + 8
     - +25.9
   * - Halo, ring and Bayer outputs
     - 25
     - 49
     - +4.1
     - +12.1
     - 28.4
     - 50 past the mean arrival + 8
     - +10.9

The block holds 1,866 hold buffers, against 8,124 on the release-2 block. The
tree stage added 850 of them, global route 973 and the ECO round 43, and 1,864
lie on the worst paths of the 13,813 endpoints in the window. No Bayer output
came within 60 ps. For a port, the clock to output column gives the time from
which its delay counts, the early clock arrival at the reference register,
against the mean arrival.

The worst hold, +4.0 ps on a scan link, matches the flow's own
``eco: after the round, setup 148.7 ps, hold 4.0 ps`` and the sign-off's FF
hold. The two readings can differ on port paths, because the flow times the
routed block with its ``5_1_grt.sdc``, whose port delays keep the reference
register chosen at the tree stage, while the script reads
``constraints/flow.sdc`` after the extracted wires, as the sign-off does, and
so chooses the register again. Before the ECO round, on the flow's own
extraction (``5_2_route.odb`` with ``5_2_eco.spef``), the flow read -1.6 ps
at ``u_input.pixel[7]`` (from ``raw_pixel[7]``) where the script read +2.4 ps,
and a session with ``5_1_grt.sdc`` read -1.64 ps there.

Link hold buffers
-----------------

On the release-2 block every halo input carried seven or eight hold buffers,
202 on the worst paths of the input class, and the outputs carried 55. The
script counts the hold buffers between each halo and ring port and its
register. On the closing block the 25 inputs carry 108 (three to five a
port) and the 25 outputs carry 49 (one or two each). The inputs still take buffers because
their delay counts from the reference register's early clock, 12.4 ps before
the mean arrival, while the late clocks of their registers arrive 9 to 23 ps
after it.

The script was not run on the release-2 database, which was no longer at
hand, so the two tables come from different scripts.
