// Cells that Liberty gives no function

// Integrated clock gates, latch open while the clock is low
`define IQT_CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable; \
  always_latch if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

// Tap, filler and decap cells, which have supply pins only
`define IQT_PHYSICAL(name) module name (); endmodule

`define IQT_EACH_VT(macro, cell) \
`macro(cell``_ASAP7_75t_L) \
`macro(cell``_ASAP7_75t_R) \
`macro(cell``_ASAP7_75t_SL)

`IQT_EACH_VT(IQT_CLOCK_GATE, ICGx1)
`IQT_EACH_VT(IQT_CLOCK_GATE, ICGx2)
`IQT_EACH_VT(IQT_CLOCK_GATE, ICGx2p67DC)
`IQT_EACH_VT(IQT_CLOCK_GATE, ICGx3)
`IQT_EACH_VT(IQT_CLOCK_GATE, ICGx4)
`IQT_EACH_VT(IQT_CLOCK_GATE, ICGx4DC)
`IQT_EACH_VT(IQT_CLOCK_GATE, ICGx5)
`IQT_EACH_VT(IQT_CLOCK_GATE, ICGx5p33DC)
`IQT_EACH_VT(IQT_CLOCK_GATE, ICGx6p67DC)
`IQT_EACH_VT(IQT_CLOCK_GATE, ICGx8DC)

`IQT_EACH_VT(IQT_PHYSICAL, TAPCELL)
`IQT_EACH_VT(IQT_PHYSICAL, TAPCELL_WITH_FILLER)
`IQT_EACH_VT(IQT_PHYSICAL, FILLER)
`IQT_EACH_VT(IQT_PHYSICAL, FILLERxp5)
`IQT_EACH_VT(IQT_PHYSICAL, DECAPx1)
`IQT_EACH_VT(IQT_PHYSICAL, DECAPx2)
`IQT_EACH_VT(IQT_PHYSICAL, DECAPx2b)
`IQT_EACH_VT(IQT_PHYSICAL, DECAPx4)
`IQT_EACH_VT(IQT_PHYSICAL, DECAPx6)
`IQT_EACH_VT(IQT_PHYSICAL, DECAPx10)
