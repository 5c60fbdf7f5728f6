First synthesis of release 2.0
==============================

Release 2.0 takes TUs with a side of 1 or 2 samples and chroma TUs at an
offset of 2. The first synthesis of its RTL ran on the integrated netlist of
commit ``c62c29f``, once at 4 threads and once at 6, and both gave the same
cell counts. The release 1.1 figures are those
of the run record *First synthesis with register clock gates*, less the
macros that its units held (one in the dequantizer, five in the coefficient
buffer, twelve in the banks), so that both columns count standard cells as
sign-off's ``synth_cells`` does.

=================  ==========  ==========  ========
Unit               1.1 cells   2.0 cells   Change
=================  ==========  ==========  ========
intake             407         408         +1
dequantizer        7,124       7,247       +123
coefficient buf.   1,088       1,324       +236
column pass        16,299      20,440      +4,141
row pass           22,197      22,906      +709
residual banks     4,113       4,484       +371
retire             4,853       7,619       +2,766
reset, top         550         570         +20
total              56,631      64,998      +8,367
=================  ==========  ==========  ========

Synthesis prints 65,016 cells with the 18 macros. The netlist has 12,589
flops (1.1: 11,006), and 10.7% of its cells are SLVT, against the limit of
28%. Synthesis estimated the clock met with 1 ps to spare, as in release 1.1.

The growth is 8,367 cells, against the 4,000 to 5,000 that the plan of the
release estimated. Most of it is in two units. The column pass gained the
2-point row stage and the finish of one-rounding lines in its output stage,
the split writes of TUs at an x of 2 mod 4, and the second result stage that
keeps narrow chroma streams above 0.70 samples a cycle. Retire gained the
chroma coverage maps of 2x2 quads, which grow from 256 to 1,024 flops, and
the lookup of two quads for each chroma beat.

The goal of release 1.1, at most 63,500 cells after synthesis, is missed by
1,498 cells. The reduction of the passes and of retire that followed is in
runs record "Area of release 2.0".

The netlist was placed in functional mode with an ideal clock. Setup slack
was +17.9 ps and hold slack +24.8 ps.

No power estimate was made at placement. The first layout that went through
sign-off, of the netlist after the retire and bank step (runs record "Area
of release 2.0"), took 59.90 mW at TT over the 2.0 workload, 12.31 mW of it
in the flops and the tree, against 63.54 and 12.97 mW for release 1.1 over
its own shorter workload.

Not checked here: the clock gate count of the netlist, timing after the
clock tree and routing, and the shift mode.
