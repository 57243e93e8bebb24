Tamworth-RMS block specification
================================

Tamworth-RMS converts one stripe of a Tetra2 sensor into standard Bayer at full
resolution. The sensor's color filter repeats in 4x4 same-color clusters. Eight
identical instances stand side by side on the logic die, and each owns 2,040 of
the array's 16,320 columns. An instance receives its own columns from the north,
trades four edge columns of every row with each neighbor across the west and
east edges, and sends Bayer pixels south at one pixel per clock.

The block is hardened on ASAP7 as one flat level, ``tamworth_rms``, with nine
``fakeram7_256x256`` SRAMs (five hypotheses), and is closed at 1.0 GHz at the SS corner (0.63 V,
100 C). The port list, the configuration fields and the cycle timing seen at
the ports are given in the interface specification (:doc:`interface`). This
document describes the function, the units and the physical plan.

Conventions
-----------

A *cycle* is a rising edge of ``clk``. An input is sampled in the cycle of the
edge that samples it, and an output carries a value in the cycle of the edge at
which a receiver samples it. Own columns are numbered 0 to 2039 from west to
east. Rows are numbered from 0 at the first row of a frame. ``LS(r)`` is the
cycle in which row r's ``raw_line_start`` is sampled.

The engine works on a 2,048-column *stripe row*. Stripe column s holds own
column x = s - 4, so stripe columns 0 to 3 are the west halo (own columns -4 to
-1) and 2044 to 2047 are the east halo (own columns 2040 to 2043).

Color filter and cluster phase
------------------------------

The configuration gives a row phase ``ro`` and a column phase ``co``, each 0 to
7. They are the offsets of the 8x8 color period. The color at row r and own
column x is

.. code-block:: text

   ci = ((r + ro) mod 8) div 4          cluster row, 0 or 1
   cj = ((x + co) mod 8) div 4          cluster column, 0 or 1
   color(r, x) = T[ci][cj]              T = [[G, R], [B, G]]

and the position of the pixel inside its cluster is ``i = (r + ro) mod 4`` and
``j = (x + co) mod 4``. Because 2,040 is a multiple of 8, every instance uses the
same phase and the pattern is continuous across the seams. The Bayer color of
an output pixel is ``T[(r + ro) mod 2][(x + co) mod 2]``.

Stripe and line timing
----------------------

The pixel clock is scaled to the line rate, so a line time is always 2,560
cycles. Within a frame, row r starts exactly 2,560 cycles after row r-1, and its
2,040 own pixels arrive on consecutive cycles, own column x in cycle LS(r) + x.
The first row also has ``raw_frame_start``. The first missing
``raw_line_start`` at its slot ends the frame, and the number of rows received
is the frame height H. H must be at least 8.

The west neighbor's last four columns arrive at the end of its line, so a stripe
row is complete only at line end. Row R is therefore processed during line time
R+1, while row R+1 arrives. During that line the window holds rows R down to
R-9. The reconstruction works on the *newest* row n = R-4 and the *center* row
c = R-5, and row c leaves during line time c+6.

After the last row of a frame the line timer keeps running at 2,560 cycles, and
five *flush lines* process rows H to H+4 as if they had arrived. Fill rows stand
in for the rows past the frame, so every row leaves within the latency bound.
The engine is idle again 6 line times after LS(H-1) + 2,560, and only then
accepts a new frame start. Vertical blanking must therefore last at least six
line times.

Latency
-------

The latency bound is six line times plus 48 cycles, 6 x 2,560 + 48 = 15,408
cycles from north input to south output. The engine uses exactly this figure:
output pixel (c, x) leaves in cycle LS(c) + 15,408 + x, which is 48 cycles
after own column x of row c+6 arrives.

The 48 cycles are spent as follows. Output column x needs stripe columns up to
x+9 (own column x+5), because the reconstruction of a neighbor at own column
x+1 reads four columns to its east. Own column x+5 arrives in cycle LS + x + 5.
The line store writes the arriving row and reads the window rows of the same
word one pair of columns at a time, and presents stripe column s to the window
in cycle LS + s + 6. Stripe column x+9 therefore reaches the window in cycle
LS + x + 15, which leaves 33 cycles for the window, the reconstruction, the
homogeneity count, the selection and the output register. The datapath pads
its pipeline to exactly that figure.

Data flow
---------

.. code-block:: text

   raw_* --> rms_input --> rms_line_store (4 SRAMs) --> rms_window (10 x 9)
                 |               ^                          |
                 v               |                          v
             rms_halo <--> halo ports              rms_recon x 2 per hypothesis
                                                            |
                                                            v
                                     rms_homog (1 SRAM each) --> rms_select --> bayer_*
   ring_* --> rms_ring --(handshake)--> rms_config --> all units

Units
-----

The RTL is parameterized by ``NUM_HYP``, the hypothesis count (3 to 5, default
5). Hypotheses are ordered horizontal, vertical, diagonal 45, diagonal 135, and
a fifth non-directional one when ``NUM_HYP`` is 5. With 3, diagonal 135 is left
out. This order is also the tie order.

==================  ===================  ============================================================
Unit                Module               Job
==================  ===================  ============================================================
Input               ``rms_input``        Registers the raw input, tracks the line slots and frame height
Halo                ``rms_halo``         Sends own columns 0-3 west and 2036-2039 east, receives both
                                         halos, fills them by mirroring at end instances or for a
                                         missing beat
Sequencer           ``rms_sequencer``    Line timer, flush lines, processing column, row selects,
                                         SRAM addresses and enables
Line store          ``rms_line_store``   Four SRAMs holding eleven raw rows, read staging, write
                                         merging, west halo merge and east halo holding flops
Window              ``rms_window``       Row select with fill rows, 10-row by 9-column window of flops
Reconstruction      ``rms_recon``        Operand selects by cluster phase, fixed-weight shift-add
                                         estimates, round half up and clamp; two per hypothesis
Homogeneity         ``rms_homog``        Chroma differences, a two-row chroma SRAM, the 3x3 count
Select              ``rms_select``       Winner with tie order, Bayer color pick, bypass, output
                                         register
Control ring        ``rms_ring``         Ring shift register on ``ring_clk``, staging and holding
                                         registers, handshake into the pixel domain
Configuration       ``rms_config``       Pixel-domain copy of the configuration, applied at frame start
Wrappers            ``rms_sram``,        The only modules that name kit cells or the SRAM macro
                    ``rms_clock_gate``,
                    ``rms_sync``,
                    ``rms_reset_sync``
==================  ===================  ============================================================

Line store
----------

All SRAMs are ``fakeram7_256x256``: 256 words of 256 bits, single port,
no write mask, read data one cycle after the access. The line store keeps one
word for every two stripe columns, so its 1,024 words fill the four SRAMs, and
SRAM b holds stripe columns 512b to 512b+511. A word holds ten rows of its two
columns (200 bits), newest row first.

During line time R+1 the word of columns 2p and 2p+1 holds rows R down to R-9.
The line store reads it for the window and writes it back one row down, with
row R+1 in the newest slot and row R-9 dropped. This read-modify-write takes one
read and one write every two cycles, in one SRAM at a time, so the SRAMs hold
eleven rows at any moment. The SRAM that is not being accessed gets no clock
edge.

