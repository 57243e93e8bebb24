CI time with the 1.2 GHz grade
==============================

CI must also run the 1.2 GHz grade's bench and its flow through placement
(``GRADE=1200``). Before the grade was added, CI ran the base's benches,
ECO 1's patched testbench at 1.0 ns, the three-instance test and the base's
flow through placement, one after another. Adding the grade's bench and flow
to that list would have taken CI to about 28 minutes, over the 20-minute aim.

Steps timed apart
-----------------

Each step ran on its own, one after another, on a clean clone of commit
1571941 with an empty HOME, at nice 5 and 8 threads. Another flow at 5
threads ran on the machine meanwhile, and the load average at the steps' ends
lay between 4.2 and 9.6.

==============================================================  ========
Step                                                            Time (s)
==============================================================  ========
Base lock, design, bench, coverage and mutants                  130
ECO 1's patched copy, then its lock, design and bench           18
Three-instance test                                             17
Base through placement (``GPL_ROUTABILITY_DRIVEN=0``)           625
Base ``make check-place``                                       80
Base floorplan and scan check                                   6
Base early sign-off                                             41
Grade's patched copy, then its lock, design and bench           15
Grade through placement (``GPL_ROUTABILITY_DRIVEN=0``)          631
Grade ``make check-place``                                      85
Grade floorplan and scan check                                  5
Grade early sign-off                                            37
==============================================================  ========

The flows take 89% of the summed time, and global placement alone 265 s of
the grade's 631 s. Global placement used 204% of a core on average with 8
threads, and every other stage about one core.

Change
------

ECO 1's bench runs the same patched RTL and testbench as the grade's bench,
at 1.0 ns instead of 0.833 ns, so CI dropped it. The grade keeps the base's
floorplan, spare cells, scripts and constraint files, so CI places only the
grade, and the base's placement is left to ``make signoff``, which now also
runs the floorplan and scan check on it. The benches run one after another
beside the flow, and ``NUM_CORES`` is split evenly between the two lanes.

Result
------

``.ci/run`` ran on a clean clone of commit cba9772 with an empty HOME, at
nice 5 and with the default 8 threads (4 for the flow, 4 for the benches).
Another flow at 5 threads and other checks at up to 4 threads shared the
machine's 15 cores, with a load average between 6.3 and 10.5.

::

   ci: function ended with status 0 after 191 s
   ci: grade ended with status 0 after 25 s
   ci: abutted ended with status 0 after 14 s
   ci: flow ended with status 0 after 820 s
   ci: 4 passed, 0 failed

The whole of ``.ci/run``, package installation included, took 823 s by the
wall clock.

==========================================  ===========================  ================
Part                                        Steps apart, summed          ``.ci/run``
==========================================  ===========================  ================
Flows with their checks                     1,510 s (base and grade)     820 s (grade)
Benches and three-instance test             180 s (base, ECO 1, grade)   230 s (base, grade)
Whole                                       1,690 s                      823 s
==========================================  ===========================  ================

In the flow lane, the grade took 671 s to place at 4 threads (global
placement 287 s), ``make check-place`` 91 s, and the floorplan check and the
early sign-off 58 s together. The floorplan check passed 78 of 78, and the
early run passed ``placement``, ``sdc``, ``constrained`` and ``exceptions``.
Global placement took 22 s longer at 4 threads than at 8 in the steps
above.

Not checked
-----------

- CI was not run with ``NUM_CORES=15``, the split that gives the flow 8
  threads.
- The floorplan and scan check that ``make signoff`` now runs on the base was
  run on the base placed with ``GPL_ROUTABILITY_DRIVEN=0`` (the steps above),
  not on a full build.
- In both clones the ``lock`` check had nothing to compare and was not
  applicable.

Repeat on 92c28d8
-----------------

After the own checks by grade and the grade's corner repair had landed, a
clean clone of commit 92c28d8 with an empty HOME ran ``.ci/run`` at nice 5
with the default 8 threads: 4 passed, 0 failed, in 831 s (13 min 51 s). The
grade's fill stage at 5 threads and the 1.0 GHz own checks ran on the same
15 cores meanwhile.

Repeat on 2069564
-----------------

With the coupling-bound check and the grade's steps for the bound merged, a
clean clone of commit 2069564 with an empty HOME ran ``.ci/run`` at nice 5
with the default 8 threads: 4 passed, 0 failed, in 19 min 15 s. The flow lane
took 1,151 s and the function lane 271 s. A 1.0 GHz base build at 10 threads,
a grade ECO round at 5 threads and a router session at 4 threads ran on the
same 15 cores meanwhile, about 27 threads in all, so the flow lane ran 40%
slower than on 92c28d8. The change touches no step that CI runs.

Repeat on 537f1e4
-----------------

With the ECO round's corner sessions and the check's port delays moved into
``flow/fixed_arrival.tcl``, a clean clone of commit 537f1e4 with an empty HOME
ran ``.ci/run`` with the default 8 threads from 04:24 to 04:40 on
2026-12-24: 4 passed, 0 failed, in about 16 minutes. Two grade ECO rounds at 5
threads and a detailed route at 5 threads ran on the same 15 cores meanwhile.
The later commits of that day change only the ECO round's route, which CI
does not run.
