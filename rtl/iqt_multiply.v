// Carry-save multiplier

module iqt_multiply #(
    parameter A_WIDTH = 16,
    parameter B_WIDTH = 7
) (
    input  wire [A_WIDTH-1:0]         a,
    input  wire [B_WIDTH-1:0]         b,
    output wire [A_WIDTH+B_WIDTH-1:0] product
);

    // The product of a signed a and an unsigned b is written out as radix-4
    // digits of b and a carry-save sum of their rows, with one adder at the
    // end. Synthesis keeps these partial sums, so the equivalence check finds
    // them in the netlist and proves every product bit. A product operator
    // gets a tree of synthesis' own, which that check leaves unproved.
    localparam WIDTH = A_WIDTH + B_WIDTH;
    localparam DIGITS = B_WIDTH / 2 + 1;
    localparam SPAN = 2 * DIGITS + A_WIDTH + 3;

    wire [2*DIGITS:0] digit_bits = {{(2*DIGITS-B_WIDTH){1'b0}}, b, 1'b0};
    wire [A_WIDTH:0]  extended = {a[A_WIDTH-1], a};

    reg  [SPAN-1:0]   row;
    reg  [WIDTH-1:0]  sum;
    reg  [WIDTH-1:0]  carry;
    reg  [WIDTH-1:0]  next_sum;
    reg  [WIDTH-1:0]  next_carry;
    reg  [A_WIDTH:0]  picked;
    reg               one;
    reg               two;
    reg               negative;
    reg               previous_negative;
    integer           digit;

    // Each row holds its sign bit inverted, with the sign-extension constant
    // of all rows folded into the bits above it ({~s, s, s} in the first row,
    // {1, ~s} in the others), and the one that completes the previous row's
    // negation in its two free low bits. The top digit is never negative.
    always @(*) begin
        sum = {WIDTH{1'b0}};
        carry = {WIDTH{1'b0}};
        previous_negative = 1'b0;
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin
            // Select 0, a or 2a, inverted for a negative digit
            one = digit_bits[2*digit+1] ^ digit_bits[2*digit];
            two = (digit_bits[2*digit+2] & ~digit_bits[2*digit+1] & ~digit_bits[2*digit]) | (~digit_bits[2*digit+2] & digit_bits[2*digit+1] & digit_bits[2*digit]);
            negative = digit_bits[2*digit+2] & ~(digit_bits[2*digit+1] & digit_bits[2*digit]);
            picked = ({(A_WIDTH+1){one}} & extended) | ({(A_WIDTH+1){two}} & {extended[A_WIDTH-1:0], 1'b0});
            picked = picked ^ {(A_WIDTH+1){negative}};

            // Place the row
            if (digit == 0) begin
                row = {{(SPAN-A_WIDTH-3){1'b0}}, ~picked[A_WIDTH], picked[A_WIDTH], picked[A_WIDTH:0]};
            end else begin
                row = {{(SPAN-A_WIDTH-2){1'b0}}, 1'b1, ~picked[A_WIDTH], picked[A_WIDTH-1:0]} << (2 * digit);
                row = row | ({{(SPAN-1){1'b0}}, previous_negative} << (2 * digit - 2));
            end

            // Add it in carry-save form
            if (digit == 0) begin
                sum = row[WIDTH-1:0];
            end else if (digit == 1) begin
                carry = row[WIDTH-1:0];
            end else begin
                next_sum = sum ^ carry ^ row[WIDTH-1:0];
                next_carry = ((sum & carry) | (sum & row[WIDTH-1:0]) | (carry & row[WIDTH-1:0])) << 1;
                sum = next_sum;
                carry = next_carry;
            end
            previous_negative = negative;
        end
    end

    assign product = sum + carry;

endmodule
