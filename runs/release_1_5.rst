Release 1.5
===========

Release 1.5 is the faster speed grade of the ECO revision at 1.0 GHz, ``midge_pdec_final_1ghz``, placed and routed
afresh in the block's outline with the block's pins (run record "Faster grade at 1.0 GHz"). The five released levels
are as release 1.4 left them.

The release commit is e7905d9, "Draw the routed faster grade for its implementation note". Later commits change
documents and run records only. Both sign-off runs below were made in one clean clone with ``build/`` a link to an
empty folder, on a machine of 15 cores and 47 GB, with the sign-off command 1.6d. The clone was made at commit
5c75ca2, where ``make -j2 final final-final eco1 eco1-synth l8-eco1 fast-final`` built the six levels from the
sources in 16 minutes, and ``make fast-views eco1-views l8-views`` their views. ``make fast-signoff
SIGNOFF_FLAGS=--record`` followed, and then ``make fast-release`` on the release commit, pulled into the same clone.
Its changes since 5c75ca2 are the ``signoff.csv`` rows that the first run recorded, the supply pin check's fix (section
Own checks), the sorter's unit bench, the settings of ``make reports`` for the grade's period, the grade's picture
target, and documents.

Sign-off runs
-------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 358 s
   PASS  lvs          7 of 7 items passed, 507 s
   PASS  electrical   13 of 13 items passed, 512 s
   PASS  slack        42 of 42 items passed, 518 s
   PASS  equiv        6 of 6 items passed, 732 s
   PASS  crossings    7 of 7 items passed, 814 s
   PASS  rtl          6 of 6 items passed, 1165 s
   PASS  bench        16 of 16 items passed, 1250 s
   PASS  power        4 of 4 items passed, 1503 s
   PASS  coverage     3 of 3 items passed, 1788 s
   PASS  drc          3 of 3 items passed, 1891 s
   PASS  ir           2 of 2 items passed, 1940 s
   PASS  mutants      2 of 2 items passed, 2074 s
   PASS  clocks       16 of 16 items passed, 2206 s
   PASS  sdc          21 of 21 items passed, 2208 s
   SIGNOFF PASS midge_pdec_final_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run gave the same checks and figures, with the release bars and the record check:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 2231 s
   PASS  sdc          21 of 21 items passed, 2232 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS midge_pdec_final_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ECO revision at 0.8 GHz, release 1.2
     - ``make fast-signoff``
     - ``make fast-release``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS with the release bars, 30 passed
   * - clock period
     - 1.25 ns
     - 1.000 ns
     - 1.000 ns
   * - setup WNS at SS, ``func``
     - +58.8 ps
     - +43.0 ps
     - +43.0 ps
   * - hold WNS at SS and FF
     - +33.3 ps, +9.7 ps
     - +32.2 ps, +12.1 ps
     - +32.2 ps, +12.1 ps
   * - latency and interval, N = 512, K = 164
     - 2,048, 2,043 cycles
     - 2,048, 2,043 cycles
     - 2,048, 2,043 cycles
   * - placed standard cells; cell area
     - 56,316; 8,308.7 um²
     - 56,761; 8,349.8 um²
     - 56,761; 8,349.8 um²
   * - static IR drop, VDD and VSS (estimate)
     - 1.61%, 1.43%
     - 1.47%, 0.90% (bank 4)
     - 1.47%, 0.90% (bank 4)
   * - DRC and router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - coverage, lines and branches; mutants, all and control
     - 100%, 99.8%; 28 of 30, 18 of 20
     - 100%, 99.8%; 26 of 30, 18 of 20
     - 100%, 99.8%; 26 of 30, 18 of 20
   * - power on the workload run, TT; leakage (estimate)
     - 58.27 mW
     - 72.60 mW; 1.10 mW
     - 72.60 mW; 1.10 mW
   * - wall time; memory in use at most
     -
     - 37 minutes; 28.9 GB
     - 37 minutes; 24.2 GB

