Function checks: bench, coverage and mutants
============================================

The bench, coverage and mutant checks of sign-off were run at ``NUM_HYP`` 5 on
commit e4e97a3 with
``signoff run signoff/tamworth_rms.toml --only lock,design,bench,coverage,mutants -j 4``.

============  =============================================================
Check         Result
============  =============================================================
bench         Six runs pass, 8.6 s of simulation in total
              (pixels_per_kclock 1000, latency_clocks 15408)
coverage      Lines 587 of 587, branches 230 of 231. The branch not
              reached is the test-mode bypass of the reset synchronizer.
mutants       29 of 30 caught (at least 26), 16 of 20 in control logic
              (at least 14)
============  =============================================================

At ``NUM_HYP`` 4 the first mutant run left survivor 98, a reload request that
was not kept through a pixel reset. The bench's ``reset_pixel`` run then
gained a two-cycle pixel reset followed by a frame at edge 128 on a
non-default configuration, which fails on that mutant with 60 mismatches
(``bayer_pixel dut 514 model 0``).

Mutant survivors at NUM_HYP 5
-----------------------------

The mutant check at NUM_HYP 5 left five survivors. Four of them were already
judged equivalent at NUM_HYP 4, and one (95) is new because it sits in the
homogeneity unit of the non-directional hypothesis, which only exists at
NUM_HYP 5. None of the five changes a port value under functional inputs
(``test_mode`` and ``scan_en`` low), so no bench run can catch them and the
bench was left as it was. Formal checks prove three of them (18, 95 and 110)
equivalent at the ports of the unit that holds the mutant, taken together
with the unit that reads it where the first alone is not equivalent.
Survivors 104 and 107 stay unproved. The mutant check stays at the same
result:

===============  ===========================  ===========================
Draw             NUM_HYP 5, first run         NUM_HYP 5, this run
===============  ===========================  ===========================
All              29 of 30 caught (96.7%)      29 of 30 caught (96.7%)
Control          16 of 20 caught (80.0%)      16 of 20 caught (80.0%)
===============  ===========================  ===========================

Both bars are met (26 of 30 and 14 of 20).

======  ============================================  ==========  ================================================
Number  Mutant                                        Outcome     Reason
======  ============================================  ==========  ================================================
18      ``u_window`` set 0, ``column_register[72]``   Proved      Slot 7 is never selected on that tap
        stuck at 1 (slot 7, bit 2)
95      ``g_hyp[4].u_homog``, ``last_stored`` loaded  Proved      The loaded word cannot change between the two
        on ``!read_phase[7]``                                     candidate load cycles
104     ``g_hyp[1].u_homog.sram_write`` stuck at 1    Unproved    The extra write is overwritten before any read
                                                                  that reaches an output
107     ``u_sequencer.source_now`` inverted           Unproved    The per-line registers settle one cycle later,
                                                                  long before the engine uses them
110     ``u_halo.west_take_first`` without            Proved      Every halo line captures the mirror source
        ``halo_line``                                             again before its west halo merge
======  ============================================  ==========  ================================================

After the reset-pair mend
~~~~~~~~~~~~~~~~~~~~~~~~~

The mend of commits 67899bd and 55bbad8 added one expression to the draw,
``both_reset && both_reset_last`` in ``u_ring``, and the same check on 55bbad8
left it as survivor 6 (``both_reset`` inverted, so that the clear comes one
edge after both resets end). The draw also numbers survivor 18 of the table
above as 19; it is the same mutant. The check reads 28 of 30 caught (1 proved
equivalent, 1 set aside) and 16 of 20 in control logic, against bars of 26 and
14. No run of the locked testbench resets the two domains close together, so
none can catch survivor 6. ``tests/reset_pair.sh`` catches it: with the mutant
applied by hand to a copy of the RTL, case 1 clears the configuration at
ring-reset offsets of 13.3, 15.0 and 16.7 ns after ``rst_n`` rises, where it
must be kept, and the script fails. That bench is not among sign-off's
benches, so the check's own count is unchanged.

Formal checks
~~~~~~~~~~~~~

