// Matrix entry lookup test
`timescale 1ns/1ps
module iqt_pass_matrix_tb;

    localparam ENTRIES = 8192;

    reg clk;

    // run the clock
    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    // Entries are read into 9-bit words that start at 256, so that a short
    // file leaves a value that no 8-bit entry can have.
    reg [8:0] reference_entries [0:ENTRIES-1];

    reg        step = 1'b0;
    reg        first = 1'b0;
    reg        swap = 1'b0;
    reg [1:0]  transform = 2'd0;
    reg [2:0]  log2_size = 3'd2;
    reg [5:0]  output_index = 6'd0;
    reg        input_odd = 1'b0;
    reg        dual = 1'b0;
    wire [1:0] negative_entry;
    wire [13:0] magnitude_entry;

    wire signed [8:0] entry = negative_entry[0] ? -$signed({2'b00, magnitude_entry[6:0]}) : $signed({2'b00, magnitude_entry[6:0]});
    wire signed [8:0] upper_entry = negative_entry[1] ? -$signed({2'b00, magnitude_entry[13:7]}) : $signed({2'b00, magnitude_entry[13:7]});

    // Gate the phase clock as the pass does. Step changes only while the
    // clock is low, so a plain AND gives no glitch here.
    wire step_clk = clk & step;

    // The column pass's form: two copies, the upper one for lanes 2-3 of a
    // group that takes two output rows of a 2-wide DCT-II TU
    iqt_pass_matrix #(.COPIES(2), .DUAL(1)) u_matrix (
        .step_clk         (step_clk),
        .entry_clk        (clk),
        .first            (first),
        .swap             (swap),
        .transform        (transform),
        .log2_size        (log2_size),
        .output_index     (output_index),
        .dual             (dual),
        .input_odd        (input_odd),
        .force_zero       (1'b0),
        .force_one        (1'b0),
        .negative_entry   (negative_entry),
        .magnitude_entry  (magnitude_entry)
    );

    integer errors = 0;
    integer checked = 0;
    integer upper_checked = 0;

    // Line index of entry [0][0] of each matrix by transform and log2
    // size, from the table's header, and the number of entries. A table
    // without the 2-point DCT-II gives it from rows 0 and 32 of the
    // 64-point one, as H.266 derives every smaller DCT-II.
    integer starts [0:2][1:6];
    integer total = 0;

    function automatic integer reference(input integer kind, input integer log2n, input integer row, input integer column);
        reg signed [7:0] value;
        if (kind == 0 && log2n == 1 && starts[0][1] < 0)
            value = reference_entries[starts[0][6] + row * 32 * 64 + column][7:0];
        else
            value = reference_entries[starts[kind][log2n] + row * (1 << log2n) + column][7:0];
        reference = 32'(value);
    endfunction

    task automatic compare(input integer kind, input integer size, input integer row, input integer column,
                           input integer got);
        integer want;
        want = reference(kind, $clog2(size), row, column);
        checked = checked + 1;
        if (got != want) begin
            if (errors < 10)
                $display("mismatch: transform %0d, %0d points, entry [%0d][%0d]: lookup %0d, reference %0d",
                         kind, size, row, column, got, want);
            errors = errors + 1;
        end
    endtask

    // Step one lookup through every input of output o in the pass's order,
    // which takes the even inputs of DCT-II first and then the odd ones. The
    // upper copy gives output o + 1 for an even o of a DCT-II of 4 to 32
    // points, as the pass asks for a 2-wide chroma TU, and output o otherwise.
    task automatic walk(input integer kind, input integer log2n, input integer o);
        integer upper;
        integer want;
        integer size;
        integer half;
        integer s;
        integer row;
        integer order [0:63];
        size = 1 << log2n;
        half = size / 2;
        for (s = 0; s < size; s = s + 1)
            order[s] = (kind == 0) ? ((s < half) ? 2 * s : 2 * (s - half) + 1) : s;
        for (s = 0; s <= size + 1; s = s + 1) begin
            @(negedge clk);
            step = (s < size);
            first = (s == 0);
            swap = (kind == 0) && (s == half);
            transform = kind[1:0];
            log2_size = log2n[2:0];
            output_index = o[5:0];
            dual = (kind == 0) && (log2n >= 2) && (log2n <= 5) && (o % 2 == 0);
            upper = dual ? o + 1 : o;
            if (s >= 1 && s <= size)
                input_odd = order[s - 1][0];
            if (s >= 2) begin
                row = order[s - 2];
                compare(kind, size, row, o, 32'(entry));
                // check the mirrored DCT-II column through the butterfly symmetry
                if (kind == 0)
                    compare(kind, size, row, size - 1 - o, row[0] ? -32'(entry) : 32'(entry));
                want = reference(kind, log2n, row, upper);
                upper_checked = upper_checked + 1;
                if (32'(upper_entry) != want) begin
                    if (errors < 10)
                        $display("mismatch: transform %0d, %0d points, upper copy for output %0d, entry [%0d][%0d]: lookup %0d, reference %0d",
                                 kind, size, o, row, upper, 32'(upper_entry), want);
                    errors = errors + 1;
                end
            end
        end
    endtask

    initial begin : run
        string name;
        integer file;
        integer i;
        integer kind;
        integer log2n;
        integer o;
        integer expected_count;

        // read the header of the reference matrices
        if (!$value$plusargs("matrices=%s", name))
            name = "tests/cases/matrices.hex";
        file = $fopen(name, "r");
        if (file == 0) begin
            $display("iqt_pass_matrix_tb: FAIL: cannot open %s", name);
            $fatal(1);
        end
        for (kind = 0; kind < 3; kind = kind + 1) begin
            for (log2n = 1; log2n <= 6; log2n = log2n + 1)
                starts[kind][log2n] = -1;
        end
        while (!$feof(file)) begin
            string text;
            string kind_name;
            string size_name;
            integer size;
            integer start;
            void'($fgets(text, file));
            if ($sscanf(text, "//   %s %s at %d", kind_name, size_name, start) == 3 &&
                $sscanf(size_name, "%d", size) == 1) begin
                kind = (kind_name == "DCT-II") ? 0 : ((kind_name == "DST-VII") ? 1 : 2);
                starts[kind][$clog2(size)] = start;
            end else if ($sscanf(text, "//   %d entries in all", size) == 1) begin
                total = size;
            end
        end
        $fclose(file);
        if (total == 0 || total > ENTRIES || starts[0][6] < 0 || starts[1][5] < 0 || starts[2][5] < 0) begin
            $display("iqt_pass_matrix_tb: FAIL: %s has no usable header", name);
            $fatal(1);
        end

        // read the entries
        for (i = 0; i < ENTRIES; i = i + 1)
            reference_entries[i] = 9'h100;
        $readmemh(name, reference_entries);
        for (i = 0; i < total; i = i + 1) begin
            if (reference_entries[i][8]) begin
                $display("iqt_pass_matrix_tb: FAIL: %s ends at entry %0d of %0d", name, i, total);
                $fatal(1);
            end
        end
        $display("matrix lookup test on %s, %0d entries", name, total);
        if (starts[0][1] < 0)
            $display("the 2-point DCT-II comes from rows 0 and 32 of the 64-point one");

        // walk every output of every transform and size
        for (kind = 0; kind < 3; kind = kind + 1) begin
            for (log2n = (kind == 0) ? 1 : 2; log2n <= ((kind == 0) ? 6 : 5); log2n = log2n + 1) begin
                for (o = 0; o < ((kind == 0) ? (1 << log2n) / 2 : (1 << log2n)); o = o + 1)
                    walk(kind, log2n, o);
                $display("transform %0d, %0d points: %0d entries checked so far, %0d mismatches",
                         kind, 1 << log2n, checked, errors);
            end
        end

        // report the result, with the 2-point entries counted once
        expected_count = total + ((starts[0][1] < 0) ? 4 : 0);
        if (errors == 0 && checked == expected_count) begin
            $display("iqt_pass_matrix_tb: PASS: %0d entries equal, and %0d lookups of the upper copy", checked, upper_checked);
            $finish;
        end else begin
            $display("iqt_pass_matrix_tb: FAIL: %0d of %0d entries differ, %0d checked", errors, expected_count, checked);
            $fatal(1);
        end
    end

endmodule
