// Coefficient stream intake

module iqt_intake (
    input  wire        clk,
    input  wire        rst,
    input  wire        port_reset,

    // Coefficient stream
    input  wire        coef_valid,
    output reg         coef_ready,
    input  wire [63:0] coef_data,
    input  wire [1:0]  coef_kind,
    input  wire [7:0]  coef_pos,
    input  wire        coef_last,

    // Beats to the dequantizer
    output wire        beat_valid,
    input  wire        beat_ready,
    output wire [1:0]  beat_kind,
    output wire [7:0]  beat_pos,
    output wire        beat_last,
    output wire [63:0] beat_data,

    // Picture settings
    output reg         bit_depth_10,
    output reg         scaling_on,
    output reg         joint_sign,
    output reg         picture_monochrome,

    // Scaling-list writes
    output wire        scale_wr_valid,
    output reg  [7:0]  scale_wr_addr,
    output wire [63:0] scale_wr_data,

    // Pipeline state and unit hand-off
    input  wire        pipe_empty,
    input  wire [1:0]  unit_free,
    output reg         unit_claim,
    output reg         unit_claim_id
);

    localparam KIND_CONFIG = 2'd2;
    localparam KIND_END = 2'd3;

    localparam OPCODE_SETTINGS = 8'd1;
    localparam OPCODE_SCALE = 8'd2;

    // Skid buffer entries
    reg  [63:0] entry_data [0:1];
    reg  [1:0]  entry_kind [0:1];
    reg  [7:0]  entry_pos [0:1];
    reg         entry_last [0:1];
    reg         write_pointer;
    reg         read_pointer;
    reg  [1:0]  count;
    reg  [1:0]  count_next;
    wire        push;
    wire        pop;

    // Head of the buffer
    wire        head_valid;
    wire [1:0]  head_kind;
    wire [7:0]  head_pos;
    wire        head_last;
    wire [63:0] head_data;

    // Configuration packets
    reg         pipe_empty_seen;
    reg  [1:0]  recent_beats;
    reg         in_packet;
    reg         scale_packet;
    wire        head_config;
    wire        config_go;
    wire [7:0]  opcode;

    // Unit hand-off
    reg         unit_open;
    reg         unit_id;
    wire        head_unit_beat;
    wire        claim_now;
    wire        beat_taken;

    // Accept a beat into the free entry
    assign push = coef_valid & coef_ready & ~rst;

    always @(posedge clk) begin
        if (push) begin
            entry_data[write_pointer] <= coef_data;
            entry_kind[write_pointer] <= coef_kind;
            entry_pos[write_pointer] <= coef_pos;
            entry_last[write_pointer] <= coef_last;
        end
    end

    // Count entries and register ready from the next count
    always @(*) begin
        count_next = count;
        if (push & ~pop) begin
            count_next = count + 2'd1;
        end
        if (pop & ~push) begin
            count_next = count - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            count <= 2'd0;
            coef_ready <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
            count <= count_next;
            coef_ready <= (count_next != 2'd2) & ~port_reset;
        end
    end

    // Select the head entry
    assign head_valid = (count != 2'd0);
    assign head_kind = entry_kind[read_pointer];
    assign head_pos = entry_pos[read_pointer];
    assign head_last = entry_last[read_pointer];
    assign head_data = entry_data[read_pointer];

    // Claim the filling unit before its first beat moves on
    assign head_unit_beat = head_valid & (head_kind != KIND_CONFIG);
    assign claim_now = head_unit_beat & ~unit_open & ~unit_claim & unit_free[unit_id];

    always @(posedge clk) begin
        if (rst) begin
            unit_open <= 1'b0;
            unit_id <= 1'b0;
            unit_claim <= 1'b0;
            unit_claim_id <= 1'b0;
        end else begin
            unit_claim <= claim_now;
            unit_claim_id <= unit_id;
            if (claim_now) begin
                unit_open <= 1'b1;
            end
            if (beat_taken & (head_kind == KIND_END)) begin
                unit_open <= 1'b0;
                unit_id <= ~unit_id;
            end
        end
    end

    // Pass unit beats to the dequantizer
    assign beat_valid = head_unit_beat & unit_open;
    assign beat_kind = head_kind;
    assign beat_pos = head_pos;
    assign beat_last = head_last;
    assign beat_data = head_data;
    assign beat_taken = beat_valid & beat_ready;

    // Hold configuration beats until the pipeline has been empty since the last beat left.
    // The two-cycle history covers the registered empty flag here and one more register stage in the top.
    always @(posedge clk) begin
        if (rst) begin
            pipe_empty_seen <= 1'b0;
            recent_beats <= 2'b11;
        end else begin
            pipe_empty_seen <= pipe_empty;
            recent_beats <= {recent_beats[0], beat_taken};
        end
    end

    assign head_config = head_valid & (head_kind == KIND_CONFIG);
    assign config_go = head_config & pipe_empty_seen & (recent_beats == 2'b00);
    assign pop = beat_taken | config_go;
    assign opcode = head_data[7:0];

    // Decode packets
    always @(posedge clk) begin
        if (rst) begin
            in_packet <= 1'b0;
            scale_packet <= 1'b0;
            scale_wr_addr <= 8'd0;
            bit_depth_10 <= 1'b1;
            scaling_on <= 1'b0;
            joint_sign <= 1'b0;
            picture_monochrome <= 1'b0;
        end else if (config_go) begin
            in_packet <= ~head_last;
            if (in_packet) begin
                if (scale_packet) begin
                    scale_wr_addr <= scale_wr_addr + 8'd1;
                end
            end else begin
                scale_packet <= (opcode == OPCODE_SCALE);
                if (opcode == OPCODE_SCALE) begin
                    scale_wr_addr <= head_data[15:8];
                end
                if (opcode == OPCODE_SETTINGS) begin
                    bit_depth_10 <= head_data[8];
                    scaling_on <= head_data[9];
                    joint_sign <= head_data[10];
                    picture_monochrome <= head_data[11];
                end
            end
        end
    end

    // Write one scaling-list word per data beat
    assign scale_wr_valid = config_go & in_packet & scale_packet;
    assign scale_wr_data = head_data;

endmodule