You run the checks with ``make mutant-proofs``, which calls one script per
survivor in ``tests/mutant_equivalence`` (``mutant_18.sh`` to
``mutant_110.sh``). A script passes only when every proof in it passes, and
an undecided or failed proof fails it. The script takes the mutant as a patch
(by default the survivor's own ``mutant_NN.patch``), applies it to a copy of
the RTL and renames the patched module, so that the original and the mutant
stand side by side in one harness. SymbiYosys then proves the harness's
assertions by k-induction with the yices engine, reading the RTL with Yosys
0.69 and its built-in ``read_slang``. Work files go to
``build/checks/mutant_equivalence``, or to ``$MUTANT_WORK`` when it is set.
To check another patch, give it as the argument, for example
``bash tests/mutant_equivalence/mutant_110.sh tests/cases/mutant_110_west_late.patch``.

A check compares every output of its unit in every cycle. Where the unit
alone is not equivalent, the check takes in the unit that reads the changed
output and compares that reader's ports instead. Lemmas on internal registers
are proved together with the ports, so that the induction closes within a
few cycles although a line is 2,560 cycles long. The checks of 95, 104 and
110 run the pixel clock, the engine clock gate and the SRAM clock gates as
separate clocks (``multiclock on``). Each SRAM macro is replaced by a stand-in
that returns any word at each of its clock edges and holds it in between. The
mutant copy reads the original's stand-in, which is sound because the check
also compares the pins of every access of both macros.

These results come from one run of ``make mutant-proofs`` on the working
tree of commit cd7e480, 45 s in all, with one check at a time:

========  ==========================  =======================================  ============  ======
Survivor  Check                       Unit and ports compared                  Result        Time
========  ==========================  =======================================  ============  ======
18        ``mutant_18_window``        ``rms_window``, every output             Proved        2 s
18        ``mutant_18_sequencer``     ``rms_input`` and ``rms_sequencer``,     Proved        1 s
                                      no slot 7 on the mutated tap
95        ``mutant_95_homog``         ``rms_homog`` with ``rms_select``,       Proved        15 s
                                      Bayer port and macro pins
95        ``mutant_95_stream``        ``rms_input`` and ``rms_sequencer``,     Proved        1 s
                                      the stream that ``mutant_95_homog``
                                      assumes
104       ``mutant_104_homog``        as for 95                                Fails         12 s
107       ``mutant_107_sequencer``    ``rms_sequencer``, where read            Holds, not    2 s
                                                                               at the ports
110       ``mutant_110_store``        ``rms_halo`` with ``rms_line_store``,    Proved        12 s
                                      halo and column ports, macro pins
========  ==========================  =======================================  ============  ======

The checks start from registers at zero, as the mutant check's own proofs do,
and assume the following of their inputs. The design around each unit
guarantees every one of them.

=============================================  ===========  ====================================================
Assumption                                     Checks       Reason
=============================================  ===========  ====================================================
``test_mode`` low                              95, 104,     It is held low in operation. In test mode the SRAM
                                               110          clock gates are forced open, and the original reads
                                                            unknown data as well.
No slot 7 on set 0's cluster south tap         18 window    ``mutant_18_sequencer`` proves it for any input.
The setting changes only in the cycle after    95 stream,   ``rms_config`` loads its active setting only at
``frame_accept`` or a pixel reset              107, 110     ``frame_accept`` and clears it in reset.
A pixel reset lasts at least two cycles        107          ``rms_config`` holds ``domain_reset`` until its
                                                            release count reaches 124.
Two reset cycles at the start                  110          ``rst_n`` is asserted at power-up, and
                                                            ``rms_config`` then holds the same reset.
Window columns 0 to 2047, one per engine       95, 104      ``mutant_95_stream`` proves the sequencer's stream
clock edge, with the engine clock running                   (positions 6 to 2053) and engine clock (positions 2
32 edges after them and no new stream before                to 2200). The window delays the stream by six engine
                                                            clock edges.
=============================================  ===========  ====================================================

Each script was also run once on a mutant that is not equivalent. The cases
are kept in ``tests/cases``, and survivor 104 needs none because its own
check fails:

==================================  ==================  ===================================================  ======
Case                                Script              Result                                               Time
==================================  ==================  ===================================================  ======
``mutant_18_slot_4.patch``          ``mutant_18.sh``    Fails, trace at step 4 (``diagonal_135`` differs)    4 s
``mutant_95_column_6.patch``        ``mutant_95.sh``    Fails, undecided, the induction breaks at the        21 s
                                                        lemma on the mutant's ``last_stored``
``mutant_107_plan_early.patch``     ``mutant_107.sh``   Fails, undecided, the induction breaks at            2 s
                                                        ``center_bottom``
``mutant_110_west_late.patch``      ``mutant_110.sh``   Fails, undecided, the induction breaks at the        10 s
                                                        lemma on ``west_take``
==================================  ==================  ===================================================  ======

The base cases (8 cycles for 107, 12 for 95 and 4 for 110, whose steps are
half cycles) are too short to reach the line positions at which three of
these cases change a port, so they fail as undecided and not with a trace. A
base case of 24 cycles for 95 still found no trace.

What stays unproved
~~~~~~~~~~~~~~~~~~~

104
  ``mutant_104_homog`` fails at step 29 of its base case, at the first read,
  where the mutant's macro sees ``we_in`` high. The unit is therefore not
  equivalent at its ports, and the mutant check's own proof found the same
  difference in frame 0. At the Bayer port the stray word is harmless only
  through the frame structure: the next frame first reads it in a processing
  line whose counts never reach the output, and the line after masks its
  north rows with ``center_top``. A proof would need the sequencer, every
  hypothesis and separate SRAM contents for both copies, and was not
  attempted.

107
  ``mutant_107_sequencer`` proves that the per-line values are equal at every
  engine clock edge except the first edge of a pixel reset, and that
  ``output_row`` and ``output_first_row`` are equal after the first plan
  following a reset, except at position 2302. The first engine clock edge of
  a pixel reset loads the values from before the reset into the window and
  the homogeneity units, and the mutant's differ there after a frame start
  with a new setting, after a reset before the first plan, or at position
  2302. Those registers are reloaded one edge later, and what they spread
  into the engine's pipelines is overwritten long before the 124-cycle reset
  ends, but no check covers that path. The step from equal values at the
  engine clock edges to equal block ports also rests on reading the RTL:
  every reader of these values is clocked by the engine clock, and
  ``own_column`` of the select is zero at position 2302.

Weaknesses found
~~~~~~~~~~~~~~~~

* The reasoning for 107 missed the first engine clock edge of a pixel reset,
  as described above.
* Survivor 104 is not equivalent at its unit's ports, although the table
  listed it as equivalent before.
* Survivors 95 and 110 are equivalent only together with their readers.
  After a pixel reset the mutant's ``last_stored`` gives ``rms_homog``
  different counts for columns outside the own range, and mutant 110 changes
  ``west_fill`` in lines without a row. Neither unit was run as a check on its
  own.
* The proof of 18 holds from a start at zero. From another power-up state the
  slot registers can select slot 7 at the first engine clock edges of the
  power-up reset, before the cleared row sources reach them. No check was run
  from such a start.

Survivor 95
~~~~~~~~~~~

Count the engine clock edges from E1, the edge that registers a read request
of the chroma SRAM. The word of eight columns is then read at E2 and written
back at E9. Columns 0 to 6 stream straight from the read data.
Column 7 streams from ``last_stored`` in the cycle after E9, because the write
destroys the read data. ``last_stored`` is read only in cycles with
``read_phase[7:1]`` all zero. The unmutated design loads it at E9 and the
mutant loads it at every edge except E9, so in the cycle where column 7 is
used the mutant holds the value loaded at E8 instead.

Both loads take ``read_data``, which changes only on an SRAM clock edge. The
SRAM clock is gated by its own access or opened by the pixel reset. During a
line the window column steps by one every cycle from 0 to 2047, so the next
read is issued exactly eight cycles after the last, and no access falls
between E2 and E9. The engine clock runs without a gap from line position 2
to 2200, which holds the whole stream, so E8 and E9 are consecutive clock
edges. The two loads therefore see the same word. A pixel reset that opens
the SRAM clock also clears ``read_phase``, so column 7 of that word is never
streamed, and the frame is dropped.

In all other cycles ``last_stored`` fills the chroma pipeline for stripe
columns below 0 and above 2047, and after a reset. Those columns never form
the 3x3 neighborhood of an own column (the count of own column x uses stripe
columns x+3 to x+5, all streamed from SRAM reads), so no count that reaches
the Bayer output changes. Image content does not matter, because the two
designs hold the same chroma at every own column whichever hypothesis wins.

The mutant check's own proof cut the SRAM out, which leaves ``read_data``
free to change between E8 and E9. That is why it reached only eight frames
without a counterexample and left the mutant undecided. The check
``mutant_95_homog`` holds the word between the macro's clock edges and proves
the argument above.

Survivors 18, 104, 107 and 110
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of these units depends on the hypothesis count, and the reasoning from
NUM_HYP 4 still holds.

18
  The mutated tap is the last row of the newest row's own cluster row (window
  row 1 + i). It is row n - i + 3 for the newest row n, and processing ends
  with n = H. If n is at most H-1, that row is either in the frame or filled
  by a row from n to H-1, so the slot is at most 4. If n = H, the slot is 5
  (i from 1 to 3) or 9 (i = 0). Slot 7 needs n = H+2, which no processing
  line reaches. An enumeration of
  the sequencer's row-source logic over every row phase, heights 8 to 39 and
  every processing line found no slot 7 on that tap.