Words 0 and 1 hold the west halo. When they are rewritten early in the line,
the west halo of row R+1 has not arrived, so their newest slot is written with
zeros. The halo arrives at the end of the line, and a second read-modify-write
in the line blanking places it in the newest slot of words 0 and 1. Words 1022
and 1023 hold the east halo, which arrives at line start and waits in flops
until those words are written.

Rows outside the frame are never read as data. The SRAMs may still hold an
older frame, or unknown values after power-up.

Window and fill rows
--------------------

The window holds ten rows by nine stripe columns of 10-bit pixels. Its row
select maps each window row to a slot of the word as read. Rows outside the
frame are replaced by *fill rows*, built only from rows already received and
keeping every position's color:

- Above the frame, row r < 0 is replaced by row 0 if it has the same cluster
  row as row 0, and otherwise by row ``4 - (ro mod 4)``, the first row of the
  next cluster row. Both are at most row 4, which has arrived when row 0 is
  first reconstructed.
- Below the frame, row r >= H is replaced by the last row q <= H-1 with the
  same cluster row ``ci``.

A mirror about the first cluster cannot be used at the top edge, because it
would need rows up to 8 when row 0 is reconstructed.

Halo columns and mirroring
--------------------------

At a seam, the west halo of a row is the west neighbor's own columns 2036 to
2039 of that row, and the east halo is the east neighbor's own columns 0 to 3.
An end instance mirrors its own columns instead. The mirror keeps every
position's color by reflecting about the center of the first (or last) cluster:

.. code-block:: text

   a = (3 - 2 * co) mod 8                  one of 1, 3, 5, 7
   west:  own column -1-k    takes own column a+1+k        (k = 0 to 3)
   east:  own column 2040+k  takes own column 2032+a-k     (k = 0 to 3)

A halo column whose beat does not arrive in its slot (valid low) is filled by
the same rule, column by column. West mirroring and east mirroring are
configuration bits, and while one is set the corresponding halo input is not
used.

Reconstruction
--------------

Every hypothesis rebuilds full RGB at the newest and the center row of the
window at once, so there are two ``rms_recon`` instances per hypothesis. At a
pixel of color C the channel C is the pixel itself, P. Each missing channel
comes from a *directional estimate*.

A directional estimate along direction d reads two taps A and B of another
color on either side of P, and the own-color pixels Sa and Sb next to them on
P's side of the cluster edge. With (i, j) the pixel's place in its cluster, the
taps are, as (row, column) offsets from P:

========  ==============  ==============  ==============  ==============  ==============
Dir.      A               Sa              B               Sb              weight index
========  ==============  ==============  ==============  ==============  ==============
H         (0, -j-1)       (0, -j)         (0, 4-j)        (0, 3-j)        W4[j]
V         (-i-1, 0)       (-i, 0)         (4-i, 0)        (3-i, 0)        W4[i]
D135      (-i-1, -j-1)    (-i, -j)        (4-i, 4-j)      (3-i, 3-j)      W7[i+j]
D45       (4-i, -j-1)     (3-i, -j)       (-i-1, 4-j)     (-i, 3-j)       W7[j-i+3]
========  ==============  ==============  ==============  ==============  ==============

with W4 = {6, 5, 3, 2} and W7 = {6, 6, 5, 4, 3, 2, 2}. The weight of A is
wa, the weight of B is 8 - wa, and the estimate is

.. code-block:: text

   E = clamp(floor((wa*A + (8-wa)*B + 4*P - 2*Sa - 2*Sb + 4) / 8), 0, 1023)

The first two terms interpolate between the neighboring clusters, and the last
three add P's deviation from its own cluster's edge pixels. The sum can go
below zero or above 8,191, so the clamp is needed. The +4 rounds half up. All
taps lie within four rows and four columns of P.

The color of an estimate follows from the cluster: H gives ``T[ci][1-cj]``, V
gives ``T[1-ci][cj]``, and both diagonals give ``T[1-ci][1-cj]``. Each
hypothesis takes every missing channel from the first direction in its own
list whose estimate has that color:

==========  ==========================
Hypothesis  Direction list
==========  ==========================
H           H, V, D45, D135
V           V, H, D135, D45
D45         D45, D135, V, H
D135        D135, D45, H, V
==========  ==========================

The fifth, non-directional hypothesis takes a missing channel K as the average
of all directional estimates of color K, rounded half up:
``(E1 + E2 + 1) div 2`` when two directions give K, or the single estimate.

At a green pixel, H gives the missing red or blue and V the other, for every
directional hypothesis. At a red or blue pixel, H and V both give green and the
diagonals give the remaining color, so the four directional hypotheses are the
four pairings of a green estimate (H or V) with a diagonal one (D45 or D135):

==========  ===========  ================
Hypothesis  Green from   Other color from
==========  ===========  ================
H           H            D45
V           V            D135
D45         V            D45
D135        H            D135
==========  ===========  ================

Homogeneity
-----------

For every hypothesis and pixel the engine forms two chroma differences:

.. code-block:: text

   dr = sat8(floor((G - R + 1) / 2))
   db = sat8(floor((G - B + 1) / 2))       sat8 limits to -128 .. 127

The count of hypothesis h at (c, x) is the number of its eight neighbors
(c+dr, x+dc), with dr and dc in {-1, 0, 1} and not both zero, for which

.. code-block:: text

   |dr(nb) - dr(c, x)| + |db(nb) - db(c, x)| <= threshold

Only neighbors inside the frame (rows 0 to H-1) and inside the instance's own
columns (0 to 2039) are counted. The count therefore never needs a
reconstruction at stripe column 3 or 2044, whose kernels would reach past the
stripe, and output column x needs stripe columns up to x+9, or x+8 at own
column 2039. The same rule holds at every seam, so an interior seam differs
slightly from an undivided image.

Each hypothesis SRAM holds the chroma of the two rows above the newest one, 16
bits a pixel, which is 2 x 2,048 x 16 bits, exactly the macro's 65,536 bits.

Selection and output
--------------------

The hypothesis with the highest count wins, and ties go to the first in the
order H, V, D45, D135, non-directional. The output is the winner's channel at
the Bayer color of (c, x). Where the Bayer color equals the Tetra2 color, every
hypothesis gives P.

Bypass
------

For the binned modes, bypass passes the raw input straight to the Bayer output
4 cycles later, with the same valid, line start and frame start. Bypass is part
of the configuration and so changes only at a frame start. In a bypass frame
the engine's clock gate stays closed, the SRAMs are not accessed and the halo
outputs stay idle.

Configuration and control ring
------------------------------

The configuration is set over a daisy-chained ring on its own clock,
``ring_clk``, through all eight instances. Each instance holds an 18-bit shift
register. The three ring signals are registered on entry and again on exit, so
a hop takes two ``ring_clk`` cycles and the stream keeps its alignment. The
field layout and the shift order are in the interface specification.

An update copies the shift register into a staging register and sets a
pending flag, so the last update always wins. Whenever the pending flag is set
and no transfer is in flight (the request and its synchronized acknowledge are
both low), the staging register is loaded into a holding register, the flag is
cleared and a four-phase request is raised. The request and the acknowledge
pass through two-flop synchronizers, and the holding register changes only
between transfers. The pixel domain copies the holding register on the
request into its *next* configuration, and applies it as the *active*
configuration at the next accepted frame start. A pixel reset raises a reload
request, which the ring domain takes through a third synchronizer and answers
with a request for the holding register as it stands. An update that meets a
busy or reset pixel domain is delayed, never lost: during a pixel reset the
holding register is still loaded, and only the request waits.

