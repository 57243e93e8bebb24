Reset pair
==========

A pixel reset followed closely by a ring reset could leave the two domains on
different configurations. The pixel domain applied one configuration after
the resets, and a later pixel reset alone reloaded another, so the image
changed its colors, threshold or bypass at that later reset. The ring reads
back only its shift register, so the host could not see it.

Cause
-----

The ring domain judged "both in reset" from ``rst_n`` as synchronized on
``ring_clk``, which stays asserted for up to two ``ring_clk`` periods after
``rst_n`` rises. The pixel domain leaves its reset two ``clk`` edges after
``rst_n`` rises and copies the holding register one edge later, on the
request that its reload raised during the reset or on one that was already in
flight. A ring reset that started in that lag then cleared the staging and
holding registers after the pixel domain had taken them, so the next reload
brought the default.

The same lag broke the crossing. A ring reset dropped the request and, with
the pixel reset still seen, cleared the holding register at the same
``ring_clk`` edge, while the pixel domain's synchronized request stayed high
for two more ``clk`` edges. A pixel domain leaving reset in that window copied
the register within a nanosecond of its change, which only the crossing's
1.0 ns ``set_max_delay`` bounded.

Fix
---

The mend is in ``rms_ring``, ``rms_config`` and the top level:

- The ring domain holds its request low while it sees the pixel domain in
  reset, so every clear comes before the request that answers the reload. It
  sees the pixel reset through the pixel domain's own synchronized reset, so
  it never answers a pixel domain that has not yet been clocked out of
  reset.
- It clears the staging and holding registers only when both synchronized
  resets were asserted at two edges in a row (``both_reset_last``), so every
  bit of the holding register takes the same decision when a reset is
  asserted close to an edge.
- A ring reset no longer drops the request. A transfer in flight finishes,
  and the reload is answered during a ring reset.
- The pixel domain copies only a request that it has seen low since its own
  reset (``request_dropped``), so a request still high from before the reset
  is never taken.

The first mend (67899bd) took the ring domain's view of the pixel reset from
``rst_n``. A reading of the mended plan showed that with ``rst_n`` released
while ``clk`` was stopped, the ring domain then answered before the pixel
domain had been clocked out of reset, and the handshake locked (review P4).
The second (55bbad8) takes it from the pixel domain's synchronized reset.

The holding register is now loaded only while the request and its
synchronized acknowledge are low, and cleared only while the pixel domain is
in reset, which is the reason that the crossing's waiver now gives. The rule
in terms of the inputs is in the plan's section on resets: the configuration
is cleared when both inputs are low at the same time, kept when one rises more
than 12 ns before the other falls, and either in between, and in every case
the pixel domain applies what a later pixel reset reloads. Two new flops were
added, one in each domain.

Test
----

``tests/reset_pair.sh`` runs ``tests/reset_pair_tb.sv`` at ``NUM_HYP`` 5 and
3. Each trial applies a configuration, runs a one-row frame after the resets
and after each of two later pixel resets alone, and requires the three to
agree on bypass. ``ring_clk``'s phase moves by a fraction of a nanosecond from
trial to trial.

- Case 1 loads C = 18'h2286c, pulses ``rst_n`` for 20 ns and then
  ``ring_rst_n`` for 20 ns at an offset swept from 0 to 25 ns after ``rst_n``
  rises, and requires C where the offset is over 12 ns.
- Case 2 applies A (no bypass), sends B = 18'h2f7fe, and pulses ``rst_n`` from
  10 ns before to 20 ns after the edge that loads the holding register, with
  the ring reset 0.5 to 18 ns after ``rst_n`` rises.
- Case 3 pulses the resets while ``clk`` is stopped, alone or both together,
  and starts ``clk`` 0.5 to 2 us later. The frame must run on the kept or the
  default configuration, and a later update must apply. A second run of the
  case starts from power-up with ``clk`` stopped, over 16 seeds of the power-up
  values.
- Case 4 applies A, holds ``rst_n`` low for 1 us while B is updated, and pulses
  ``ring_rst_n`` 12.5 to 40 ns after ``rst_n`` rises. The frames must run on B.

The script takes about 30 s and runs in CI beside the abutted test. Trials
failed, of 16 in each case's main run, the same at ``NUM_HYP`` 5 and 3:

=============================  ==========================  ============  ===================  ============
RTL                            Case 1                      Case 2        Case 3               Case 4
=============================  ==========================  ============  ===================  ============
1b728d3, before the mend       7 mismatches, 2 C not kept  8 mismatches  0                    16
67899bd, first mend            0                           0             5, and 2 of 48 from  0
                                                                         power-up
55bbad8 and later              0                           0             0                    0
=============================  ==========================  ============  ===================  ============

Case 4 shows a third fault of the RTL before the mend: B, staged during the
pixel reset, was lost in every trial. Case 3 fails on the first mend (67899bd)
where ``clk`` stops during the reload and starts again later, and, for 2 of
16 sets of power-up values, from power-up. Both frames are then refused,
because the handshake locked. In a separate sweep of 200 power-up seeds the
power-up trial failed 51 times on 67899bd and never on the final RTL. The
bench sees only the bypass bit at the ports, so a reload of another
configuration without bypass would pass it, and it was run on the RTL only,
not on a netlist.

The locked testbench, coverage and mutants pass on the mended RTL
(``signoff run signoff/tamworth_rms.toml --only lock,design,bench,coverage,mutants``).
The mutant draw took in one new expression and left one new survivor, 6
(``both_reset`` inverted in ``clear``, which clears one edge after the
resets end). No run of the locked testbench catches it, so the mutant check
reads 28 of 30 caught where it read 29 of 30, against a bar of 26, with
control at 16 of 20. ``tests/reset_pair.sh`` catches it: with the mutant
applied by hand to a copy of the RTL, case 1 clears C at ring-reset offsets
of 13.3, 15.0 and 16.7 ns, where it must be kept, and the script fails. The
four-state reset simulation (``tests/reset_xcheck.sh``) passes.

Not covered: the bench does not place a reset within a flop's setup window,
so the two-edge rule against a metastable clear is argued in the plan, not
simulated.
