// Transform matrix entry lookup
module iqt_pass_matrix #(
    parameter COPIES = 1,
    parameter DUAL = 0
) (
    input  wire              step_clk,
    input  wire              entry_clk,
    input  wire              first,
    input  wire              swap,
    input  wire [1:0]        transform,
    input  wire [2:0]        log2_size,
    input  wire [5:0]        output_index,
    input  wire              dual,
    input  wire              input_odd,
    input  wire              force_zero,
    input  wire              force_one,
    output reg  [COPIES-1:0]   negative_entry,
    output reg  [COPIES*7-1:0] magnitude_entry
);

    // The phase register holds k(2n+1) mod 256 for DCT-II. For DST-VII and
    // DCT-VIII it holds the sine argument modulo 2N+1 in bits 6:0 and the
    // sign of the half period in bit 7.
    reg  [7:0] phase;
    reg  [5:0] increment_half;
    reg  [1:0] lookup_transform;
    reg  [2:0] lookup_size;

    // start values from the item's transform, size and output index
    wire       is_dct2 = (transform == 2'd0);
    wire       is_dct8 = (transform == 2'd2);
    wire [6:0] size = 7'd1 << log2_size;
    wire [7:0] dct2_odd_start = {1'b0, output_index, 1'b1} << (3'd6 - log2_size);
    wire [6:0] sine_start = is_dct8 ? (size - {1'b0, output_index}) : ({1'b0, output_index} + 7'd1);
    wire [5:0] start_increment = is_dct2 ? dct2_odd_start[5:0] : sine_start[5:0];

    // The increment is even. Its upper six bits are held from the first
    // step, and the transform and size beside them, so that the phase adder
    // sees only local registers.
    wire [6:0] increment = {increment_half, 1'b0};

    wire       held_dct2 = (lookup_transform == 2'd0);
    wire [6:0] held_count = 7'd1 << lookup_size;
    wire [6:0] held_half = {held_count[5:0], 1'b1};

    // advance the phase by one input
    wire [7:0] dct2_next = phase + {1'b0, increment};
    wire [7:0] dct2_odd = {2'b00, increment[6:1]};
    wire [7:0] sine_sum = {1'b0, phase[6:0]} + {1'b0, increment};
    wire       sine_wrap = (sine_sum >= {1'b0, held_half});
    wire [7:0] sine_reduced = sine_sum - {1'b0, held_half};
    wire [7:0] sine_next = sine_wrap ? {~phase[7], sine_reduced[6:0]} : {phase[7], sine_sum[6:0]};

    // The pass gates step_clk to the cycles with a step.
    always @(posedge step_clk) begin
        lookup_transform <= transform;
        lookup_size <= log2_size;
    end

    always @(posedge step_clk) begin
        if (first) begin
            increment_half <= start_increment;
            phase <= is_dct2 ? 8'd0 : {1'b0, sine_start};
        end else if (held_dct2) begin
            if (swap)
                phase <= dct2_odd;
            else
                phase <= dct2_next;
        end else begin
            phase <= sine_next;
        end
    end

    // fold the phase into a table index and a sign
    wire       lookup_dct2 = held_dct2;
    wire       lookup_dct8 = (lookup_transform == 2'd2);
    wire [6:0] dct2_index = phase[6] ? (7'd64 - {1'b0, phase[5:0]}) : {1'b0, phase[5:0]};
    wire       dct2_negative = phase[7] ^ phase[6];
    wire [6:0] sine_index = (phase[6:0] > held_count) ? (held_half - phase[6:0]) : phase[6:0];
    wire       sine_negative = phase[7] ^ (lookup_dct8 & input_odd);
    wire [6:0] index = lookup_dct2 ? dct2_index : sine_index;
    wire       negative = lookup_dct2 ? dct2_negative : sine_negative;

    // DCT-II magnitudes by phase index
    function automatic [6:0] dct2_magnitude;
        input [6:0] table_index;
        begin
            dct2_magnitude = 7'd0;
            case (table_index)
                7'd0: dct2_magnitude = 7'd64;
                7'd1: dct2_magnitude = 7'd91;
                7'd2: dct2_magnitude = 7'd90;
                7'd3: dct2_magnitude = 7'd90;
                7'd4: dct2_magnitude = 7'd90;
                7'd5: dct2_magnitude = 7'd90;
                7'd6: dct2_magnitude = 7'd90;
                7'd7: dct2_magnitude = 7'd90;
                7'd8: dct2_magnitude = 7'd89;
                7'd9: dct2_magnitude = 7'd88;
                7'd10: dct2_magnitude = 7'd88;
                7'd11: dct2_magnitude = 7'd87;
                7'd12: dct2_magnitude = 7'd87;
                7'd13: dct2_magnitude = 7'd86;
                7'd14: dct2_magnitude = 7'd85;
                7'd15: dct2_magnitude = 7'd84;
                7'd16: dct2_magnitude = 7'd83;
                7'd17: dct2_magnitude = 7'd83;
                7'd18: dct2_magnitude = 7'd82;
                7'd19: dct2_magnitude = 7'd81;
                7'd20: dct2_magnitude = 7'd80;
                7'd21: dct2_magnitude = 7'd79;
                7'd22: dct2_magnitude = 7'd78;
                7'd23: dct2_magnitude = 7'd77;
                7'd24: dct2_magnitude = 7'd75;
                7'd25: dct2_magnitude = 7'd73;
                7'd26: dct2_magnitude = 7'd73;
                7'd27: dct2_magnitude = 7'd71;
                7'd28: dct2_magnitude = 7'd70;
                7'd29: dct2_magnitude = 7'd69;
                7'd30: dct2_magnitude = 7'd67;
                7'd31: dct2_magnitude = 7'd65;
                7'd32: dct2_magnitude = 7'd64;
                7'd33: dct2_magnitude = 7'd62;
                7'd34: dct2_magnitude = 7'd61;
                7'd35: dct2_magnitude = 7'd59;
                7'd36: dct2_magnitude = 7'd57;
                7'd37: dct2_magnitude = 7'd56;
                7'd38: dct2_magnitude = 7'd54;
                7'd39: dct2_magnitude = 7'd52;
                7'd40: dct2_magnitude = 7'd50;
                7'd41: dct2_magnitude = 7'd48;
                7'd42: dct2_magnitude = 7'd46;
                7'd43: dct2_magnitude = 7'd44;
                7'd44: dct2_magnitude = 7'd43;
                7'd45: dct2_magnitude = 7'd41;
                7'd46: dct2_magnitude = 7'd38;
                7'd47: dct2_magnitude = 7'd37;
                7'd48: dct2_magnitude = 7'd36;
                7'd49: dct2_magnitude = 7'd33;
                7'd50: dct2_magnitude = 7'd31;
                7'd51: dct2_magnitude = 7'd28;
                7'd52: dct2_magnitude = 7'd25;
                7'd53: dct2_magnitude = 7'd24;
                7'd54: dct2_magnitude = 7'd22;
                7'd55: dct2_magnitude = 7'd20;
                7'd56: dct2_magnitude = 7'd18;
                7'd57: dct2_magnitude = 7'd15;
                7'd58: dct2_magnitude = 7'd13;
                7'd59: dct2_magnitude = 7'd11;
                7'd60: dct2_magnitude = 7'd9;
                7'd61: dct2_magnitude = 7'd7;
                7'd62: dct2_magnitude = 7'd4;
                7'd63: dct2_magnitude = 7'd2;
                default: dct2_magnitude = 7'd0;
            endcase
        end
    endfunction

    reg  [6:0] magnitude;

    // look up the magnitude
    always @(*) begin
        magnitude = 7'd0;
        if (lookup_dct2) begin
            magnitude = dct2_magnitude(index);
        end else begin
            case ({lookup_size[1:0], index[5:0]})
                {2'd2, 6'd1}: magnitude = 7'd29;
                {2'd2, 6'd2}: magnitude = 7'd55;
                {2'd2, 6'd3}: magnitude = 7'd74;
                {2'd2, 6'd4}: magnitude = 7'd84;
                {2'd3, 6'd1}: magnitude = 7'd17;
                {2'd3, 6'd2}: magnitude = 7'd32;
                {2'd3, 6'd3}: magnitude = 7'd46;
                {2'd3, 6'd4}: magnitude = 7'd60;
                {2'd3, 6'd5}: magnitude = 7'd71;
                {2'd3, 6'd6}: magnitude = 7'd78;
                {2'd3, 6'd7}: magnitude = 7'd85;
                {2'd3, 6'd8}: magnitude = 7'd86;
                {2'd0, 6'd1}: magnitude = 7'd8;
                {2'd0, 6'd2}: magnitude = 7'd17;
                {2'd0, 6'd3}: magnitude = 7'd25;
                {2'd0, 6'd4}: magnitude = 7'd33;
                {2'd0, 6'd5}: magnitude = 7'd40;
                {2'd0, 6'd6}: magnitude = 7'd48;
                {2'd0, 6'd7}: magnitude = 7'd55;
                {2'd0, 6'd8}: magnitude = 7'd62;
                {2'd0, 6'd9}: magnitude = 7'd68;
                {2'd0, 6'd10}: magnitude = 7'd73;
                {2'd0, 6'd11}: magnitude = 7'd77;
                {2'd0, 6'd12}: magnitude = 7'd81;
                {2'd0, 6'd13}: magnitude = 7'd85;
                {2'd0, 6'd14}: magnitude = 7'd87;
                {2'd0, 6'd15}: magnitude = 7'd88;
                {2'd0, 6'd16}: magnitude = 7'd88;
                {2'd1, 6'd1}: magnitude = 7'd4;
                {2'd1, 6'd2}: magnitude = 7'd9;
                {2'd1, 6'd3}: magnitude = 7'd13;
                {2'd1, 6'd4}: magnitude = 7'd17;
                {2'd1, 6'd5}: magnitude = 7'd21;
                {2'd1, 6'd6}: magnitude = 7'd26;
                {2'd1, 6'd7}: magnitude = 7'd30;
                {2'd1, 6'd8}: magnitude = 7'd34;
                {2'd1, 6'd9}: magnitude = 7'd38;
                {2'd1, 6'd10}: magnitude = 7'd42;
                {2'd1, 6'd11}: magnitude = 7'd46;
                {2'd1, 6'd12}: magnitude = 7'd50;
                {2'd1, 6'd13}: magnitude = 7'd53;
                {2'd1, 6'd14}: magnitude = 7'd56;
                {2'd1, 6'd15}: magnitude = 7'd60;
                {2'd1, 6'd16}: magnitude = 7'd63;
                {2'd1, 6'd17}: magnitude = 7'd66;
                {2'd1, 6'd18}: magnitude = 7'd68;
                {2'd1, 6'd19}: magnitude = 7'd72;
                {2'd1, 6'd20}: magnitude = 7'd74;
                {2'd1, 6'd21}: magnitude = 7'd77;
                {2'd1, 6'd22}: magnitude = 7'd78;
                {2'd1, 6'd23}: magnitude = 7'd80;
                {2'd1, 6'd24}: magnitude = 7'd82;
                {2'd1, 6'd25}: magnitude = 7'd84;
                {2'd1, 6'd26}: magnitude = 7'd85;
                {2'd1, 6'd27}: magnitude = 7'd86;
                {2'd1, 6'd28}: magnitude = 7'd87;
                {2'd1, 6'd29}: magnitude = 7'd88;
                {2'd1, 6'd30}: magnitude = 7'd89;
                {2'd1, 6'd31}: magnitude = 7'd90;
                {2'd1, 6'd32}: magnitude = 7'd90;
                default: magnitude = 7'd0;
            endcase
        end
    end

    // The upper copies serve lanes 2-3 of a group with two output rows,
    // which take the DCT-II entry of the next output index.
    wire       upper_negative;
    wire [6:0] upper_magnitude;

    generate
        if (DUAL) begin : g_dual
            // A 2-wide TU is at most 32 tall, so its phase is even, and the
            // register holds half of it. Its increment is that of the held
            // output index plus 128 / N.
            reg  [6:0] dual_phase;

            wire [5:0] dual_increment = increment[6:1] + (6'd1 << (3'd7 - lookup_size));

            always @(posedge step_clk) begin
                if (first)
                    dual_phase <= 7'd0;
                else if (swap)
                    dual_phase <= {2'b00, dual_increment[5:1]};
                else
                    dual_phase <= dual_phase + {1'b0, dual_increment};
            end

            wire [5:0] dual_index = dual_phase[5] ? (6'd32 - {1'b0, dual_phase[4:0]}) : {1'b0, dual_phase[4:0]};

            // dual is the data stage's copy of the group's flag, which is
            // steady while the entry loads
            assign upper_negative = dual ? (dual_phase[6] ^ dual_phase[5]) : negative;
            assign upper_magnitude = dual ? dct2_magnitude({dual_index, 1'b0}) : magnitude;
        end else begin : g_single
            assign upper_negative = negative;
            assign upper_magnitude = magnitude;
        end
    endgenerate

    // Register the sign and magnitude, or an override, once for each lane
    // that shares this entry, to keep the multiplier inputs local. The pass
    // gates entry_clk together with the lanes' input values.
    always @(posedge entry_clk) begin : b_entry
        integer copy;
        for (copy = 0; copy < COPIES; copy = copy + 1) begin
            if (DUAL && copy >= COPIES / 2) begin
                negative_entry[copy] <= upper_negative & ~force_zero & ~force_one;
                magnitude_entry[7*copy +: 7] <= force_zero ? 7'd0 : (force_one ? 7'd1 : upper_magnitude);
            end else begin
                negative_entry[copy] <= negative & ~force_zero & ~force_one;
                magnitude_entry[7*copy +: 7] <= force_zero ? 7'd0 : (force_one ? 7'd1 : magnitude);
            end
        end
    end

endmodule