104
  Every access of hypothesis 1's SRAM also writes. The SRAM returns the old
  word on a write access, so the read data is unchanged, and the correct word
  is written at E9 of the same word. Only a pixel reset between E2 and E9 can
  leave the stray word in place. The frame is then dropped, and the next
  frame first reads that word in its first processing line (center row -1),
  whose counts never reach the output, and rewrites it there.

107
  The row sources, phases, threshold and row flags are then loaded in every
  cycle except the one after the plan at line position 2300, so the new plan
  appears at position 2303 instead of 2302. The threshold and column phase
  are then copied from the active configuration in every cycle, which only
  changes at an accepted frame start. That happens after the last processing
  line of the previous frame and before the first processing line of the
  next. This reasoning misses the first engine clock edge of a pixel reset
  (see Formal checks).

110
  The west mirror source is then captured at position ``west_start`` in every
  line, not only in lines with a row. The source is read only by the west halo
  merge, near position 2100 of a line with a row, and each such line captures
  all four columns again at positions 3 to 12.

Simulation checks
~~~~~~~~~~~~~~~~~

Each survivor was repeated from the mutated netlist of the mutant check on
all six bench runs and on an extra run that sweeps a pixel reset across the
streams of 24 frames. All 35 runs ended with BENCH PASS. With no mutant on,
the same build passes all seven runs, and with mutant 1 on it fails the
workload, reset_ring and sweep runs, which shows that the build carries the
mutants.

