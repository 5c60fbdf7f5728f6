// Coefficient buffer and descriptor queue

module iqt_coefbuf (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_enable,

    // Dequantizer writes
    input  wire         cw_valid,
    input  wire         cw_slot,
    input  wire [4:0]   cw_row,
    input  wire [2:0]   cw_word,
    input  wire [63:0]  cw_data,
    input  wire [3:0]   cw_mask,
    output reg  [1:0]   slot_busy,

    // Descriptor pushes
    input  wire         dq_valid,
    output reg          dq_ready,
    input  wire [35:0]  dq_data,

    // Column pass
    output wire         desc_valid,
    input  wire         desc_ready,
    output wire [37:0]  desc,
    input  wire [3:0]   cb_re,
    input  wire [27:0]  cb_addr,
    output wire [255:0] cb_rdata,
    output reg  [1:0]   slot_full,
    input  wire         slot_free,
    input  wire         slot_free_id,

    output wire         empty
);

    localparam MARKER_COMP = 2'd3;

    localparam SPLIT_HORIZONTAL = 2'd1;
    localparam SPLIT_VERTICAL = 2'd2;

    // Coefficient RAM write ports
    reg  [3:0]  write_enable;
    wire [27:0] write_addr;
    wire [255:0] write_data;
    wire [15:0] write_mask;
    wire [255:0] read_data;
    wire [1:0]  write_ram;
    wire [3:0]  write_next;
    wire [3:0]  read_clk;
    wire [3:0]  write_clk;
    genvar      ram;

    // Descriptor RAM port
    reg         queue_ce;
    reg         queue_we;
    reg  [5:0]  queue_addr;
    reg  [27:0] queue_wdata;
    wire [27:0] queue_rdata;
    wire        queue_clk;
    wire        queue_wdata_clock;

    // Descriptor queue state
    reg  [5:0]  write_pointer;
    reg  [5:0]  read_pointer;
    reg  [6:0]  stored;
    reg  [6:0]  stored_next;
    reg         read_issued;
    reg         read_returning;
    reg  [27:0] head_first;
    reg  [27:0] head_second;
    reg  [1:0]  head_count;
    wire        head_first_arrive;
    wire        head_first_load;
    wire        head_second_load;
    wire        head_first_clock;
    wire        head_second_clock;
    reg         unit_pointer;
    reg         slot_pointer;
    reg         write_slot;
    wire        push;
    wire        pop;
    wire        pop_marker;
    wire        push_marker;
    wire        bypass;
    wire        to_ram;
    wire        issue_read;
    wire        arrive;
    wire [27:0] arrive_data;
    wire [2:0]  head_after;

    // Group fields of the TU in each slot
    reg  [7:0]  slot_extra [0:1];
    reg         slot_half_part [0:1];
    wire [1:0]  push_isp;
    wire        push_pair;
    wire        push_half_part;
    wire [7:0]  desc_extra;

    // Place word w of slot s in RAM (w + 2s) mod 4, at address {s, row, w[2]}
    assign write_ram = {cw_word[1] ^ cw_slot, cw_word[0]};
    assign write_next = {4{cw_valid}} & (4'd1 << write_ram);

    always @(posedge clk) begin
        if (rst) begin
            write_enable <= 4'd0;
        end else begin
            write_enable <= write_next;
        end
    end

    generate
        for (ram = 0; ram < 4; ram = ram + 1) begin : coef_ram
            // Register the write at the macro, where the enable alone selects the RAM.
            // Clock the address and data only for a write to this RAM.
            wire       low_clock;
            wire       middle_clock;
            wire       high_clock;
            reg  [6:0]  address_register;
            reg  [3:0]  mask_register;
            reg  [15:0] data_low;
            reg  [23:0] data_middle;
            reg  [23:0] data_high;

            iqt_clock_gate u_gate_write_low (
                .clk(clk),
                .enable(write_next[ram]),
                .test_enable(test_enable),
                .gated_clk(low_clock)
            );

            iqt_clock_gate u_gate_write_middle (
                .clk(clk),
                .enable(write_next[ram]),
                .test_enable(test_enable),
                .gated_clk(middle_clock)
            );

            iqt_clock_gate u_gate_write_high (
                .clk(clk),
                .enable(write_next[ram]),
                .test_enable(test_enable),
                .gated_clk(high_clock)
            );

            always @(posedge low_clock) begin
                address_register <= {cw_slot, cw_row, cw_word[2]};
                mask_register <= cw_mask;
                data_low <= cw_data[15:0];
            end

            always @(posedge middle_clock) begin
                data_middle <= cw_data[39:16];
            end

            always @(posedge high_clock) begin
                data_high <= cw_data[63:40];
            end

            assign write_addr[7*ram +: 7] = address_register;
            assign write_mask[4*ram +: 4] = mask_register;
            assign write_data[64*ram +: 64] = {data_high, data_middle, data_low};

            // Gate each port's clock in cycles without an access
            iqt_clock_gate u_write_clock_gate (
                .clk(clk),
                .enable(write_enable[ram]),
                .test_enable(test_enable),
                .gated_clk(write_clk[ram])
            );

            iqt_clock_gate u_read_clock_gate (
                .clk(clk),
                .enable(cb_re[ram]),
                .test_enable(test_enable),
                .gated_clk(read_clk[ram])
            );

            // Read straight from the column pass's address flops, with one cycle of latency
            iqt_sram_2p_128x64 u_coef_ram (
                .read_clk(read_clk[ram]),
                .re(cb_re[ram]),
                .raddr(cb_addr[ram * 7 +: 7]),
                .rdata(read_data[ram * 64 +: 64]),
                .write_clk(write_clk[ram]),
                .we(write_enable[ram]),
                .waddr(write_addr[7*ram +: 7]),
                .wdata(write_data[64*ram +: 64]),
                .wmask(write_mask[4*ram +: 4])
            );

            // Find the lanes of uncoded sub-partitions from the read address, in the cycle that the macro samples it.
            // The register then lines up with the read data, which the macro holds until its next read.
            localparam [1:0] RAM_INDEX = ram;

            wire        read_slot;
            wire [4:0]  read_row;
            wire [2:0]  read_word;
            wire [1:0]  read_split;
            wire [3:0]  read_coded;
            reg  [3:0]  keep_next;
            reg  [3:0]  keep;
            reg  [4:0]  column;
            reg  [1:0]  part;
            integer     lane;

            assign read_slot = cb_addr[ram * 7 + 6];
            assign read_row = cb_addr[ram * 7 + 1 +: 5];
            assign read_word = {cb_addr[ram * 7], RAM_INDEX[1] ^ read_slot, RAM_INDEX[0]};
            assign read_split = slot_extra[read_slot][7:6];
            assign read_coded = slot_extra[read_slot][5:2];

            always @(*) begin
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    column = {read_word, lane[1:0]};
                    part = slot_half_part[read_slot] ? read_row[2:1] : read_row[1:0];
                    if (read_split == SPLIT_VERTICAL) begin
                        part = slot_half_part[read_slot] ? column[2:1] : column[1:0];
                    end
                    keep_next[lane] = read_coded[part];
                    if ((read_split != SPLIT_VERTICAL) & (read_split != SPLIT_HORIZONTAL)) begin
                        keep_next[lane] = 1'b1;
                    end
                end
            end

            always @(posedge clk) begin
                keep <= keep_next;
            end

            assign cb_rdata[ram * 64 +: 64] = read_data[ram * 64 +: 64] & {{16{keep[3]}}, {16{keep[2]}}, {16{keep[1]}}, {16{keep[0]}}};
        end
    endgenerate

    // Mark a slot busy at the first write of a TU and full at its descriptor push, until the pass frees it
    assign push = dq_valid & dq_ready;
    assign push_marker = (dq_data[27:26] == MARKER_COMP);

    always @(posedge clk) begin
        if (rst) begin
            slot_busy <= 2'b00;
            slot_full <= 2'b00;
            write_slot <= 1'b0;
        end else begin
            if (slot_free) begin
                slot_busy[slot_free_id] <= 1'b0;
                slot_full[slot_free_id] <= 1'b0;
            end
            if (cw_valid) begin
                slot_busy[cw_slot] <= 1'b1;
            end
            if (push & ~push_marker) begin
                slot_full[write_slot] <= 1'b1;
                write_slot <= ~write_slot;
            end
        end
    end

    // Send a push straight to the head buffer when nothing older is stored or in flight
    assign pop = desc_valid & desc_ready;
    assign bypass = push & (stored == 7'd0) & ~read_issued & ~read_returning & ((head_count != 2'd2) | pop);
    assign to_ram = push & ~bypass;

    // Read ahead while the head buffer has room for every read in flight, after any write for the port
    assign head_after = {1'b0, head_count} - {2'd0, pop} + {2'd0, read_returning} + {2'd0, read_issued};
    assign issue_read = (stored != 7'd0) & ~to_ram & (head_after < 3'd2);

    always @(*) begin
        stored_next = stored;
        if (to_ram & ~issue_read) begin
            stored_next = stored + 7'd1;
        end
        if (issue_read & ~to_ram) begin
            stored_next = stored - 7'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 6'd0;
            read_pointer <= 6'd0;
            stored <= 7'd0;
            read_issued <= 1'b0;
            read_returning <= 1'b0;
            dq_ready <= 1'b0;
            queue_ce <= 1'b0;
            queue_we <= 1'b0;
        end else begin
            if (to_ram) begin
                write_pointer <= write_pointer + 6'd1;
            end
            if (issue_read) begin
                read_pointer <= read_pointer + 6'd1;
            end
            stored <= stored_next;
            read_issued <= issue_read;
            read_returning <= read_issued;
            dq_ready <= (stored_next < 7'd63);
            queue_ce <= to_ram | issue_read;
            queue_we <= to_ram;
        end
    end

    always @(posedge clk) begin
        if (to_ram) begin
            queue_addr <= write_pointer;
        end else if (issue_read) begin
            queue_addr <= read_pointer;
        end
    end

    // Clock the write data only for a write
    iqt_clock_gate u_gate_queue_wdata (
        .clk(clk),
        .enable(to_ram),
        .test_enable(test_enable),
        .gated_clk(queue_wdata_clock)
    );

    always @(posedge queue_wdata_clock) begin
        queue_wdata <= dq_data[27:0];
    end

    iqt_clock_gate u_queue_clock_gate (
        .clk(clk),
        .enable(queue_ce),
        .test_enable(test_enable),
        .gated_clk(queue_clk)
    );

    iqt_sram_64x28 u_desc_ram (
        .clk(queue_clk),
        .ce(queue_ce),
        .we(queue_we),
        .addr(queue_addr),
        .wdata(queue_wdata),
        .rdata(queue_rdata)
    );

    // Fill the head buffer from the RAM or the bypass, and shift it on a pop
    assign arrive = read_returning | bypass;
    assign arrive_data = read_returning ? queue_rdata : dq_data[27:0];

    always @(posedge clk) begin
        if (rst) begin
            head_count <= 2'd0;
        end else begin
            if (arrive & ~pop) begin
                head_count <= head_count + 2'd1;
            end
            if (pop & ~arrive) begin
                head_count <= head_count - 2'd1;
            end
        end
    end

    // Find the entries that load: the first on a pop or an arrival into it, the second on an arrival into it
    assign head_first_arrive = arrive & ((head_count == 2'd0) | ((head_count == 2'd1) & pop));
    assign head_first_load = pop | head_first_arrive;
    assign head_second_load = arrive & (((head_count == 2'd1) & ~pop) | (head_count == 2'd2));

    // Clock each entry only when it loads
    iqt_clock_gate u_gate_head_first (
        .clk(clk),
        .enable(head_first_load),
        .test_enable(test_enable),
        .gated_clk(head_first_clock)
    );

    iqt_clock_gate u_gate_head_second (
        .clk(clk),
        .enable(head_second_load),
        .test_enable(test_enable),
        .gated_clk(head_second_clock)
    );

    always @(posedge head_first_clock) begin
        if (head_first_arrive) begin
            head_first <= arrive_data;
        end else begin
            head_first <= head_second;
        end
    end

    always @(posedge head_second_clock) begin
        head_second <= arrive_data;
    end

    // Attach the unit and slot bits, which follow markers and TUs in queue order
    assign pop_marker = (head_first[27:26] == MARKER_COMP);

    always @(posedge clk) begin
        if (rst) begin
            unit_pointer <= 1'b0;
            slot_pointer <= 1'b0;
        end else if (pop) begin
            if (pop_marker) begin
                unit_pointer <= ~unit_pointer;
            end else begin
                slot_pointer <= ~slot_pointer;
            end
        end
    end

    // Keep each slot's group fields from its TU's push until the slot's next TU, since the pass reads the slot in between.
    // A sub-partition is 2 samples on the split side in a 4x8 or 8x4 CU and in a CU 8 samples on that side, else 1.
    assign push_isp = dq_data[35:34];
    assign push_pair = ({1'b0, dq_data[17:15]} + {1'b0, dq_data[14:12]}) == 4'd5;
    assign push_half_part = push_pair | ((push_isp == SPLIT_VERTICAL) ? (dq_data[17:15] == 3'd3) : (dq_data[14:12] == 3'd3));

    always @(posedge clk) begin
        if (rst) begin
            slot_extra[0] <= 8'd0;
            slot_extra[1] <= 8'd0;
            slot_half_part[0] <= 1'b0;
            slot_half_part[1] <= 1'b0;
        end else if (push & ~push_marker) begin
            slot_extra[write_slot] <= dq_data[35:28];
            slot_half_part[write_slot] <= push_half_part;
        end
    end

    assign desc_valid = (head_count != 2'd0);
    assign desc_extra = pop_marker ? 8'd0 : slot_extra[slot_pointer];
    assign desc = {desc_extra, unit_pointer, slot_pointer, head_first};
    assign empty = (stored == 7'd0) & ~read_issued & ~read_returning & (head_count == 2'd0);

endmodule
