// Residual banks

module iqt_resbank (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    // Retire reads
    input  wire        retire_rd_valid,
    input  wire        retire_rd_unit,
    input  wire [1:0]  retire_rd_comp,
    input  wire [5:0]  retire_rd_y,
    input  wire [3:0]  retire_rd_w,
    input  wire [1:0]  retire_rd_keep,
    output reg  [47:0] retire_rd_data,

    // Row pass writes
    input  wire        row_wr_valid,
    output wire        row_wr_ready,
    input  wire        row_wr_unit,
    input  wire [1:0]  row_wr_comp,
    input  wire [5:0]  row_wr_y,
    input  wire [3:0]  row_wr_w,
    input  wire [63:0] row_wr_data,
    input  wire [3:0]  row_wr_mask,
    input  wire        row_wr_joint,
    input  wire [1:0]  row_wr_joint_comp,
    input  wire [63:0] row_wr_joint_data,

    // Column pass writes
    input  wire        col_wr_valid,
    output wire        col_wr_ready,
    input  wire        col_wr_unit,
    input  wire [1:0]  col_wr_comp,
    input  wire [5:0]  col_wr_y,
    input  wire [3:0]  col_wr_w,
    input  wire [63:0] col_wr_data,
    input  wire [3:0]  col_wr_mask,
    input  wire        col_wr_joint,
    input  wire [1:0]  col_wr_joint_comp,
    input  wire [63:0] col_wr_joint_data,

    // Row pass reads
    input  wire        row_rd_valid,
    output wire        row_rd_ready,
    input  wire        row_rd_unit,
    input  wire [1:0]  row_rd_comp,
    input  wire [5:0]  row_rd_y,
    input  wire [3:0]  row_rd_w,
    output reg  [63:0] row_rd_data
);

    localparam BANKS = 12;

    // Only the chroma banks take partial writes
    localparam [BANKS-1:0] CHROMA_BANKS = 12'b110000_110000;

    // Bank of a word: unit 0 holds banks 0 to 5, unit 1 banks 6 to 11, in the order y0 y1 y2 y3 cb cr.
    // No requester sends component 3, so it shares the Cr code.
    function automatic [BANKS-1:0] bank_select;
        input       unit;
        input [1:0] comp;
        input [1:0] y;
        input [1:0] w;
        reg   [1:0] luma_bank;
        reg   [5:0] unit_select;
        begin
            luma_bank = y + w;
            case (comp)
                2'd0:    unit_select = 6'b000001 << luma_bank;
                2'd1:    unit_select = 6'b010000;
                default: unit_select = 6'b100000;
            endcase
            bank_select = unit ? {unit_select, 6'b000000} : {6'b000000, unit_select};
        end
    endfunction

    // Word address inside a bank
    function automatic [7:0] bank_address;
        input [1:0] comp;
        input [5:0] y;
        input [3:0] w;
        begin
            bank_address = (comp == 2'd0) ? {y, w[3:2]} : {y[4:0], w[2:0]};
        end
    endfunction

    wire [BANKS-1:0] retire_hit;
    wire [BANKS-1:0] row_write_primary;
    wire [BANKS-1:0] row_write_joint;
    wire [BANKS-1:0] row_write_banks;
    wire [BANKS-1:0] row_write_hit;
    wire [BANKS-1:0] col_write_primary;
    wire [BANKS-1:0] col_write_joint;
    wire [BANKS-1:0] col_write_banks;
    wire [BANKS-1:0] col_write_hit;
    wire [BANKS-1:0] row_read_banks;
    wire [BANKS-1:0] row_read_hit;
    wire             row_write_grant;
    wire             col_write_grant;
    wire             row_read_grant;
    wire [7:0]       retire_address;
    wire [7:0]       row_write_address;
    wire [7:0]       col_write_address;
    wire [7:0]       row_read_address;

    wire [BANKS-1:0] address_load;
    wire [BANKS-1:0] bank_access;
    wire [BANKS-1:0] bank_write;
    wire [BANKS-1:0] partial_write;
    wire [BANKS-1:0] merge_start;
    wire [BANKS-1:0] merge_hold;

    reg  [BANKS-1:0] chip_enable;
    reg  [BANKS-1:0] write_enable;
    wire [8*BANKS-1:0] address;
    wire [64*BANKS-1:0] write_data;
    reg  [BANKS-1:0] retire_select_early;
    reg  [BANKS-1:0] retire_select_late;
    wire [BANKS-1:0] retire_upper_select;
    reg  [BANKS-1:0] row_select_early;
    reg  [BANKS-1:0] row_select_late;
    wire [BANKS-1:0] bank_clock;
    wire [64*BANKS-1:0] read_word;

    // Decode the banks that each requester wants. The joint word of a write always names the other chroma
    // plane, so only chroma banks decode it and a luma bank takes its data from the primary word alone.
    assign retire_hit = retire_rd_valid ? bank_select(retire_rd_unit, retire_rd_comp, retire_rd_y[1:0], retire_rd_w[1:0]) : {BANKS{1'b0}};
    assign row_write_primary = bank_select(row_wr_unit, row_wr_comp, row_wr_y[1:0], row_wr_w[1:0]);
    assign row_write_joint = row_wr_joint ? bank_select(row_wr_unit, row_wr_joint_comp, row_wr_y[1:0], row_wr_w[1:0]) & CHROMA_BANKS : {BANKS{1'b0}};
    assign row_write_banks = row_write_primary | row_write_joint;
    assign col_write_primary = bank_select(col_wr_unit, col_wr_comp, col_wr_y[1:0], col_wr_w[1:0]);
    assign col_write_joint = col_wr_joint ? bank_select(col_wr_unit, col_wr_joint_comp, col_wr_y[1:0], col_wr_w[1:0]) & CHROMA_BANKS : {BANKS{1'b0}};
    assign col_write_banks = col_write_primary | col_write_joint;
    assign row_read_banks = bank_select(row_rd_unit, row_rd_comp, row_rd_y[1:0], row_rd_w[1:0]);

    // Grant by fixed priority, a joint write taking both of its banks or neither.
    // A bank that holds a merged write for its second cycle takes nothing else.
    assign row_write_grant = row_wr_valid & ~|(row_write_banks & (retire_hit | merge_hold));
    assign row_write_hit = row_write_grant ? row_write_banks : {BANKS{1'b0}};
    assign col_write_grant = col_wr_valid & ~|(col_write_banks & (retire_hit | merge_hold | row_write_hit));
    assign col_write_hit = col_write_grant ? col_write_banks : {BANKS{1'b0}};
    assign row_read_grant = row_rd_valid & ~|(row_read_banks & (retire_hit | merge_hold | row_write_hit | col_write_hit));
    assign row_read_hit = row_read_grant ? row_read_banks : {BANKS{1'b0}};

    // Check that a joint word names a chroma plane
    always @(posedge clk) begin
        if (~rst) begin
            assert (~(row_wr_valid & row_wr_joint & (row_wr_joint_comp == 2'd0)));
            assert (~(col_wr_valid & col_wr_joint & (col_wr_joint_comp == 2'd0)));
        end
    end

    assign row_wr_ready = row_write_grant;
    assign col_wr_ready = col_write_grant;
    assign row_rd_ready = row_read_grant;

    // Form the word addresses
    assign retire_address = bank_address(retire_rd_comp, retire_rd_y, retire_rd_w);
    assign row_write_address = bank_address(row_wr_comp, row_wr_y, row_wr_w);
    assign col_write_address = bank_address(col_wr_comp, col_wr_y, col_wr_w);
    assign row_read_address = bank_address(row_rd_comp, row_rd_y, row_rd_w);

    // Find the banks that take an access or a write this cycle
    assign address_load = retire_hit | row_write_hit | col_write_hit | row_read_hit;
    assign bank_access = address_load | merge_hold;
    assign bank_write = row_write_hit | col_write_hit;

    // Turn a partial write into a read now and a merged write in the next bank cycle
    assign partial_write = (row_write_hit & {BANKS{~&row_wr_mask}}) | (col_write_hit & {BANKS{~&col_wr_mask}});
    assign merge_start = partial_write & CHROMA_BANKS;

    // Register every macro input at its bank
    genvar bank;
    genvar slice;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : gen_bank
            always @(posedge clk) begin
                if (rst) begin
                    chip_enable[bank] <= 1'b0;
                    write_enable[bank] <= 1'b0;
                end else begin
                    chip_enable[bank] <= bank_access[bank];
                    write_enable[bank] <= (bank_write[bank] & ~merge_start[bank]) | merge_hold[bank];
                end
            end

            // Clock the address only for an access, and the write data only for a write.
            // The address and the whole-word write data are held inverted: the registers have only an
            // inverted output, which then drives the macro pin without an inverter.
            wire address_clock;
            reg  [7:0] address_inverse;

            iqt_clock_gate u_gate_address (
                .clk(clk),
                .enable(address_load[bank]),
                .test_enable(scan_en),
                .gated_clk(address_clock)
            );

            always @(posedge address_clock) begin
                if (retire_hit[bank]) begin
                    address_inverse <= ~retire_address;
                end else if (row_write_hit[bank]) begin
                    address_inverse <= ~row_write_address;
                end else if (col_write_hit[bank]) begin
                    address_inverse <= ~col_write_address;
                end else begin
                    address_inverse <= ~row_read_address;
                end
            end

            assign address[8*bank +: 8] = ~address_inverse;

            for (slice = 0; slice < 2; slice = slice + 1) begin : gen_slice
                wire data_clock;

                iqt_clock_gate u_gate_write_data (
                    .clk(clk),
                    .enable(bank_write[bank]),
                    .test_enable(scan_en),
                    .gated_clk(data_clock)
                );

                if (CHROMA_BANKS[bank]) begin : gen_merge
                    reg  [31:0] data_register;
                    reg  [1:0] mask_register;

                    always @(posedge data_clock) begin
                        if (row_write_hit[bank]) begin
                            data_register <= row_write_primary[bank] ? row_wr_data[32*slice +: 32] : row_wr_joint_data[32*slice +: 32];
                        end else begin
                            data_register <= col_write_primary[bank] ? col_wr_data[32*slice +: 32] : col_wr_joint_data[32*slice +: 32];
                        end
                    end

                    always @(posedge data_clock) begin
                        if (row_write_hit[bank]) begin
                            mask_register <= row_wr_mask[2*slice +: 2];
                        end else begin
                            mask_register <= col_wr_mask[2*slice +: 2];
                        end
                    end

                    // Merge the kept lanes from the macro's own read data. This AND-OR is the one SRAM input
                    // that does not come straight from a flop: the read lands in the cycle before the write.
                    assign write_data[64*bank + 32*slice +: 16] = (data_register[15:0] & {16{mask_register[0]}}) | (read_word[64*bank + 32*slice +: 16] & {16{~mask_register[0]}});
                    assign write_data[64*bank + 32*slice + 16 +: 16] = (data_register[31:16] & {16{mask_register[1]}}) | (read_word[64*bank + 32*slice + 16 +: 16] & {16{~mask_register[1]}});
                end else begin : gen_whole
                    reg  [31:0] data_inverse;

                    always @(posedge data_clock) begin
                        if (row_write_hit[bank]) begin
                            data_inverse <= ~row_wr_data[32*slice +: 32];
                        end else begin
                            data_inverse <= ~col_wr_data[32*slice +: 32];
                        end
                    end

                    assign write_data[64*bank + 32*slice +: 32] = ~data_inverse;
                end
            end

            // Hold a chroma bank for the write of a merge
            if (CHROMA_BANKS[bank]) begin : gen_hold
                reg hold;

                always @(posedge clk) begin
                    if (rst) begin
                        hold <= 1'b0;
                    end else begin
                        hold <= merge_start[bank];
                    end
                end

                assign merge_hold[bank] = hold;

                // Check that nothing reaches the bank between the read of a merge and its write
                always @(posedge clk) begin
                    if (~rst) begin
                        assert (~(hold & address_load[bank]));
                    end
                end
            end else begin : gen_no_hold
                assign merge_hold[bank] = 1'b0;

                // Check that no partial write reaches a luma bank
                always @(posedge clk) begin
                    if (~rst) begin
                        assert (~partial_write[bank]);
                    end
                end
            end

            // Read the upper lanes for retire under a select of their own in chroma banks
            if (CHROMA_BANKS[bank]) begin : gen_upper
                reg upper_early;
                reg upper_late;

                always @(posedge clk) begin
                    if (rst) begin
                        upper_early <= 1'b0;
                        upper_late <= 1'b0;
                    end else begin
                        upper_early <= retire_hit[bank] & retire_rd_keep[1];
                        upper_late <= upper_early;
                    end
                end

                assign retire_upper_select[bank] = upper_late;
            end else begin : gen_upper_luma
                assign retire_upper_select[bank] = retire_select_late[bank];
            end
        end
    endgenerate

    // Delay the read selects to the cycle in which the macros return data
    always @(posedge clk) begin
        if (rst) begin
            retire_select_early <= {BANKS{1'b0}};
            retire_select_late <= {BANKS{1'b0}};
            row_select_early <= {BANKS{1'b0}};
            row_select_late <= {BANKS{1'b0}};
        end else begin
            retire_select_early <= retire_hit & {BANKS{retire_rd_keep[0]}};
            retire_select_late <= retire_select_early;
            row_select_early <= row_read_hit;
            row_select_late <= row_select_early;
        end
    end

    // Select the read data with registered one-hot selects, so that each path is one AND-OR tree.
    // Retire's selects already drop the lanes of uncovered quads. Reconstruction takes the low 12 bits of each 16-bit slot.
    integer index;
    always @(*) begin
        retire_rd_data = 48'd0;
        row_rd_data = 64'd0;
        for (index = 0; index < BANKS; index = index + 1) begin
            retire_rd_data[47:36] = retire_rd_data[47:36] | ({12{retire_upper_select[index]}} & read_word[64*index+48 +: 12]);
            retire_rd_data[35:24] = retire_rd_data[35:24] | ({12{retire_upper_select[index]}} & read_word[64*index+32 +: 12]);
            retire_rd_data[23:12] = retire_rd_data[23:12] | ({12{retire_select_late[index]}} & read_word[64*index+16 +: 12]);
            retire_rd_data[11:0] = retire_rd_data[11:0] | ({12{retire_select_late[index]}} & read_word[64*index +: 12]);
            row_rd_data = row_rd_data | ({64{row_select_late[index]}} & read_word[64*index +: 64]);
        end
    end

    // Clock each macro only in cycles in which it is enabled. The gate takes the registered chip enable,
    // so its enable path starts at a flop beside it and a full cycle early.
    iqt_clock_gate u_clock_gate_0_y0 (
        .clk(clk),
        .enable(chip_enable[0]),
        .test_enable(scan_en),
        .gated_clk(bank_clock[0])
    );

    iqt_clock_gate u_clock_gate_0_y1 (
        .clk(clk),
        .enable(chip_enable[1]),
        .test_enable(scan_en),
        .gated_clk(bank_clock[1])
    );

    iqt_clock_gate u_clock_gate_0_y2 (
        .clk(clk),
        .enable(chip_enable[2]),
        .test_enable(scan_en),
        .gated_clk(bank_clock[2])
    );

    iqt_clock_gate u_clock_gate_0_y3 (
        .clk(clk),
        .enable(chip_enable[3]),
        .test_enable(scan_en),
        .gated_clk(bank_clock[3])
    );

    iqt_clock_gate u_clock_gate_0_cb (
        .clk(clk),
        .enable(chip_enable[4]),
        .test_enable(scan_en),
        .gated_clk(bank_clock[4])
    );

    iqt_clock_gate u_clock_gate_0_cr (
        .clk(clk),
        .enable(chip_enable[5]),
        .test_enable(scan_en),
        .gated_clk(bank_clock[5])
    );

    iqt_clock_gate u_clock_gate_1_y0 (
        .clk(clk),
        .enable(chip_enable[6]),
        .test_enable(scan_en),
        .gated_clk(bank_clock[6])
    );

    iqt_clock_gate u_clock_gate_1_y1 (
        .clk(clk),
        .enable(chip_enable[7]),
        .test_enable(scan_en),
        .gated_clk(bank_clock[7])
    );

    iqt_clock_gate u_clock_gate_1_y2 (
        .clk(clk),
        .enable(chip_enable[8]),
        .test_enable(scan_en),
        .gated_clk(bank_clock[8])
    );

    iqt_clock_gate u_clock_gate_1_y3 (
        .clk(clk),
        .enable(chip_enable[9]),
        .test_enable(scan_en),
        .gated_clk(bank_clock[9])
    );

    iqt_clock_gate u_clock_gate_1_cb (
        .clk(clk),
        .enable(chip_enable[10]),
        .test_enable(scan_en),
        .gated_clk(bank_clock[10])
    );

    iqt_clock_gate u_clock_gate_1_cr (
        .clk(clk),
        .enable(chip_enable[11]),
        .test_enable(scan_en),
        .gated_clk(bank_clock[11])
    );

    // Residual macros
    iqt_sram_256x64 u_res_ram_0_y0 (
        .clk(bank_clock[0]),
        .ce(chip_enable[0]),
        .we(write_enable[0]),
        .addr(address[7:0]),
        .wdata(write_data[63:0]),
        .rdata(read_word[63:0])
    );

    iqt_sram_256x64 u_res_ram_0_y1 (
        .clk(bank_clock[1]),
        .ce(chip_enable[1]),
        .we(write_enable[1]),
        .addr(address[15:8]),
        .wdata(write_data[127:64]),
        .rdata(read_word[127:64])
    );

    iqt_sram_256x64 u_res_ram_0_y2 (
        .clk(bank_clock[2]),
        .ce(chip_enable[2]),
        .we(write_enable[2]),
        .addr(address[23:16]),
        .wdata(write_data[191:128]),
        .rdata(read_word[191:128])
    );

    iqt_sram_256x64 u_res_ram_0_y3 (
        .clk(bank_clock[3]),
        .ce(chip_enable[3]),
        .we(write_enable[3]),
        .addr(address[31:24]),
        .wdata(write_data[255:192]),
        .rdata(read_word[255:192])
    );

    iqt_sram_256x64 u_res_ram_0_cb (
        .clk(bank_clock[4]),
        .ce(chip_enable[4]),
        .we(write_enable[4]),
        .addr(address[39:32]),
        .wdata(write_data[319:256]),
        .rdata(read_word[319:256])
    );

    iqt_sram_256x64 u_res_ram_0_cr (
        .clk(bank_clock[5]),
        .ce(chip_enable[5]),
        .we(write_enable[5]),
        .addr(address[47:40]),
        .wdata(write_data[383:320]),
        .rdata(read_word[383:320])
    );

    iqt_sram_256x64 u_res_ram_1_y0 (
        .clk(bank_clock[6]),
        .ce(chip_enable[6]),
        .we(write_enable[6]),
        .addr(address[55:48]),
        .wdata(write_data[447:384]),
        .rdata(read_word[447:384])
    );

    iqt_sram_256x64 u_res_ram_1_y1 (
        .clk(bank_clock[7]),
        .ce(chip_enable[7]),
        .we(write_enable[7]),
        .addr(address[63:56]),
        .wdata(write_data[511:448]),
        .rdata(read_word[511:448])
    );

    iqt_sram_256x64 u_res_ram_1_y2 (
        .clk(bank_clock[8]),
        .ce(chip_enable[8]),
        .we(write_enable[8]),
        .addr(address[71:64]),
        .wdata(write_data[575:512]),
        .rdata(read_word[575:512])
    );

    iqt_sram_256x64 u_res_ram_1_y3 (
        .clk(bank_clock[9]),
        .ce(chip_enable[9]),
        .we(write_enable[9]),
        .addr(address[79:72]),
        .wdata(write_data[639:576]),
        .rdata(read_word[639:576])
    );

    iqt_sram_256x64 u_res_ram_1_cb (
        .clk(bank_clock[10]),
        .ce(chip_enable[10]),
        .we(write_enable[10]),
        .addr(address[87:80]),
        .wdata(write_data[703:640]),
        .rdata(read_word[703:640])
    );

    iqt_sram_256x64 u_res_ram_1_cr (
        .clk(bank_clock[11]),
        .ce(chip_enable[11]),
        .we(write_enable[11]),
        .addr(address[95:88]),
        .wdata(write_data[767:704]),
        .rdata(read_word[767:704])
    );

endmodule