The update travels 140 ns from the first instance to the last. The host must
therefore issue no update in the line time before any ``raw_frame_start``,
whichever frame the update is meant for. Otherwise one frame can be split
between two configurations across the instances.

Resets
------

Each clock domain has its own active-low reset, ``rst_n`` and ``ring_rst_n``,
asserted asynchronously and released through a synchronizer in its own domain.
Functional registers use synchronous resets, because ASAP7's scan flops have no
asynchronous reset. Every clock gate is forced open while its domain's
synchronized reset is asserted, so that those registers see clock edges.

- Both resets together, as at power-up, clear everything. The configuration is
  then the default, all fields zero.
- A reset of the pixel domain alone drops the frame in progress and clears the
  pixel domain's copies to the defaults, its acknowledge to low and its reload
  request to high. The pixel domain then copies the holding register again,
  so the last configuration returns. The input ports accept their first
  transfer 128 cycles after ``rst_n`` rises, or later if the reload's copy has
  not been taken by then. The first frame after the reset therefore runs on
  the last configuration.
- A reset of the ring domain alone clears the shift register, the entry and
  exit registers and the pending flag, and starts nothing. The staging
  register keeps its value, but without the flag it is never loaded. A
  transfer in flight finishes, and a reload is answered during the reset. The
  pixel domain keeps its configuration, and a later pixel reset still reloads
  it.

The ring domain judges "together" on its own clock. It sees the pixel reset
through a reset synchronizer whose input is the pixel domain's own
synchronized reset, not ``rst_n``. That view is asserted with ``rst_n`` and
released on the second ``ring_clk`` edge after the pixel domain has left reset
on ``clk``, so the ring domain never answers a pixel domain that has not yet
been clocked out of reset, also when ``clk`` starts late. The ring domain
clears the staging and holding registers only at an edge where both
synchronized resets were also asserted at the edge before. Two edges in a row
make every bit of the holding register take the same decision when a reset is
asserted close to an edge. In terms of the inputs, with ``clk`` at 1.0 or
1.2 GHz:

- If ``rst_n`` and ``ring_rst_n`` are low at the same time, the configuration
  is cleared.
- If one rises more than 12 ns before the other falls, the configuration is
  kept. The band is one ``ring_clk`` period, plus two ``clk`` periods when
  ``rst_n`` rises first.
- In between, either can happen.

In every case the configuration that the pixel domain applies after the
resets is the one that a later pixel reset reloads. Two rules give this.
While the ring domain sees the pixel domain in reset, it holds its request
low, so every clear comes before the request that answers the reload. The
pixel domain, in turn, copies only a request that it has seen low since its
own reset, so a request still high from before the reset, which a clear may
follow, is never taken. The request stays low for at least two ``ring_clk``
periods after a pixel reset, so ``clk`` must run at least as fast as
``ring_clk`` to see it, as it does in both modes. A ring reset does not drop
the request, so the holding register never changes under a request that the
pixel domain may still take.

These rules need ``ring_clk`` running during a reset of either domain and for
three periods after it, since both of its reset synchronizers release only on
its edges. They hold with ``test_mode`` low. In test mode the resets act
directly from the ports, and these rules do not apply. The
edge counts assume a reset input that rises clear of its clock's edge, since
the synchronizer can otherwise release one edge later.

The request returns to zero through the handshake, and is also held low
while the pixel domain is in reset. The acknowledge returns to zero through
the handshake or the pixel reset. The synchronizers have no reset. No port
accepts a transfer while the logic behind it is in reset, and outputs stay at
zero.

Test and clock gating
---------------------

Every flop except those of the reset and clock-domain synchronizers is a scan
flop. There are 16 chains, 15 on ``clk`` and one on ``ring_clk``, with ports
``scan_in[15:0]`` and ``scan_out[15:0]``. ``scan_en`` selects shift, and
``test_mode`` forces every clock gate open and hands reset control to the
ports. Chains are stitched by placement after global placement.

Clock gates (``ICGx1`` behind ``rms_clock_gate``) sit near the root of each
large group. The engine's gate opens only while a line is being processed, so
the window, the reconstruction and the homogeneity units stop during line
blanking, frame blanking and bypass. Each SRAM's clock is gated by its own
access, because the kit's view charges 1.345 pJ on every clock edge whether or
not the SRAM is enabled.

Size
----

The block was first estimated at about 50,000 cells with four hypotheses. At
``NUM_HYP`` 5, with every unit at full function, the flow's flat synthesis
(``make synth``) of commit cda844a gives 35,842 cells, nine of them SRAMs, and
29,616.2 um2 of cell area with the SRAMs, and the release run of b4a6bb6 gave
the same. The sign-off's ``size`` check of that release run counts 35,833 cells
for the base and 35,668 for ECO 1's patched RTL. Placement buffers, hold repair
and the clock tree add to this, and the routed block of release 1.1 holds
37,154 cells, 383 of them hold buffers and nine of them SRAMs (release 1.0:
39,086 cells with 1,866 hold buffers). The planned size is therefore about
35,800 cells and nine SRAMs at synthesis, and about 37,200 cells routed.

Because the flow's synthesis is flat, the count by unit comes from a second
synthesis that keeps the hierarchy. ``make unit-count`` runs
``flow/unit_count.tcl``, which reads the same RTL at the same ``NUM_HYP`` and
maps it with the flow's libraries (RVT, LVT and SLVT at SS), don't-use list,
mapping script and clock period, with ``fakeram7_256x256`` as a Liberty cell.
It writes ``unit_count.txt`` into ``build/unit_count`` (``UNIT_COUNT_DIR``
moves it). The table below is its run with the three flavors of the release 1.1
flow, on the RTL that is frozen since commit e4e97a3, which took 1 min 28 s on
one thread. That run is not in the run table. Areas are Liberty areas, so an
SRAM counts 2,751.9 um2 here against the 2,793 um2 of its outline in the
floorplan.

=================================  =========  ======  ==========
Unit                               Instances  Cells   Area (um2)
=================================  =========  ======  ==========
Input                              1          284     37.4
Halo                               1          1,038   150.8
Sequencer                          1          942     117.1
Line store, SRAMs excluded         1          4,068   455.7
Window                             1          3,673   528.9
Reconstruction H                   2          2,947   395.3
Reconstruction V                   2          2,994   402.8
Reconstruction D45                 2          2,900   390.7
Reconstruction D135                2          2,961   400.0
Reconstruction, non-directional    2          5,252   710.3
Homogeneity H                      1          2,832   385.7
Homogeneity V                      1          2,832   385.7
Homogeneity D45                    1          2,832   385.7
Homogeneity D135                   1          2,832   385.7
Homogeneity, non-directional       1          2,832   385.7
Select                             1          1,425   230.6
Control ring                       1          319     40.2
Configuration                      1          212     29.0
Synchronizers (``rms_sync``)       3          6       1.7
Reset synchronizers                3          18      3.1
Clock gates (engine, line store)   2          4       0.9
SRAM wrappers with their macros    9          27      24,770.9
Top level (buffers, tie cell)      1          17      1.2
Total                                         43,247  30,595.0
=================================  =========  ======  ==========

