First synthesis and the lane count
==================================

The first synthesis of the whole design ran at the SS corner with LVT cells
as the base and RVT and SLVT allowed, on the working tree after commit
``c5bc06e`` with the top, retire and residual-bank RTL that landed in
``8d04901``. It gave 65,573 cells, 11,072 flops in the units' reports and 8,735 µm² of cells
beside 10,340 µm² of macros. SLVT was 7.0% of the cells.

=================  ========  ==========  ========  ================================
Unit               Estimate  Cells       Flops     Where the cells go
=================  ========  ==========  ========  ================================
intake             3,000     416         175       skid buffer, settings, packet hold
dequantizer        5,000     6,077       1,145     four lanes, two-stage product
column pass        17,000    18,225      2,900     12 lanes, 12 matrix lookups
row pass           17,000    28,930      4,299     12 lanes, row window, control
retire             5,000     5,094       1,173     coded maps, output queue
banks and rest     3,000     6,813       1,380     banks, coefficient buffer, top
total              50,000    65,573      11,072
=================  ========  ==========  ========  ================================

The design is 15,600 cells, or 31%, over the 50,000 of the estimate, and the
row pass holds 11,900 of them. Its row window keeps six slots of 16 values
in flops with hold muxes in front (about 5,700 cells), and each of its twelve
lanes has its own matrix lookup and its own copy of the stage controls, which
the 943 ps clock needs. The column pass is on its estimate.

``LANES`` stays at 12. A chunk of lanes must cover whole 4-sample bank words,
so the lane count must be a multiple of 4, and 12 is the only such value in
the range of 12 to 14 that the specification allows. Fewer lanes would miss
the 0.70 samples a cycle of 4K60. No function was cut and nothing was added to
reach a size. Inferred clock gating in synthesis is expected to replace the
window's hold muxes (about 3,000 cells in the pass's own trial), which has not
been enabled yet.
