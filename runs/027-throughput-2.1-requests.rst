Throughput of a stream requested the release 2.1 way
=====================================================

The workload run keeps release 2.0's request rectangles, so that the power
and throughput of release 2.2 compare directly with release 2.1 on one run.
No figure so far rested on a stream in which reconstruction asks for each
chroma TU of height 2, or at a y of 2 mod 4, on its own. This run measures
such a stream in a workload run of its own.

Stream
------

The case set ``throughput-2.1`` (``python3 model/gen_cases.py --set
throughput-2.1``, committed in ``tests/cases/throughput-2.1``) holds one
workload case of eight segments, five whole units each. The segments follow
from the request rules of the interface (Requests and residual). Of the
workload's segments, three kinds hold chroma TUs that a release 2.1
reconstruction requests alone, and the generator builds them with the
workload's own layout code:

- inter 8x4 CUs, whose chroma is two 4x2 TUs at a y of 0 and 2,
- ternary 16x16 splits, whose horizontal regions give chroma TUs of 8x2,
  8x4 at a y of 2 and 8x2 (the vertical regions keep their 8x8 rectangle,
  since their TUs are 2 wide or at an x of 2),
- SBT 8x8 CUs, whose horizontal halves give a coded 4x2 chroma TU and an
  uncoded 4x2 TU, each requested alone (the vertical halves keep their 4x4
  rectangle around a 2x4 TU).

Every other workload segment asks for the same rectangles in both ways and
is measured by the workload run. A fourth kind is the P-slice split that
release 2.1 was made for. A 16x16 node split ternary in height gives luma
intra 16x4, two intra 8x8 and inter 16x4, and in each chroma plane intra
8x2, two intra 4x4 side by side at a y of 2 and inter 8x2. No workload
segment has it. Each kind runs once with every component coded and once
with chroma alone, with the workload's levels (dense, 1 to 8), qP 36 to 42
and 10 bits. The bench streams the requests at once and takes every beat.

Run
---

On the RTL of ``e3f3b83`` (unchanged since ``f0b6292``), with the locked
testbench in the simulator, two threads, registers and memories from zero as
in the sign-off bench::

    make throughput-2.1

The target writes the set into ``build/checks/throughput-2.1/cases``, runs
``+test=workload`` on it and parses the bench's lines. It printed::

    throughput: simulated in 12 s, exit 0
    throughput: PASS, worst segment 1 at 0.798441 samples a cycle, floor 0.70

The whole target took 18 s from an empty home folder, so ``make test`` runs
it. The same segments requested the release 2.0 way are segments 27 to 32 of
the workload run, which ran beside it on the same RTL (0.727273 worst, 805,022
cycles, as before).

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 10 10 12 12 10

   * - Segment
     - Configuration
     - Requests a unit, new forms
     - Samples
     - Cycles
     - Samples a cycle, release 2.1 requests
     - Samples a cycle, workload run (release 2.0 requests)
     - Cycles, workload run
   * - 0
     - inter 8x4, every component
     - 384, 256
     - 18,432
     - 17,172
     - 1.073375
     - 1.073375
     - 17,172
   * - 1
     - inter 8x4, chroma alone
     - 384, 256
     - 6,144
     - 7,695
     - 0.798441
     - 0.798441
     - 7,695
   * - 2
     - ternary 16x16, every component
     - 112, 48
     - 18,432
     - 15,264
     - 1.207547
     - 1.207547
     - 15,264
   * - 3
     - ternary 16x16, chroma alone
     - 112, 48
     - 6,144
     - 6,720
     - 0.914286
     - 0.914286
     - 6,720
   * - 4
     - SBT 8x8, every component
     - 320, 128
     - 10,752
     - 9,672
     - 1.111663
     - 1.270471
     - 9,672
   * - 5
     - SBT 8x8, chroma alone
     - 320, 128
     - 4,608
     - 4,608
     - 1.000000
     - 1.333333
     - 4,608
   * - 6
     - P-slice split 16x16, every component
     - 192, 128
     - 18,432
     - 16,368
     - 1.126100
     -
     -
   * - 7
     - P-slice split 16x16, chroma alone
     - 192, 128
     - 6,144
     - 5,103
     - 1.203998
     -
     -

As the bench counts them, the samples are those of units 2 to 4 of a
segment and the cycles run from the first beat of unit 2 to the first beat
of unit 5. The worst segment is inter 8x4 with chroma alone at 0.798441,
the same figure as in the workload run, and every segment is above 0.70.

Requesting the TUs one by one moved no segment by a cycle, so the extra
requests cost no idle cycle where the passes and the chroma banks set the
rate. Only
the SBT figures fall, and they fall because of what the figure counts. The
uncoded 4x2 half of a horizontal SBT CU is now a request of its own, which
no header covers, so its samples no longer count. With chroma alone the
segment counts 1,536 samples a unit for the 1,536 beats that retire sends,
so 1.000000 is that segment's bound in any design.

Bad inputs
----------

The target was seen to fail three times, each with exit 1 from the script and
2 from make:

- ``make throughput-2.1 THROUGHPUT_FLOOR=0.80`` printed the same table with
  ``throughput: segment 1 at 0.798441 samples a cycle is below 0.80``.
- A stream of 16x16 SBT CUs with chroma alone coded, requested the release
  2.1 way, which the figure's definition bounds at 0.67, written by a script
  outside the tree into ``build/bad/sbt16`` and run with ``scripts/throughput.sh
  --cases``, gave ``0.333333 samples per cycle`` for its one segment. The
  bench printed ``BENCH FAIL``, and the script failed on that and on the
  floor.
- The committed stream with its residual file cut at 30,000 lines stopped
  the bench at load (``end marker missing``). The script found no case line,
  no segment and no ``FIGURE worst_samples_per_cycle`` line, and failed.

Cycle check
-----------

``scripts/compare_cycles.sh`` hashed every file below a case folder, so the
new folder inside ``tests/cases`` changed the inputs hash of the current set
from ``28843c02…`` to ``88c22130…`` and would have made
``tests/cycles/current.txt`` stale. The script now leaves folders named
``throughput-*`` out of the hash. ``make check-cycles`` then gave 12 of 12,
12 of 12 and 11 of 11 runs identical to ``f0b6292``, with every reference
file unchanged.

Not checked
-----------

- The run simulates the RTL, not a netlist.
- Reconstruction here takes every beat at once. The slow-reconstruction run
  checks the new requests for function, not for rate.
- The dual tree's version of the split (all intra, LFNST on the 4x4 TUs) has
  the P-slice split's shapes and is not a segment of its own.
