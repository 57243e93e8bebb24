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
NUM_HYP 5. All five change no port value under functional inputs
(``test_mode`` and ``scan_en`` low), so no bench run can catch them and the
bench was left as it was. The mutant check stays at the same result:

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
18      ``u_window`` set 0, ``column_register[72]``   Equivalent  Slot 7 is never selected on that tap
        stuck at 1 (slot 7, bit 2)
95      ``g_hyp[4].u_homog``, ``last_stored`` loaded  Equivalent  The loaded word cannot change between the two
        on ``!read_phase[7]``                                     candidate load cycles
104     ``g_hyp[1].u_homog.sram_write`` stuck at 1    Equivalent  The extra write is overwritten before any read
                                                                  that reaches an output
107     ``u_sequencer.source_now`` inverted           Equivalent  The per-line registers settle one cycle later,
                                                                  long before the engine uses them
110     ``u_halo.west_take_first`` without            Equivalent  Every halo line captures the mirror source
        ``halo_line``                                             again before its west halo merge
======  ============================================  ==========  ================================================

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

The formal check cut the SRAM out, which leaves ``read_data`` free to change
between E8 and E9. That is why it reached only eight frames without a
counterexample and left the mutant undecided.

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
  next.

110
  The west mirror source is then captured at position ``west_start`` in every
  line, not only in lines with a row. The source is read only by the west halo
  merge, near position 2100 of a line with a row, and each such line captures
  all four columns again at positions 3 to 12.

Checks run
~~~~~~~~~~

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

The checks are simulation with the bench's stimulus and do not replace a
proof. Scan mode was not simulated. With ``test_mode`` high the SRAM clock
gate is forced open, and the unmutated design reads unknown data as well.
