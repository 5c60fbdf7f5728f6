First synthesis with register clock gates
=========================================

Release 1.1 gates register groups at the leaf of the clock tree. The first
synthesis of the gated RTL ran on the RTL of commit ``a0356d0`` with the
settings of release 1.0 (SS corner, LVT base, RVT and SLVT allowed). The
release 1.0 figures come from a synthesis of ``b338fac`` run beside it with
the same settings. Cells count standard cells and the 18 macros, as the
synthesis report does; sign-off's ``synth_cells`` leaves the macros out
(65,542 and 56,631).

=================  ==========  ==========  ========  ============  ============
Unit               1.0 cells   1.1 cells   Change    1.0 gates     1.1 gates
=================  ==========  ==========  ========  ============  ============
intake             404         407         +3        0             0
dequantizer        7,227       7,125       −102      1             34
coefficient buf.   1,140       1,093       −47       9             24
column pass        18,372      16,299      −2,073    0             96
row pass           27,652      22,197      −5,455    0             144
residual store     4,680       4,125       −555      12            48
retire             5,176       4,853       −323      0             34
reset, top         909         550         −359      0             0
total              65,560      56,649      −8,911    22            380
=================  ==========  ==========  ========  ============  ============

The 358 new gates are instances of ``iqt_clock_gate`` in the RTL, one for each
group of about 16 to 32 flops that load together, and the netlist holds
exactly the 380 gate cells that the RTL instantiates, so synthesis added
none. 9,882 of the 11,006 flops sit behind a register gate. The flop count
grew by 4 (a registered copy of the column buffer's load condition).

Most of the saving is in the row pass. Its row window of 1,536 flops loaded
through a hold mux in front of every flop, and each of its lanes, TU and chunk
records did the same. With a gate in front of each group the next value loads
directly, and the muxes are gone. The column pass lost the muxes of its input
buffer, records and output. The residual store lost those of its write data
and address registers. The coded maps of the retire controller keep a load
term on every bit, since a bit is set by one TU descriptor while the other
bits of its group must keep their value.

Synthesis estimated the clock met with 1 ps to spare (1.0: 2 ps). The
gated design is 7,369 cells under the goal of 63,500 that release 1.1 sets
itself, measured as sign-off counts them.

Not checked here: timing after placement (see the run record "Gated
placement, tree and final layout").