A copy of the RTL, not kept in the repository, carried a shadow of each
mutant beside the real logic and compared the two wherever the value is
used:

==========  ===============================================  ==========  ======
Mutant      Compared                                         Checks      Differ
==========  ===============================================  ==========  ======
95          Chroma pipeline at own center columns, all five  4,123,525   0
            hypotheses
107         Per-line registers while the engine runs         887,366     0
110         West mirror source at positions 2090 to 2120     15,469      0
            of lines with a row
18          Slot 7 on the mutated tap while the window is    830,209     0
            valid
==========  ===============================================  ==========  ======

The sums cover the six bench runs and the reset sweep. For 104 the copy kept
a second memory written on every access. Out of 517,570 reads, a reset met
a word in flight 155 times, 105 later reads found a word that the mutant had
left changed, and none of them fell in a line with an output row.

The checks were seen to fail. The shadow of 95, moved to column 6, differed
in 27,342 to 28,569 of 128,520 cycles of the workload run in each hypothesis.
The shadows of 107 and 110 differ from the real registers in many cycles
where the values are not used, and slot 7 is selected on the outer north tap
of the same window set.

These checks are simulation with the bench's stimulus and do not replace a
proof. Scan mode was not simulated. With ``test_mode`` high the SRAM clock
gate is forced open, and the unmutated design reads unknown data as well.
