Placed timing: full adders, synthesis margin and repair at placement
===================================================================

The first placements missed setup at SS in functional mode by 81 to 108 ps,
with 150 to 390 failing endpoints. The worst paths were the 28-bit lane
accumulators and 16x7 products of both passes, and the dequantizer's wide
product. The reports showed 800 to 875 ps of logic against 37 to 56 ps of
wire on these paths, so the wires were not the cause. Synthesis had built
each adder as a ripple chain of full-adder cells (``FAx1``), some 24 stages
at 30 to 40 ps each, sized to meet its own estimate with no margin left for
placement.

Two RTL changes went in first: each pass lane keeps its own copies of the
stage controls (``114db89``), and the dequantizer decodes its rounding a
stage earlier (``de4f4b3``). The rest came from the flow, one change a run,
each judged on the placed paths. The runs used the working trees of 2026-12-21 09:05 to 09:20
UTC, after commit ``9e3e938``; the last two after ``a2b9e3b``.

======  ============================================  ========  ========  ======  ======  =====
Run     Change                                        WNS (ps)  TNS (ps)  Fails   Cells   SLVT
======  ============================================  ========  ========  ======  ======  =====
r0      none                                          −108.0    −6,460    249     66,582  8.8%
r1      synthesis at high effort                      −78.4     −2,084    141     63,930  9.1%
r2      and a 5% synthesis derate                     −55.4     −585      42      63,492  12.5%
r3      and the full-adder cell barred                −33.2     −258      25      69,270  6.4%
r4      and setup repair at placement (10 ps margin)  +23.0     0         0       69,171  7.1%
r6      original synthesis, repair only               +25.7     0         0       66,461  10.1%
r7      r4 with the full-adder cell allowed           +22.0     0         0       64,004  10.0%
r9      r4 on the current RTL (kept)                  +25.5     0         0       69,130  7.9%
======  ============================================  ========  ========  ======  ======  =====

Every setting with the repair meets the clock at placement. The kept one
(r9) leaves synthesis meeting its own derated estimate, so the repair has
little to do: it resized 6,428 cells (3,934 of them to another Vt), rebuilt
359 cones and added 49 µm² (0.2%). Before the repair 37 endpoints missed by
at most 20 ps. r9 has 10 endpoints within 30 ps of the clock and 132 within
50 ps, against 35 and 233 for r7, which is 5.7% smaller. The margin was kept
for the clock tree and the routed wires.

Worst placed paths of r9 at SS in func: ``u_pass_row.chunk_window`` from the
row pass's TU registers (+25.5 ps), the row lanes' accumulators (+25.8 ps),
``u_dequant.s3_scaled`` (+27.3 ps) and the row lanes' products (+28.2 ps).
Hold at SS with an ideal clock was +9.8 ps, and shift mode had no violation.
The placed netlist proved equal to the RTL, and the early sign-off, the
constraint checks in both modes and the floorplan check passed.