The memory figures are the machine's, read every 30 s. The first run's includes the mutation run of the grade's
changed lines on 4 cores and a second build of the grade in the working copy for its reports. The release run
ran alone.

Own checks
----------

The first ``make fast-signoff`` ran the block's own checks on the routed grade after the sign-off command, in 8
minutes. Every check passed but the failing case of the supply pin check: the script printed its FAIL line on the
derivative's abstract, as it must, and the Makefile looked for a line that starts with FAIL, so it took the case as
not failing. Commit 617931e fixed the Makefile's match, and the script now exits 2, not 1, when it cannot read an
abstract. ``make fast-check-supply-pins-fails`` then passed in the same clone. The checks' lines are in the run
record "Faster grade at 1.0 GHz", section Sign-off.

``make fast-mutate-changes`` caught 20 of the 23 mutations of the changed lines, with the unchanged copy passing every
run, in 39 minutes on 4 cores, in the working build on the sources of commit 5c75ca2. ``make fast-sorter-test``
compared 2,177,736 cycles of the grade's sorter with the ECO revision's, all equal, and ``make
fast-sorter-test-mutants`` caught 11 of its 12 sorter mutations. The one left, ``compare_good_bad_without_ceiling``,
is equivalent to the RTL (Midge-PDEC verification, section Sorter of the faster grade), so both targets exit 1 with
it listed.

Released levels
---------------

The clone's build of the five released levels gave synthesized netlists, ``final.v``, ``final.def`` and
``final.spef`` equal to release 1.4's by SHA-256 (first 16 digits below). ``signoff run --only lock`` with its own
``--out`` passed at each of the five levels against the lock, which now holds the grade's limits.

.. list-table::
   :header-rows: 1
   :widths: 22 19 19 20 20

   * - level
     - synthesized netlist
     - ``final.v``
     - ``final.def``
     - ``final.spef``
   * - base
     - 3a2eeb1ea8fc1fb6
     - c6b056d25f23401f
     - a329b399114d1726
     - 678171afc1aa4383
   * - final
     - 8ee4f8f0d5f8ad4c
     - 5dc1e3cf8bb70f56
     - bc2d04b7623aff06
     - 0447d41dbb0e517c
   * - ECO revision
     - b9a637cd819a1a5e
     - cc7064504695a6c8
     - 45690a34f1cb72e5
     - 4290a2bbeb1cc6d9
   * - derivative
     - d970b11683f40e84
     - 2c788a2cf7aa261d
     - a6d949ab3bbc7ad9
     - c99bf4e52768079e
   * - derivative after its functional ECO
     - db0b505191595c1c
     - bd56daa0ef8a0439
     - fd00ea771652c373
     - 24fd976d8868800a
   * - faster grade
     - 89eeaffcdf93efbc
     - a2ba4b96ed85d61b
     - 44e262491b01f223
     - 93bac649b92f3d6d

The faster grade's figures are new. The working build gave the same four figures for the grade.

CI
--

Before the grade's targets landed, ``.ci/run`` with an empty HOME on a clean clone of release 1.4's commit took 681
s, but 7 targets failed there at the lock item, since the lock already held the grade's limits, so the figure does
not measure that CI in full. With the grade's bench, placement, proof, early run, placed
checks and the sorter's unit bench added, ``.ci/run`` with an empty HOME on a clean clone of commit d02e11f passed 43
of 43 targets in 1,148 s (19 minutes), alone on the machine. The CI targets of d02e11f are those of the release
commit. No check was dropped: the grade's bench starts first, since it is the longest, and the layouts, benches and
checks share the 6 job slots as before.

What is open
------------

* The locked bench does not catch three mutations of the sorter's changed lines. The sorter's unit bench catches two,
  and the third is equivalent to the RTL.
* CI has 52 s of its 20 minutes to spare.
* As at every level, the macros' views are typical only, so their paths, the power and the IR drop are estimates.
