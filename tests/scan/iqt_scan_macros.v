// SRAM stand-ins for the scan test

// No SRAM sits on a chain, and in shift their pins see random scan data, so
// each one reads zero and ignores its inputs.
module fakeram_256x64 (
    output [63:0] rd_out,
    input [63:0] wd_in,
    input [7:0] addr_in,
    input we_in,
    input ce_in,
    input clk
);
  assign rd_out = '0;
endmodule

module fakeram7_64x28 (
    output [27:0] rd_out,
    input [27:0] wd_in,
    input [5:0] addr_in,
    input we_in,
    input ce_in,
    input clk
);
  assign rd_out = '0;
endmodule

module fakeregfile_128x64 (
    output [63:0] rdata_out,
    input [63:0] wdata_in,
    input [6:0] raddr_in,
    input [6:0] waddr_in,
    input [63:0] wmask_in,
    input wen_in,
    input ren_in,
    input wclk,
    input rclk
);
  assign rdata_out = '0;
endmodule