The homogeneity rows exclude each unit's SRAM wrapper, which is counted with
the other eight. The hierarchical total is 7,405 cells (21%) and 979 um2 above
the flat synthesis, because a module boundary keeps every unit's own copy of a
register or gate that computes the same value as one in another unit. Flattening
merges such registers and optimizes the logic across units. The hierarchical
count has 7,805 flops against 6,736 in the flat netlist, where the pixel delay
line of the five ``rms_recon`` instances of a row, part of the estimate
datapaths that two hypotheses share (H and D135 both take green from the H
estimate), and the SRAM address and threshold registers of the five
``rms_homog`` instances remain only once. The other 6,336 extra cells are
logic that the flat synthesis shares or simplifies across the unit boundaries,
and that ABC maps as one netlist instead of module by module. Use the table for
the proportions between the units and the flat count for the size of the block.

Floorplan
---------

The outline is twice as wide as tall, sized so that cells and macros fill 53%
of the core at the floorplan. At ``NUM_HYP`` 5 the first synthesis, before the
RTL freeze, gave 35,825 cells (run synth-5, commit c4a9b96). Once the scan
flops are swapped in at the floorplan, the standard cells take 5,373 um2 (a
floorplan not traced to a recorded run), and the nine SRAMs add 9 x 2,793 =
25,137 um2. The core therefore needs 30,510 / 0.53 = 57,566 um2, and the flow
fits a 2:1 die to the placement grid:

==============  ===================  ===========
Item            Size (um)            Area (um2)
==============  ===================  ===========
Die             345.60 x 172.80      59,720
Core            341.28 x 168.48      57,499
Cells + SRAMs                        30,510
==============  ===================  ===========

This gives 53.06% at the floorplan, and the release run of b4a6bb6 measured
5,350.3 um2 of standard cells and 53.02% there. An SRAM is 84 um tall and 33.25
um wide, so the nine SRAMs (299 um of width) stand in one row across the north
half, and the logic takes the south half. The 42 um that remain leave pin
channels of about 8 um.

The SRAM pins are all on one vertical edge (M4), so the SRAMs stand in facing
pairs, the west one mirrored (MY) and the east one unmirrored (R0), with a
shared pin channel between them. From west to east: hypothesis SRAMs 0 and 1,
line-store SRAMs 0 and 1, line-store SRAMs 2 and 3, hypothesis SRAMs 2 and 3,
and hypothesis SRAM 4. With an odd count the last hypothesis SRAM stands alone
at the east end, unmirrored, with its own channel to its west. The line store sits in the
middle, under the raw input pins. The window sits in the south half below the
line store, with the eight reconstruction datapaths to either side of it. Each
homogeneity unit sits below its SRAM pair's channel, and the select and output
registers sit at the south middle beside the Bayer pins. The halo logic sits at
the west and east edges of the south half, beside its pins. Signals cross the
SRAMs on M5 to M7.

Pins are on vertical layers (M5, M7) on the north and south edges and on
horizontal layers (M4, M6) on the west and east edges. The halo and ring pins
are in the south half, and each west pin sits at its east partner's offset and
layer, so that abutted instances connect pin to pin.

Power and clock tree
--------------------

Signals use M1 to M7, and the power grid's straps use M8 and M9 only. Below
them, power is carried by the cell rails (M1, with M2 followpins) and by the via
stacks that join the rails and the SRAMs' M4 supply stripes to the straps. The
block's M9 straps are its supply pins. Static IR drop must stay within 2% of
the supply on each rail at the workload's power, with each SRAM counted at 1.5
mW.

The clock enters at the south middle. The tree's insertion delay must be at
most 350 ps and its skew at most 80 ps at every corner, SRAM clock pins
included. The trunk is built from SLVT ``BUFx12``, because an LVT trunk put the
latest flop at 388 ps at SS (clock tree trials on release 1.0's placement, in
the power and area recovery record). Its leaves, most of the tree's buffers,
are LVT ``BUFx6f`` over clusters at most 30 um across. They spend far less
internal power each cycle than SLVT ``BUFx12``, and the small clusters keep the
flops' skew low, so a leaf drives at most 20 sinks. The clock pins' slew is
judged at TT against 60 ps, and the tree is held to 54 ps there.

The trunk is every clock net that drives no register or SRAM clock pin: the
nets from the clock pins through the trunk buffers, the clock gates and the
SRAM and ring branches down to the leaf buffers' inputs. It carries the rule
``clock_trunk``, twice the kit's spacing on M4 to M7, where its long wires
run, and the kit's own spacing on M1 to M3, where the buffer pins are reached.
A leaf net spans its cluster, at most 30 um across, and keeps the kit's spacing.
The flow builds the ring clock's branch itself, from SLVT ``BUFx12``: a run
from the pin to each group of ring registers, and at the same depth a leaf for
each cluster of at most 30 um across and 20 sinks.
Release 1.0 gave the trunk double spacing on every layer, and a router session
opened on its routed database found 56 spacing misses within 0.2 um of the
trunk buffers' pins on M1 and M2, because the pin access that the route stage
had chosen could not keep the wider rule there. The rule is assigned after the
tree is built and is kept in the database, so the route stage, the ECO round
and any later metal change all read it.

The SRAM clock pins are scheduled early within the skew target, to save hold
buffers on their inputs. The skew at SS bounds how early they can be, and the
branch's long wires bound how much earlier a shorter branch makes them at FF.
With one trunk stage less, the earliest SRAM pin and the latest flop stood 89
ps apart at SS. With one stage less on each run, the SRAM pins came 4 ps
earlier at SS but 1 ps later at FF (clock tree trials of the power and area
recovery record).

Every flavor of the kit is used, and RVT is the main one, because leakage at
the hot corner sets the sensor's dark current. The flops, ties and hold buffers
are RVT, and so is the ports' driving cell (``BUFx2_ASAP7_75t_R``). After the
clock tree, every gate outside the clock network is set to RVT, and setup
repair moves a gate to LVT or SLVT only where its path would keep less than 80
ps at SS on the placement estimate. The margin covers the step from placement
estimates to the global router's, which took 42 ps from the worst path of the
trial build of the power and area recovery record (+50.0 to +8.1 ps). For that
repair the SRAMs' arcs and checks are derated by 1.4, because their view is
typical only and the kit's cells are about that much slower at SS than at TT.
Few paths need a faster flavor. On the release 1.0 block with every such gate
in RVT (power and area recovery record), setup at SS fell from +148.5 ps to
-82.7 ps on the placement estimate, with a total negative slack of only -912.7
ps. The worst paths are in the reconstruction datapaths, from an operand weight
register through its product adder tree. SLVT may be at most 25% of cells.

Hold repair may use these cells, and the same list holds in every stage that
repairs timing, the ECO round included:

=====================================  ========  ==============================================
Cells                                  Use       Reason
=====================================  ========  ==============================================
``HB1xp67`` to ``HB4xp67``, RVT        allowed   The most delay for their area and leakage at
                                                 FF (``HB4xp67``: about 48 ps, 0.102 um2)
``HB1xp67`` to ``HB4xp67``, LVT, SLVT  barred    Less delay for 7 to 43 times the leakage
``BUFx2`` and larger, every flavor     allowed   Buffers, shared with slew and setup repair
Other ``xp`` cells (``INVxp33``,       barred    Fractional drive, as the platform bars them
``NAND2xp33`` and the like)
=====================================  ========  ==============================================

Spare cells
-----------

Spare gates are placed in the base layers, so that a change of function can
later be made in metal alone. They are created after global placement by
``flow/spares.tcl`` in clusters of sixteen RVT cells:

