Two-row groups of the column pass
=================================

Fully coded streams of 4-wide inter CUs and of vertical ternary splits ran
below 0.70 samples a cycle on release 3.0's RTL. A 2-wide chroma TU took
*L* = 4 in the column pass, so lanes 2 and 3 of each group idled, and the
Cb and Cr TUs of a CU follow each other. A 4x64 CU cost 341.3 column-pass
cycles for its luma and 170.7 for each 2x32 chroma TU, 682.7 cycles for 384
samples. The workload had no segment of such CUs taller than 8 samples, so
its figure of 0.727 did not show it.

Fix
---

``9ffa131`` gives a 2-wide DCT-II chroma TU *L* = 2 in the column pass. Each
group takes output index *o* in lanes 0 and 1 and *o* + 1 in lanes 2 and 3,
each with its butterfly partner. Lanes 2 and 3 take columns 0 and 1 of the
coefficient word again, each column matrix lookup gained a DCT-II phase for
the next output index, and the output stage writes each result word as two
partial writes, one to each row, each with its own row event. ``e67012e``
then gave back the area in the passes' registers (runs record "Layout of
release 3.1") without changing a cycle: all 11 runs of the current set were
identical on the two commits.

Runs
----

The workload segments were first measured as a case set of their own on
release 3.0's RTL, since the workload had no room for them yet, and then in
the workload on ``9ffa131`` (``scripts/throughput.sh``, the simulator, seven
segments of five units each)::

    segment                   release 3.0 RTL   release 3.1 RTL
    inter 4x16                1.010526          1.115874
    inter 4x32                0.676056          0.719101
    inter 4x64                0.562500          0.750000
    ternary vertical 16x32    0.729345          0.752204
    ternary vertical 16x64    0.627878          0.722144

The workload's lowest segment is now the 4x32 inter CUs. Their 2x16 chroma
TUs take 21.3 column-pass cycles each, but a chunk of three two-row groups
holds twelve partial writes, which the write port takes one every two
cycles, so the chunk's 16 steps wait for 24 cycles of writes. The segment
still keeps 0.019 above 0.70. The 4x16 and 4x32 ISP CUs stay at 0.727273.

Streams with chroma alone coded, which the specification now holds to
8,727 cycles a unit (``make throughput-chroma``), before and after::

    stream, chroma alone      release 3.0 RTL        release 3.1 RTL
    ternary vertical 16x16    0.640801, 3,196 cyc    0.717338, 2,855 cyc
    ternary vertical 16x32    0.568100, 3,605 cyc    0.598655, 3,421 cyc
    ternary vertical 16x64    0.471455, 4,344 cyc    0.605738, 3,381 cyc
    inter 4x16                0.615385, 3,328 cyc    1.062792, 1,927 cyc
    inter 4x32                0.631579, 3,243 cyc    0.834783, 2,453 cyc
    inter 4x64                0.375000, 5,461 cyc    0.750000, 2,731 cyc

The vertical ternary splits of 16x32 and 16x64 regions stay the slowest,
since each row of their 4-wide TU at an x of 2 mod 4 takes 10 cycles of the
chroma bank. The pass unit test's chroma stream 5 rose from 0.948 to 0.988,
streams 2 and 3 kept 0.799 and 0.798, and every seed passed. A lookup that
gave the upper copy output *o* + 3 failed it with 8 to 64 samples differing
in each unit.

On release 2.1's RTL, 9 of the 11 runs of the current set and 9 of the 11 of
release 2.0's set differ in their cycles from release 3.1's, and config and
isp are identical. Every run passes the bench on both, so only the cycles
move. The release 1.1 set and the 4:0:0 set are identical.

Not checked
-----------

The computed rows of the specification's table do not model the write
port's read-modify-writes, which is why the 4x32 inter CUs measure 0.719
against 0.85 computed. No stream of 2x8 chroma TUs alone was measured apart
from the inter 4x16 CUs.
