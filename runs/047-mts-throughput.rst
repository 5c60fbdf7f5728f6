Explicit MTS throughput
=======================

The README gave 0.719 samples a cycle as the lowest throughput of fully
coded streams of 4-wide inter CUs and vertical ternary splits. That is the
workload's figure, whose segments code luma with DCT-II. An inter CU of at
most 32x32 luma samples may take DST-VII or DCT-VIII on each side (explicit
MTS), and no case set measured such a stream.

Set
---

``4c3e1bb`` adds the case set ``throughput-mts`` to the generator
(``python3 model/gen_cases.py --set throughput-mts``) and ``make
throughput-mts`` to ``make test``. Each segment is five whole 64x64 units at
10 bits, every component coded: the CUs' luma TUs each draw DST-VII or
DCT-VIII for each side and are coded over the whole region that zero-out
keeps, and their chroma TUs are DCT-II. The kinds are those of the workload
whose luma TUs are at most 32x32, sent as the workload sends them.

Run
---

``make throughput-mts CHECK_DIR=/tmp/mtsclone-checks`` in a clone of
``4c3e1bb``, 2026-12-24 01:52 UTC, release 3.1's RTL (``scripts/throughput.sh``,
the simulator, 943 ps, 13 s)::

    segment  configuration                             samples   cycles  per cycle   a unit
          0  inter 4x16, every component, MTS luma      18,432   25,734   0.716251  8,578.0
          1  inter 4x32, every component, MTS luma      18,432   24,192   0.761905  8,064.0
          2  ternary vertical 16x16, every component, MTS luma   18,432   24,678   0.746900  8,226.0
          3  ternary vertical 16x32, every component, MTS luma   18,432   23,955   0.769443  7,985.0
          4  inter 4x8, every component, MTS luma       18,432   19,596   0.940600  6,532.0
          5  inter 8x4, every component, MTS luma       18,432   19,332   0.953445  6,444.0
          6  ternary 16x16, every component, MTS luma   18,432   21,588   0.853808  7,196.0
    throughput: PASS, worst segment 0 at 0.716251 samples a cycle, floor 0.70

With ``--floor 0.72`` the same run failed: ``segment 0 at 0.716251 samples a
cycle is below 0.72``.

The lowest segment, 4x16 inter CUs, takes 8,578 cycles a unit, within the
8,727 that 4K60 allows a 64x64 unit at 943 ps, and 0.716 samples a cycle, the
lowest fully coded inter stream measured on release 3.1. With DCT-II luma
the same CUs ran at 1.115874 (runs record "Two-row groups of the column
pass").

Not traced
----------

The run gives each segment's cycles, not where they go. By the cost rules of
the specification (section "Cost of a TU"), a 4x16 DST-VII or DCT-VIII luma
TU takes 64 column items of 16 steps, 85.3 cycles at 12 lanes, against 42.7
with DCT-II's even-odd split; each CU here takes 134.0 cycles in all
(8,578 cycles over 64 CUs a unit). If each 2x8 chroma TU is held by its
eight partial writes, at one every two cycles, and every TU pays the 4
cycles of overhead, a CU would take 85.3 + 4 + 2 × (16 + 4) = 129.3 cycles
with MTS luma and 86.7 with DCT-II luma, against 134.0 and 86.0 measured.
That estimate is not a trace: where the cycles of this run go was not
measured.