=============  =====  ==========================================
Cell           Count  Use in a change
=============  =====  ==========================================
``INVx2``      3      Inversions, since the scan flops give only QN
``BUFx2``      1      A longer net, or a higher fanout
``NAND2x1``    2      Gates of two inputs
``NOR2x1``     2
``NAND3x1``    1      Gates of three inputs and wide ANDs
``NOR3x1``     1
``AOI22x1``    1      Selects and masks in one gate
``OAI22x1``    1
``AO22x1``     2
``OA22x2``     1
``TIELOx1``    1      Ties every input of the cluster low
=============  =====  ==========================================

Every input of a cluster is tied to its own ``TIELOx1``, and every output is
left open, so an unused spare draws leakage only. A change takes an input
off the tie net, so the tie net is routed again with the change. The cluster
holds no flop, because a spare flop marked don't-touch stops the tree builder,
and clocking one later would change the frozen clock tree and the scan
chains. Spares and their tie nets are don't-touch, so no repair of the flow
resizes, buffers or removes them, and every cell count of the project gives
them apart from the function's cells.

The standard-cell area is the rows: the south half and the five SRAM pin
channels. A grid of 24 clusters, 14 across the south half and two up each
channel, puts every point of the rows within 35 um of a cluster in a straight
line, and 10 more stand where a change is likeliest: three side by side at the
select and output registers, one each at the configuration and the sequencer,
and one at each homogeneity compare. The 34 clusters hold 544 cells and 56.5
um2, 1.5% of the other standard cells at placement in the release run of
b4a6bb6. The floorplan check holds their count (1 to 2% of the other standard
cells), mix, ties and spread (every point of the rows within 40 um, which
leaves room for legalization).

Metal-only changes
------------------

A metal-only change connects spare gates and nothing else. No cell is added,
removed, moved or resized, the fill and the clock nets stay as they are, and
only the nets that the change connects and the tie nets that it opens are
routed again, on M2 to M5. Every other net, the trunk included, is held in a
separate router session as fixed shapes, the trunk's with its wider spacing
added, and the new wiring is copied back into the routed database. The
router keeps no corner-to-corner spacing against fixed shapes, so a session
in which every net is ordinary again checks the rules around the new wiring,
and the route is repeated with a keep-out at each miss, for at most four
rounds. The stage
stops with an error if the router cannot finish. It never falls back to
routing every net, as the flow's own ECO round does, because that moves the
neighbors' wires and the trunk on every layer.

ECO 1 (threshold 511)
---------------------

Code 511 of the threshold counted like 510 up to release 1.1. A chroma
difference lies in -128 to 127, so a neighbor's summed absolute difference is
at most 510, and both codes count every neighbor inside the frame for every
hypothesis. Every count is then equal, and the tie rule gives H. ECO 1
redefines 511: in a frame that is not in bypass and whose active threshold is
511, every output pixel is the non-directional hypothesis' value, as if it had
won. Image tuning uses it to compare the non-directional hypothesis with the
adaptive result on the same scene without another readout path. Every other
code, bypass, latency, valid, line start, frame start, reset, ring and scan
behave as before.

The change is made at ``u_select.winner_value``, the register that takes the
winner's value 12 cycles after the window column, ahead of the padding to the
fixed latency, the bypass select and the zeros between lines. Those stages are
untouched, so bypass frames, blanking and every flag leave exactly as before.
At the netlist the change reads the sequencer's threshold register
(``u_sequencer.threshold``, nine flops within 8.0 by 5.7 um in the release run
of b4a6bb6), ANDs its bits, and selects the delayed non-directional value
``value_delay[6][4]`` in place of the winner's value on the ten D inputs of
``winner_value``:

.. code-block:: text

   all_set  = NOR3(QN0, QN1, QN2) & NOR3(QN3, QN4, QN5) & NOR3(QN6, QN7, QN8)
   D[i]     = all_set ? ~value_delay_QN[340 + i] : chosen[i]

This takes three ``NOR3x1``, one ``NAND3x1`` and two ``INVx2`` for the AND and
its two polarities, and an ``INVx2`` and an ``AO22x1`` (or ``OA22x2``) for each
of the ten bits, 26 spare gates in all. No flop is added. The low-active select
comes from an inverter beside the select registers, because from the
``NAND3x1`` itself its ten inputs in three clusters had 323.4 ps of slew at SS
against the kit's 320 (first ECO 1 sign-off of the closing build). The nets
that are routed again must have used no M6 or M7 wiring in the base, or the
stage stops. The base keeps between 194.8 and 262.0 ps of setup at SS at the
ten D inputs of ``winner_value`` (release 1.1 rebuild, route stage), which the
select gate and its wires use.

The sequencer's register lines up with the counts of every pixel of the
frame. With LS(0) the cycle in which a frame start is accepted, the new
configuration is applied at LS(0)+1 and the sequencer loads its threshold at
LS(0)+2301. The homogeneity units copy that register at every engine clock
edge, and the engine clock runs only from LS(r)+2 to LS(r)+2200 of a line
being processed, so the copy follows at LS(5)+2. The compare of stripe column
s loads at LS+s+22 and ``winner_value`` at LS+s+24. The previous frame's last
pixel is selected at LS(H+5)+2067, and the next frame can start at LS(H+6) at
the earliest, so the register changes 2,794 cycles after the last select of
the old frame and 13,087 cycles before the first select of the new one.
Neither copy changes while the engine clock runs. A bypass frame never clocks
the engine, and a pixel reset clears the register to 0.

In scan capture the ten ``winner_value`` flops now take the non-directional
value whenever the nine threshold flops hold ones. Shift is unchanged.

From release 1.3.1 the 1.0 GHz block is no longer made by this metal-only
change. The reset-pair mend changes the RTL of the base, and on the rebuilt
base the change's second route round could not reach the spare ``AO22x1``
that the edit had chosen for ``chosen[0]``, because the first round's keep-out
lay over its pin. The 1.0 GHz block is therefore built anew from ECO 1's
patched RTL with the base flow's settings (``make eco1-block``), as the grade
is, and ECO 1's logic is synthesized. The metal-only stage (``make eco1`` and
``flow/eco1*.tcl``) stays in the tree outside ``make signoff`` and CI. It
runs at commit 1cf926a, whose ``make signoff-1000`` built the base and ECO 1 to
``SIGNOFF PASS``.

1.2 GHz speed grade
-------------------

