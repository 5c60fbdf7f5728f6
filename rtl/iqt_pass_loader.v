// Row loader of the row pass
module iqt_pass_loader #(
    parameter SLOTS = 6
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_enable,

    input  wire [1:0]  context_valid,
    input  wire [37:0] context_first,
    input  wire [37:0] context_second,
    input  wire [1:0]  retire,

    input  wire        row_ready,
    input  wire [3:0]  release_slots,
    input  wire [3:0]  consume_rows,

    output reg         rd_valid,
    input  wire        rd_ready,
    output reg         rd_unit,
    output reg  [1:0]  rd_comp,
    output reg  [5:0]  rd_y,
    output reg  [3:0]  rd_w,
    input  wire [63:0] rd_data,

    output wire        write,
    output wire [2:0]  write_slot,
    output wire [1:0]  write_word,
    output wire [63:0] write_data,
    output wire        write_shift,

    output reg  [3:0]  loaded_rows,
    output reg  [1:0]  position,
    output wire        busy
);

    // descriptor fields
    localparam RR = 0;
    localparam RC = 3;
    localparam TRV = 8;
    localparam TRH = 10;
    localparam LOG2H = 12;
    localparam LOG2W = 15;
    localparam Y4 = 18;
    localparam X4 = 22;
    localparam COMP = 26;
    localparam UNIT = 29;
    localparam XHALF = 30;
    localparam YHALF = 31;
    localparam ISP = 36;

    reg        active;
    reg [5:0]  row;
    reg [2:0]  word;
    reg [2:0]  base;
    reg [2:0]  head;
    reg [3:0]  free_slots;
    reg [7:0]  pending_rows;

    reg [2:0]  request_slot;
    reg [1:0]  request_word;
    reg        request_end;
    reg        request_shift;
    reg        tag_valid_1;
    reg [2:0]  tag_slot_1;
    reg [1:0]  tag_word_1;
    reg        tag_end_1;
    reg        tag_shift_1;
    reg        tag_valid_2;
    reg [2:0]  tag_slot_2;
    reg [1:0]  tag_word_2;
    reg        tag_end_2;
    reg        tag_shift_2;

    // select the descriptor being loaded
    wire        here_valid = (position == 2'd0) ? context_valid[0] : ((position == 2'd1) ? context_valid[1] : 1'b0);
    wire [37:0] here = (position == 2'd0) ? context_first : context_second;
    wire        here_marker = (here[COMP+1:COMP] == 2'd3);
    wire [2:0]  here_log2w = here[LOG2W+2:LOG2W];
    wire [2:0]  here_log2h = here[LOG2H+2:LOG2H];
    wire [2:0]  here_rc = here[RC+2:RC];
    wire        here_x_half = here[XHALF];

    // The column pass writes the final residual of transform skip and of
    // lines 1 or 2 samples wide (vertical ISP splits of 4- and 8-wide CUs,
    // 2-wide chroma), and completes the rows of 1- and 2-point columns
    // (horizontal splits of 4- and 8-tall CUs) in order.
    wire        here_vertical_split = (here[ISP+1:ISP] == 2'd2);
    wire        here_short_columns = (here[ISP+1:ISP] == 2'd1);
    wire        here_skip = (here[TRH+1:TRH] == 2'd3) | here_vertical_split | (here_log2w == 3'd1);
    wire        here_mirror = (here[TRV+1:TRV] == 2'd0) & ~here_short_columns & (here_log2h != 3'd1);
    wire        here_span = here_rc[2];
    wire [6:0]  here_height = 7'd1 << here_log2h;
    wire        here_last_row = ({1'b0, row} == here_height - 7'd1);

    // map the completion order to a TU row
    wire [5:0]  half_row = {1'b0, row[5:1]};
    wire [5:0]  mirrored_row = here_height[5:0] - 6'd1 - half_row;
    wire [5:0]  tu_row = here_mirror ? (row[0] ? mirrored_row : half_row) : row;

    // allocate slots for the next row
    wire        request_free = ~rd_valid | rd_ready;
    wire        has_events = (pending_rows != 8'd0);
    wire        fits = here_span ? (free_slots >= 4'd2) : (free_slots != 4'd0);
    wire        work = here_valid & ~here_marker & ~here_skip;
    wire        allocate = work & ~active & has_events & fits;
    wire        loading = active | allocate;
    wire [2:0]  row_base = active ? base : head;
    wire [2:0]  next_word = active ? word : 3'd0;
    wire        issue = loading & request_free;
    wire        row_end = (next_word == (here_rc | {2'd0, here_x_half}));
    wire        skip_row = here_valid & here_skip & has_events;
    wire        passed = (here_valid & here_marker) | (skip_row & here_last_row) | (issue & row_end & here_last_row);

    function automatic [2:0] wrap;
        input [3:0] value;
        begin
            if (value >= SLOTS)
                wrap = value - SLOTS;
            else
                wrap = value[2:0];
        end
    endfunction

    wire [2:0]  word_slot = wrap({1'b0, row_base} + {3'd0, next_word[2]});
    wire [2:0]  next_head = wrap({1'b0, head} + (here_span ? 4'd2 : 4'd1));
    wire        consumed_event = allocate | skip_row;

    // track row events, slots and the loading position
    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            row <= 6'd0;
            word <= 3'd0;
            base <= 3'd0;
            head <= 3'd0;
            free_slots <= SLOTS;
            pending_rows <= 8'd0;
            position <= 2'd0;
        end else begin
            pending_rows <= pending_rows + {7'd0, row_ready} - {7'd0, consumed_event};
            free_slots <= free_slots + release_slots - (allocate ? (here_span ? 4'd2 : 4'd1) : 4'd0);
            if (allocate) begin
                head <= next_head;
                base <= head;
            end
            if (issue) begin
                if (row_end) begin
                    active <= 1'b0;
                    word <= 3'd0;
                end else begin
                    active <= 1'b1;
                    word <= next_word + 3'd1;
                end
            end else if (allocate) begin
                active <= 1'b1;
                word <= 3'd0;
            end
            if ((issue & row_end) | skip_row)
                row <= here_last_row ? 6'd0 : row + 6'd1;
            position <= position - retire + {1'b0, passed};
        end
    end

    // hold the bank read request
    always @(posedge clk) begin
        if (rst) begin
            rd_valid <= 1'b0;
        end else if (request_free) begin
            rd_valid <= issue;
        end
    end

    // clock the request fields only when a request is issued
    wire request_clk;

    iqt_clock_gate u_gate_request (
        .clk(clk),
        .enable(issue),
        .test_enable(test_enable),
        .gated_clk(request_clk)
    );

    always @(posedge request_clk) begin
        rd_unit <= here[UNIT];
        rd_comp <= here[COMP+1:COMP];
        rd_y <= {here[Y4+3:Y4], here[YHALF], 1'b0} + tu_row;
        rd_w <= here[X4+3:X4] + {1'b0, next_word};
        request_slot <= word_slot;
        request_word <= next_word[1:0];
        request_end <= row_end;
        request_shift <= here_x_half;
    end

    // follow the read data, which returns two cycles after the grant
    always @(posedge clk) begin
        if (rst) begin
            tag_valid_1 <= 1'b0;
            tag_valid_2 <= 1'b0;
            loaded_rows <= 4'd0;
        end else begin
            tag_valid_1 <= rd_valid & rd_ready;
            tag_valid_2 <= tag_valid_1;
            loaded_rows <= loaded_rows + {3'd0, tag_valid_2 & tag_end_2} - consume_rows;
        end
    end

    always @(posedge clk) begin
        tag_slot_1 <= request_slot;
        tag_word_1 <= request_word;
        tag_end_1 <= request_end;
        tag_shift_1 <= request_shift;
        tag_slot_2 <= tag_slot_1;
        tag_word_2 <= tag_word_1;
        tag_end_2 <= tag_end_1;
        tag_shift_2 <= tag_shift_1;
    end

    assign write = tag_valid_2;
    assign write_slot = tag_slot_2;
    assign write_word = tag_word_2;
    assign write_data = rd_data;
    assign write_shift = tag_shift_2;
    assign busy = active | rd_valid | tag_valid_1 | tag_valid_2;

endmodule