The 1.2 GHz grade is the same block re-implemented on new base layers with a
pixel clock of 0.833 ns, so that a full-resolution readout runs at 36 frames
per second with the same 2,560-clock line. It drops into the array in place of
the 1.0 GHz block, with the same outline, pins, layers, port list and pin
order. Its function is release 1.2's, that is the frozen RTL with ECO 1's
patch. ``make grade-source`` copies ``rtl/``, ``model/`` and ``tb/`` into
``build/1200/source`` and applies ECO 1's patches and then the grade's own
(``grade/*.patch``, none so far). Because the base layers are new, ECO 1's
logic is synthesized rather than made on spares. The grade keeps the spare
clusters of the base.

``GRADE=1200`` selects the grade in every make target. It builds into
``build/1200`` and signs off with ``signoff/tamworth_rms_1200.toml``. The
specification changes three limits for the grade and keeps every other:

=============================  ===============  ===============
Limit                          1.0 GHz          1.2 GHz
=============================  ===============  ===============
Pixel clock period, ``func``   1.000 ns         0.833 ns
Longest ``set_max_delay``      1.000 ns         0.833 ns
SRAM power in the IR drop      1.5 mW each      1.8 mW each
=============================  ===============  ===============

The port delays stay physical times (north input 400 ps, south output 450 ps,
halo links 350 ps each way, ring ports 5 ns), because the column readout and
the output formatter keep theirs. Scan shift keeps 10 ns and the ring clock
100 MHz. The ring is asynchronous to the pixel clock as before, but 12 pixel
periods are now 9,996 ps, so each ring edge falls 4 ps later in the pixel cycle
than the one before, and the crossings see every phase and both synchronizer
latencies. The testbench's clock toggles every half period at 1 ps resolution,
so it runs the grade at 834 ps, within the sign-off's 1% of the period, and its
ring edges then drift by 8 ps a cycle.

The halo links' 350 ps is what each side may assume of the other, and both
grades constrain the other side more tightly than that. The halo share below
is the project's own and does not change the specification's figure.

Both grades read one set of constraint files. The pixel period, the bound of
the crossings and each side's share of a halo link come from the environment,
which the flow sets from ``flow/grade.mk`` and each sign-off mode from its
``vars``:

=====================  =======  =======  ===============================================
Variable               1.0 GHz  1.2 GHz  Use
=====================  =======  =======  ===============================================
``PIXEL_PERIOD``       1000     833      Period of ``clk`` in ``func`` (ps)
``CROSSING_DELAY``     1000     833      ``set_max_delay`` of the crossings and reset
                                         inputs, in both modes
``HALO_SHARE``         350      250      Time that each side of the abutment may spend
                                         on a halo link (ps)
=====================  =======  =======  ===============================================

The crossings keep the functional period in ``shift`` too, because the shift
period of 10 ns exceeds the longest ``set_max_delay`` of both grades. A halo
input or output is constrained with the neighbor's share, the period less
this side's share and the 30 ps of setup uncertainty (553 ps at 0.833 ns).
Two abutted grade instances therefore leave 833 - 2 x 250 - 30 = 303 ps for
the skew between their clocks at the seam, against 270 ps at 1.0 GHz.

Hold across a seam is budgeted in the same constraints, unchanged from
1.0 GHz. Every port budget refers to the mean clock arrival of the block's
registers, and the sign-off holds the port registers near it. A halo output
holds its data at least 50 ps past that arrival (``set_output_delay -min
-50``), and a halo input takes data from that arrival on (``-min 0``), so a
neighbor whose clock comes 50 ps late still sees the old data. Hold repair
pads the outputs where the register's clock-to-output and its wire are
shorter than that. The ring ports carry the same minimum. Three abutted
instances timed flat at FF, with the middle one's clocks 50 ps early and late
(``tests/abutted_timing.tcl``), show whether the seams hold with the blocks'
real trees.

The constraint files set no default for these variables, so a session that
reads them without a grade stops with an error instead of timing at 1.0 GHz.
The hand-off constraints are written by the timer after reading them
(``flow/handoff_sdc.tcl``), so every period and delay in them is a literal
and they stand alone.

Timing budget
~~~~~~~~~~~~~

A register-to-register path at 0.833 ns has 803 ps after the setup
uncertainty, less the capture flop's setup time and the skew between its
clocks, 167 ps less than at 1.0 GHz. The table compares the worst path of each
class on the placement estimate at SS (``make timing``, ideal clocks, the
flavors that synthesis chose) in release 1.2's base at 1.0 GHz and in the
grade's first placement at 0.833 ns, both from the same flow.

==================================  =================  ===================  ==============================
Class                               Release 1.2,       Grade, first         Budget at 0.833 ns
                                    1.0 GHz (slack)    placement (slack)
==================================  =================  ===================  ==============================
SRAM read into ``read_stage``       +431.6 ps          +261.6 ps            803 ps less 240 ps of macro
                                                                            clock-to-output
SRAM inputs                         +300.9 ps          +193.5 ps            803 ps less the macro's setup
Window into the operand selects     +267.9 ps          +150.0 ps            803 ps
Reconstruction adder trees          +208.8 ps          +61.3 ps             803 ps
Reconstruction into homogeneity     +268.9 ps          +82.8 ps             803 ps
Homogeneity difference              +177.6 ps          +9.4 ps              803 ps
Homogeneity threshold compare       +138.5 ps          +20.8 ps             803 ps
Into the select registers           +267.3 ps          +163.7 ps            803 ps
North input into ``u_input``        +250.1 ps          +11.0 ps             403 ps after 400 ps outside
South output from ``u_select``      +301.9 ps          +141.5 ps            353 ps before 450 ps outside
Halo inputs                         +246.3 ps          +146.4 ps            250 ps (350 ps at 1.0 GHz)
Halo outputs                        +160.6 ps          +50.6 ps             250 ps (350 ps at 1.0 GHz)
==================================  =================  ===================  ==============================

The SRAM read is the macro's clock-to-output, 218 ps in its typical view and
240 ps with the sign-off's 10% derate, then the wire from the pin channel to
``read_stage`` in the pin channel's foot. It keeps over 250 ps, and the SRAM
clock pins, which are scheduled early, only add to it. The setup repair after
the tree derates the SRAM by 1.4 instead (305 ps of clock-to-output), and
there the read keeps about 196 ps. Both SRAM rows rest on the typical-only
view and are estimates. The homogeneity compare
(``center`` and ``neighbor`` into ``difference``, whose ``neighbor`` to
``difference`` path is release 1.2's worst routed path at +49.9 ps at SS with
98% of the cells on RVT), the threshold compare behind it (``difference``
sums into ``similar``), and the reconstruction adder trees behind the window's
fan-out through the cluster-phase operand selects are the critical internal
classes. The north input is critical for a physical reason: the
input registers stand south of the SRAM row, about 125 um from the raw pins,
and the wire across the row takes most of the 403 ps.

Release 1.2's worst routed path used about 905 ps of its 1,000 ps on RVT
cells. At 0.833 ns it may use about 788 ps, which is 0.87 times as much. In
the kit's SS views an LVT gate is about 0.82 times as slow as its RVT twin
(``NAND2x1`` at a small load: 25.1, 20.5 and 17.6 ps on RVT, LVT and SLVT),
and SLVT about 0.70 times. The RVT probe of release 1.0's block shows the same
ratio on whole paths: the block went from +148.5 ps with LVT to -82.7 ps with
RVT on the placement estimate, 231 ps on a path of about 1,050 ps. LVT on the
critical classes alone would leave release 1.0's block at about -18.5 ps at
0.833 ns, so the worst stages need SLVT.

Synthesis and flavors
~~~~~~~~~~~~~~~~~~~~~

Synthesis maps against the grade's period (``ABC_CLOCK_PERIOD_IN_PS`` of 833).
It gives the same netlist size as at 1,000 ps (35,677 cells and 29,588.8 um2
with the SRAMs, against 35,668 cells and the same area for ECO 1's patched RTL
at 1,000 ps), so the grade's speed comes from the flavors and the sizing after
placement, not from synthesis.

The flops, ties, hold buffers and spares stay RVT, as in release 1.2. An LVT
scan flop is 20 ps faster from clock to output at SS (``SDFHx1``: 80.4 ps on
RVT, 60.3 ps on LVT), but every flop on LVT makes each short path 20 ps
faster at FF too and would bring back hold buffers. Release 1.0, with LVT
flops and its early SRAM clocks, needed 1,866. Setup repair may still move
the launching flop of a critical path. After the clock tree every gate is
set to RVT, and setup repair then speeds up only the paths that need it,
by a faster flavor before a larger cell, because a flavor swap costs no area
and the area target leaves 147 um2 above release 1.2. SLVT is expected on the
adder trees, the homogeneity compare and the north input's buffers, LVT on
the rest of those paths, and RVT everywhere else (control, sequencer, ring,
delay lines). The expected shares are 5 to 10% SLVT and 20 to 35% LVT.

Leakage bounds the faster flavors more than the 25% limit on SLVT. In
release 1.2's closing build a combinational cell leaks about 2.0 nW at SS on
RVT, 29 nW on LVT and 85 nW on SLVT (``make power-split``). With about
10,000 cells on LVT and 3,000 on SLVT the standard cells leak about 0.7 mW at
SS, against release 1.0's 0.997 mW.

Clock tree, hold and power
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built as for the 1.0 GHz block. Its insertion (299.3 ps at SS in
release 1.2) and skew (54.9 ps) do not depend on the period, but the skew now
takes 6.6% of the period instead of 5.5%. Hold at FF depends on the short
paths, which stay RVT, so hold repair is expected near the 480 buffers of
release 1.2's base (release run of b4a6bb6; release 1.1's block had 383), with more where a launching flop moves to a faster flavor. The limit
is 933.

The standard cells drew 13.81 mW over the workload at TT in release 1.2 at
1.0 GHz, almost all of it switching. At 1.2 GHz this scales to about 16.6 mW,
and the faster flavors and larger cells on the critical paths add about 5%,
about 17.5 mW against the target of 20.57 mW (release 1.0's 17.146 mW at
1.0 GHz, scaled to the same energy per pixel). Full load scales from 18.655 mW
to about 22.4 mW, and idle power, mostly the ungated part of the clock tree,
scales with it and stays near 9%. With nine SRAMs at 1.8 mW the block draws
about 34 mW, and the static drop, 0.38% in release 1.2, stays near 0.45%.

Floorplan
~~~~~~~~~

The outline, the SRAM row, the pins and the spare grid are the base's,
because the grade must drop into the same array slot. The north input is the
only class that the floorplan limits. Its registers cannot move into the SRAM
row, so the wire across the row is buffered on faster cells by setup repair,
and the input registers are kept at the row's south edge.

Outcome
~~~~~~~

The grade's closing build (``runs/grade-1200.rst``) met every target with
the floorplan, synthesis and flow above and no RTL patch. Where it differs
from this plan:

- Setup repair after the tree chose SLVT for almost every flavor swap, since
  its move list tries the fastest flavor first: 8.13% SLVT and 1.11% LVT,
  against the expected 5 to 10% and 20 to 35%. Standard-cell leakage at SS
  came to 0.471 mW, 0.378 mW of it in the SLVT cells, against the estimate
  of about 0.7 mW.
- Hold repair put in 574 buffers, against about 480 expected; 564 launching
  flops moved to SLVT.
- The standard cells drew 16.68 mW over the workload at TT, against the
  estimate of 17.5 mW; full load was 22.577 mW with idle at 8.5%, and the
  static drop 0.47% on VDD.
- The worst routed path (+4.3 ps at SS) is the sequencer's ``fetch_word``
  fan-out into the SRAM read-data select, which the path classes above do not
  name; the homogeneity compare, the worst class at placement, kept +28.1 ps.
- The clock tree reached 310.8 ps of insertion at SS and 68.5 ps of skew with
  the SRAM pins, against 299.3 ps and 54.9 ps in release 1.2.

Closing under the coupling bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off grounds every coupling capacitor once, which is exact only while
every neighbor is quiet, and the toolset has no crosstalk delay analysis. A
neighbor that switches the same way as the victim during its transition takes
the coupling away, and one that switches the other way counts it about twice.
The grade is therefore also judged under a bound that holds for any timing of
the neighbors: every check reads its early paths with the coupling removed and
its late paths with the coupling doubled. A hold check then sees its launching
clock and data early and its capturing clock late, and a setup check the
reverse. CRPR still removes the common part of the two clock paths. For hold
that is exact, because both edges are the same edge and the same wire cannot
switch both ways at once. For setup the edges are a period apart, so the
credit is optimistic by the common wires' spread under the bound. The bound
assumes that the neighbors of every wire of a path all switch against it at
once and needs no timing windows. It is not an upper bound for a slow victim
beside a much faster aggressor, where the coupled charge acts more strongly
than twice, and it leaves glitches out.

``make coupling-bound`` (:doc:`../runs/coupling_bound`) is the project's check
of the bound. It extracts the routed block with every coupling capacitor kept,
times setup and hold at SS and FF in ``func`` and ``shift``, and times the
halo seams flat with three instances under the same bound. Note that OpenSTA's
``read_spef -coupling_reduction_factor`` takes every factor but 0 as 1, so the
late side is read from a copy of the extraction with each coupling capacitor
doubled. A session that reads the factor 2 instead times the late side
nominally: it read release 1.3's grade at -12.3 ps of setup at SS, against
-234.3 ps with the coupling doubled.

The outside of each port stays at the nominal mean clock arrival of the
block's registers, a number per corner, because the neighbor's or the chip's
register that drives or samples the port is not on this block's wires. The
sign-off's constraints refer each port delay to a register's arrival instead
(:doc:`interface`), and under the bound that register's own clock would move
with this block's coupling, on the data side and without CRPR, so the input
checks would be too hard and the output checks too kind. The seams are
judged in the flat timing of three instances, where the neighbor's own tree
and wires are under the bound too.

Release 1.3 under the bound
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The table gives release 1.3's grade by class, in ``func``, nominally and
under the bound, with the ports at the nominal mean arrival (``make
coupling-bound`` at commit 46d77b5 on a rebuild of release 1.3's grade, whose
ECO round reproduced the recorded build's figures). The nominal figures keep
every coupling capacitor, where the sign-off drops those under 0.1 fF, and
differ from the sign-off's by up to 9.2 ps for that reason (the read-data
select at -4.9 ps against +4.3 ps).

=====================  ================  ================  ================  ================
Class                  Setup at SS       Setup at SS       Hold at FF        Hold at FF
                       nominal (ps)      bound (ps)        nominal (ps)      bound (ps)
=====================  ================  ================  ================  ================
North input            +153.3            +57.7             +24.8             -26.0
South output           +74.9             +9.1              +87.1             +57.1
Halo inputs            +52.6             +27.7             +15.1             -0.2
Halo outputs           +39.5             +12.3             -0.6              -14.6
Scan links             +305.6            +261.1            +6.4              -33.8
SRAM inputs            +138.9            -24.4             +19.8             -25.9
Read-data select       -4.9              -234.3            +35.3             +10.5
Clock-gate enables     +107.3            -48.9             +117.6            +88.2
Arithmetic             +1.3              -146.2            +5.1              -36.4
=====================  ================  ================  ================  ================

Setup at FF keeps +128.5 ps under the bound and hold at SS falls to -23.3 ps
(scan links, the north input at -15.7 ps and the select's output registers).
In ``shift`` the reset input's paths, bounded at one pixel period, lose 125 ps
at SS under the bound and end at -66.4 ps. Three abutted instances with the
middle one's clocks 50 ps early and late keep +330.6 ps of setup at SS and
-7.3 ps of hold at FF under the bound (+369.8 and +18.1 ps nominally).

Budget by class
^^^^^^^^^^^^^^^

Hold is the grade's first target under the bound, because a slower clock does
not recover it. Each class below has its budget at FF and the means that the
flow spends on it. A hold buffer that adds d at FF adds about 2 d at SS
(``HB4xp67`` on RVT, which hold repair takes for its delay per area, at its
smallest load: 33.8 ps at FF, 67.1 ps at SS).

=====================  ===========================  =========================================
Class                  Bound hold at FF to close    Means
=====================  ===========================  =========================================
North input            26.0 ps on 6 bits            Hold buffers at the input registers. The
                                                    least setup at SS under the bound is
                                                    +57.7 ps and 1.9 x 26.0 = 49.4 ps, so every
                                                    bit keeps a window of about 8 ps before
                                                    the repair's margin and the steps of whole
                                                    buffers, which leave about 1.4 ps (M3).
Halo outputs           14.6 ps on 22 ports          Hold buffers before the output pins, where
                                                    setup at SS keeps +12.3 ps under the bound
                                                    and +39.5 ps nominally.
Scan links             33.8 ps on 56 links          Hold buffers. The links keep over 260 ps of
                                                    setup.
SRAM inputs            25.9 ps on 337 pins          Clock spacing first, then hold buffers.
Arithmetic             36.4 ps on 36 endpoints      Hold buffers, mostly into the select's
                                                    output registers.
=====================  ===========================  =========================================

About a third of the hold lost under the bound is the clock's own: in the
grade's first rebuild with the flavor order below, the worst hold at FF was
-29.8 ps with the clock read nominally on the late side and -55.2 ps with the
clock nets' coupling doubled there. The trunk keeps twice the kit's spacing on
M4 to M7 from release 1.2, which already puts its neighbors two tracks away,
because those layers keep every wire on its track. A wider trunk rule must
reach the third track, four times the spacing. The leaf nets get twice the
spacing on M4 to M7, so that a leaf that leaves M3 keeps its neighbors a track
farther away. M1 to M3 keep the kit's spacing at the pins.

Setup at SS under the bound is the hardest target.
The extraction puts more than half of the wire capacitance on the neighbors
(40.6 pF of coupling against 29.1 pF to ground over the grade), so doubling it
slows every wire-dominated stage, and the grade's
arithmetic loses 147 ps and the read-data select 229 ps against an 833 ps
period. The 1.0 GHz block loses as much (-137.7 ps, its worst arithmetic path,
against +49.2 ps nominally). Closing that would need about a fifth more speed
on the failing paths, 535 endpoints with -25.8 ns of TNS in four classes
(arithmetic, read-data select, SRAM inputs and clock-gate enables). Flavors
alone can't give it, because the loss is in the wires, but SLVT (8.13% against
25%) and leakage (0.471 against 0.997 mW) keep room. The attempts, each to be
recorded with its WNS and TNS under the bound, are setup repair that reads the
whole bound after the route, a two-track spacing rule on the nets of the
failing paths (the ``fetch_word`` fan-out first), a copy of ``fetch_word`` for
each SRAM with a later capture clock for ``read_stage``, and a grade patch that
moves one of the datapath's padding stages into the adder trees with the
latency unchanged. Until they are made, setup at SS under the bound is an open
target.

The read-data select (``fetch_word`` into ``u_line_store.read_stage``) is
budgeted as a class of its own. Its worst launching register,
``fetch_word[8]``, drives 58 and then 64 loads through two buffers, its capture clock came 29.8 ps before
its launch clock in release 1.3, and it has the longest wires of any register
path. It gets
setup repair's buffering and cloning like any other path, and is listed by
``make coupling-bound`` with the other classes.

How the flow closes
^^^^^^^^^^^^^^^^^^^

The grade's settings in ``flow/config.mk`` add these steps to the 1.0 GHz
flow. The rebuilds with them are recorded in ``runs/grade-1200-bound.rst``.

- Flavor order. Every setup repair runs first with SLVT barred and then with
  every flavor (``flow/vt_order.tcl``), so a path that LVT, sizing or
  buffering can close takes no SLVT.
- Setup margin before the route. The global route's repair keeps 15 ps of
  setup (``ROUTE_SETUP_MARGIN``).
- Clock spacing. ``CLOCK_TRUNK_SPACING`` and ``CLOCK_LEAF_SPACING`` set the
  trunk's and the leaves' spacing on M4 to M7 (twice the kit's and none by
  default).
- Hold repair under the bound, a corner at a time, when make is given
  ``ECO_COUPLING_BOUND=corners``. Its route has not yet ended clean, and it
  has not been run with the probe described below, so the grade's default
  round repairs as the sign-off reads the wires. The ECO round extracts the
  routed block with every coupling capacitor and writes a copy with every
  coupling capacitor doubled. A session of its own for each corner, FF then
  SS (``flow/eco_corner.tcl``), loads that corner alone, reads the early side
  without coupling and the late side from the copy, holds every port's outside
  at the nominal mean clock arrival of that corner, as ``make coupling-bound``
  does, and repairs hold with 3 ps of margin, adding hold buffers only up to
  933 in the block. A port delay can't be a number per corner in a session that
  holds both corners, and with the constraints' reference register the bound
  moved the outside with the clock on the data side, which made the inputs'
  hold about 25 ps too hard at FF and the outputs' too kind (M1). Each session
  writes its netlist edits (``flow/eco_edits.tcl``), and the round applies them
  to its own database. The SS session then repairs setup under the bound,
  without SLVT first (``ECO_SETUP_UNDER_BOUND``), which buys back at SS what
  the hold buffers spent there.
- Repair as the sign-off reads the wires. The round then reads the extraction
  once at both corners and repairs setup and hold with 3 ps of margin, so the
  hold buffers keep the sign-off's setup.
- Up to two rounds, each legalizing only new and resized cells and routing
  again the nets that it changed: every net of a new, resized or moved cell,
  and of a cell that kept its master and place only the nets of its pins
  whose net changed. The route runs first in a probe session on a copy of
  the database and the guides. The router can stop with DRT-1231 on a pin of
  a net that the round left alone, and a route that follows in the same
  session keeps what the stopped route held, so the round never routes after
  a stop: it opens the nets of the named pin's cell and of its neighbors
  within 1 um and probes again, up to three probes, and routes in its own
  session after a probe that finished. A route that leaves violations has
  their nets opened and routed once more, and a violation left after that
  stops the stage. On the grade the first probe stops on one scan input, and
  the round then routes clean (``runs/release-1.3.3.rst``). A last reading of
  the bound at each corner closes the rounds under the bound.
- Corner repair in the route stage. The route stage checks the die for
  corners between two nets, routes both nets again, puts a blocking wire over
  a corner that survives a round, and fails on a corner that remains
  (``runs/corner_repair.rst``).

The hold buffers are the main cost. Release 1.3's grade has 574, and the
limit is 933. About 458 endpoints fail hold at FF under the bound, 337 of them
SRAM inputs that need about 29 ps each, so one buffer each would exceed the
limit. The clock spacing must take part of the loss before the buffers do,
and the SRAM inputs' loss must be cut at its source. An ``HB4xp67`` takes
0.102 um2, and the area (5,629.3 um2 against 5,800.7 um2) and leakage
(0.471 mW against 0.997 mW) keep room for several hundred. The flavor order
moves swaps from SLVT to LVT, which lowers the leakage at SS and costs setup,
and the 15 ps margin before the route pays for that.
