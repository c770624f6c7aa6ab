`timescale 1ns/1ps

module fft_engine_tb;

    import "DPI-C" function void exit(input int status);

    reg clk = 1'b0;
    always #6.109 clk = ~clk;

    wire [2:0] done;
    wire [2:0] pass;

    genvar index;
    generate
        for (index = 0; index < 3; index = index + 1) begin : width
            fft_engine_check #(
                .FFT_WIDTH(14 + index)
            ) u_check (
                .clk(clk),
                .done(done[index]),
                .pass(pass[index])
            );
        end
    endgenerate

    initial begin
        wait (&done);
        $display("%s", &pass ? "PASS" : "FAIL");
        $fflush;
        // leave through exit() so that the PASS or FAIL line stays the last one and sets the status
        exit(&pass ? 0 : 1);
    end

    initial begin
        #5ms;
        $display("timeout after 5 ms, done %b", done);
        $display("FAIL");
        $fflush;
        exit(1);
    end

endmodule

module fft_engine_check #(
    parameter FFT_WIDTH = 16
) (
    input      clk,
    output reg done = 1'b0,
    output reg pass = 1'b0
);

    localparam W = FFT_WIDTH;
    localparam POINTS = 1024;
    localparam RUN_LIMIT = 20000;
    localparam FORWARD = 3'b001;
    localparam PRODUCT = 3'b010;
    localparam INVERSE = 3'b100;

    reg          rst_n = 1'b0;
    reg          load_valid = 1'b0;
    reg  [8:0]   load_index = 0;
    reg  [W-1:0] load_even_re = 0;
    reg  [W-1:0] load_even_im = 0;
    reg  [W-1:0] load_odd_re = 0;
    reg  [W-1:0] load_odd_im = 0;
    reg          run_valid = 1'b0;
    reg  [2:0]   run_passes = 0;
    wire         busy;
    wire         run_done;
    wire         code_read_enable;
    wire [8:0]   code_read_addr;
    reg  [31:0]  code_read_data = 0;
    wire         result_valid;
    wire         result_inverse;
    wire [8:0]   result_index;
    wire [W-1:0] result_low_re;
    wire [W-1:0] result_low_im;
    wire [W-1:0] result_high_re;
    wire [W-1:0] result_high_im;

    fft_engine #(
        .FFT_WIDTH(W)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .load_valid(load_valid),
        .load_index(load_index),
        .load_even_re(load_even_re),
        .load_even_im(load_even_im),
        .load_odd_re(load_odd_re),
        .load_odd_im(load_odd_im),
        .run_valid(run_valid),
        .run_passes(run_passes),
        .busy(busy),
        .run_done(run_done),
        .code_read_enable(code_read_enable),
        .code_read_addr(code_read_addr),
        .code_read_data(code_read_data),
        .result_valid(result_valid),
        .result_inverse(result_inverse),
        .result_index(result_index),
        .result_low_re(result_low_re),
        .result_low_im(result_low_im),
        .result_high_re(result_high_re),
        .result_high_im(result_high_im)
    );

    // code memory, as the macro's address register and then the wrapper's data register
    reg [31:0] code_words [0:511];
    reg        code_enable_macro = 1'b0;
    reg [8:0]  code_addr_macro = 0;
    integer    code_reads [0:511];
    integer    code_read_total = 0;

    // data outside a read is poisoned, like the macro's undriven output
    always @(posedge clk) begin
        code_enable_macro <= code_read_enable;
        code_addr_macro <= code_read_addr;
        code_read_data <= code_enable_macro ? code_words[code_addr_macro] : 32'h5a5aa5a5;
        if (code_read_enable) begin
            code_reads[code_read_addr] = code_reads[code_read_addr] + 1;
            code_read_total = code_read_total + 1;
        end
    end

    function automatic string complex_text(input [31:0] word);
        return $sformatf("(%0d, %0d)", $signed(word[W-1:0]), $signed(word[16+W-1:16]));
    endfunction

    function automatic [31:0] pack(input [W-1:0] re, input [W-1:0] im);
        return {{(16-W){im[W-1]}}, im, {(16-W){re[W-1]}}, re};
    endfunction

    // result streams of the run in progress
    string     test_name;
    reg [31:0] expect_forward [0:POINTS-1];
    reg [31:0] expect_inverse [0:POINTS-1];
    reg        check_forward = 1'b0;
    reg        check_inverse = 1'b0;
    integer    forward_items = 0;
    integer    inverse_items = 0;
    integer    test_errors = 0;
    integer    test_checks = 0;
    integer    errors = 0;
    integer    cycle = 0;
    integer    start_cycle = 0;
    integer    done_cycle = -1;
    reg        running = 1'b0;
    reg        stream_valid_last = 1'b0;
    reg        stream_inverse_last = 1'b0;

    task automatic fail(input string text);
        test_errors++;
        if (test_errors <= 8)
            $display("fft_engine W=%0d: %s", W, text);
    endtask

    task automatic compare_point(input string stream, input string unit, input integer point,
                                 input [31:0] expected, input [31:0] seen);
        test_checks++;
        if (seen[16+W-1:0] !== expected[16+W-1:0])
            fail($sformatf("mismatch %s%s %s %0d: expected %s, seen %s", test_name, stream, unit, point,
                           complex_text(expected), complex_text(seen)));
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (run_valid && !busy) begin
            start_cycle <= cycle;
            running <= 1'b1;
        end
        if (running && run_done) begin
            done_cycle <= cycle;
            running <= 1'b0;
            if (busy)
                fail($sformatf("%s: busy high with run_done", test_name));
        end
        if (running && !run_done && !busy && cycle > start_cycle)
            fail($sformatf("%s: busy low in cycle %0d of the run", test_name, cycle - start_cycle));
        if (!running && (result_valid || run_done))
            fail($sformatf("%s: result_valid or run_done outside a run", test_name));

        // one butterfly of the last stage a cycle, 512 consecutive cycles in index order
        if (result_valid) begin
            if (!result_inverse) begin
                if (!check_forward)
                    fail($sformatf("%s: forward result stream not expected", test_name));
                else if (result_index != forward_items[8:0] || (forward_items > 0 && !(stream_valid_last && !stream_inverse_last)))
                    fail($sformatf("%s: forward result %0d carries index %0d", test_name, forward_items, result_index));
                else begin
                    compare_point(check_inverse ? " forward" : "", "point", 2 * result_index,
                                  expect_forward[2*result_index], pack(result_low_re, result_low_im));
                    compare_point(check_inverse ? " forward" : "", "point", 2 * result_index + 1,
                                  expect_forward[2*result_index+1], pack(result_high_re, result_high_im));
                end
                forward_items <= forward_items + 1;
            end else begin
                if (!check_inverse)
                    fail($sformatf("%s: inverse result stream not expected", test_name));
                else if (result_index != inverse_items[8:0] || (inverse_items > 0 && !(stream_valid_last && stream_inverse_last)))
                    fail($sformatf("%s: inverse result %0d carries index %0d", test_name, inverse_items, result_index));
                else begin
                    compare_point(check_forward ? " inverse" : "", "lag", result_index,
                                  expect_inverse[result_index], pack(result_low_re, result_low_im));
                    compare_point(check_forward ? " inverse" : "", "lag", result_index + 512,
                                  expect_inverse[result_index+512], pack(result_high_re, result_high_im));
                end
                inverse_items <= inverse_items + 1;
            end
        end
        stream_valid_last <= result_valid;
        stream_inverse_last <= result_inverse;
    end

    // every word serves two bins, k and 1024 - k, or bins 0 and 512 for word 0
    task automatic check_code_reads(input reg product);
        integer wrong;
        wrong = 0;
        for (int word = 0; word < 512; word++)
            if (code_reads[word] != (product ? 2 : 0))
                wrong++;
        if (wrong != 0)
            fail($sformatf("%s: %0d code reads, %0d words not read %0d times", test_name, code_read_total,
                           wrong, product ? 2 : 0));
    endtask

    task automatic load(ref reg [31:0] points [0:POINTS-1], input reg reverse);
        for (int step = 0; step < POINTS / 2; step++) begin
            integer k;
            k = reverse ? POINTS / 2 - 1 - step : step;
            @(negedge clk);
            load_valid = 1'b1;
            load_index = k;
            load_even_re = points[2*k][W-1:0];
            load_even_im = points[2*k][16+W-1:16];
            load_odd_re = points[2*k+1][W-1:0];
            load_odd_im = points[2*k+1][16+W-1:16];
        end
    endtask

    // the run starts in the cycle after the last load, the earliest that the engine allows
    task automatic run(input string name, input [2:0] passes);
        integer waited;
        test_name = name;
        test_errors = 0;
        test_checks = 0;
        forward_items = 0;
        inverse_items = 0;
        code_read_total = 0;
        for (int word = 0; word < 512; word++)
            code_reads[word] = 0;
        done_cycle = -1;
        check_forward = passes[0];
        check_inverse = passes[2];

        @(negedge clk);
        load_valid = 1'b0;
        run_valid = 1'b1;
        run_passes = passes;
        @(negedge clk);
        run_valid = 1'b0;
        waited = 0;
        while (done_cycle < 0 && waited < RUN_LIMIT) begin
            @(negedge clk);
            waited++;
        end

        if (done_cycle < 0)
            fail($sformatf("%s: run_done never came within %0d cycles", name, RUN_LIMIT));
        if (check_forward && forward_items != 512)
            fail($sformatf("%s: %0d forward results instead of 512", name, forward_items));
        if (check_inverse && inverse_items != 512)
            fail($sformatf("%s: %0d inverse results instead of 512", name, inverse_items));
        check_code_reads(passes[1]);
        $display("fft_engine W=%0d: %s, passes %03b, %0d cycles from run_valid to run_done, %0d points checked, %0d mismatches",
                 W, name, passes, done_cycle - start_cycle, test_checks, test_errors);
        errors += test_errors;
        check_forward = 1'b0;
        check_inverse = 1'b0;
    endtask

    task automatic read_file(input string path, ref reg [31:0] words [0:POINTS-1]);
        for (int point = 0; point < POINTS; point++)
            words[point] = 32'hxxxxxxxx;
        $readmemh(path, words);
        if ($isunknown(words[POINTS-1])) begin
            $display("fft_engine W=%0d: %s is short or missing", W, path);
            errors++;
        end
    endtask

    reg [31:0] input_points [0:POINTS-1];

    initial begin
        string cases;
        string derived;
        string kinds [3];
        kinds = '{"impulse", "tone", "random"};
        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases/unit";
        if (!$value$plusargs("derived=%s", derived))
            derived = "build/unit/derived";

        code_words[511] = 32'hxxxxxxxx;
        $readmemh($sformatf("%s/code_l1_prn1_w%0d.hex", cases, W), code_words);
        if ($isunknown(code_words[511])) begin
            $display("fft_engine W=%0d: code memory file is short or missing", W);
            errors++;
        end

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        // forward transforms, the random data loaded in reverse order
        foreach (kinds[kind]) begin
            read_file($sformatf("%s/fwd_%s_w%0d_in.hex", cases, kinds[kind], W), input_points);
            read_file($sformatf("%s/fwd_%s_w%0d_out.hex", cases, kinds[kind], W), expect_forward);
            load(input_points, kinds[kind] == "random");
            run({"forward ", kinds[kind]}, FORWARD);
        end

        // inverse transforms
        foreach (kinds[kind]) begin
            read_file($sformatf("%s/inv_%s_w%0d_in.hex", cases, kinds[kind], W), input_points);
            read_file($sformatf("%s/inv_%s_w%0d_out.hex", cases, kinds[kind], W), expect_inverse);
            load(input_points, kinds[kind] == "random");
            run({"inverse ", kinds[kind]}, INVERSE);
        end

        // product alone, then an inverse run on what it left in the banks
        read_file($sformatf("%s/product_w%0d_in.hex", cases, W), input_points);
        read_file($sformatf("%s/product_inverse_w%0d.hex", derived, W), expect_inverse);
        load(input_points, 1'b0);
        run("product", PRODUCT);
        run("inverse after product", INVERSE);

        // product and inverse in one run
        load(input_points, 1'b0);
        run("product and inverse", PRODUCT | INVERSE);

        // whole bins
        for (int kind = 1; kind < 3; kind++) begin
            read_file($sformatf("%s/fwd_%s_w%0d_in.hex", cases, kinds[kind], W), input_points);
            read_file($sformatf("%s/fwd_%s_w%0d_out.hex", cases, kinds[kind], W), expect_forward);
            read_file($sformatf("%s/bin_%s_w%0d.hex", derived, kinds[kind], W), expect_inverse);
            load(input_points, 1'b0);
            run({"bin ", kinds[kind]}, FORWARD | PRODUCT | INVERSE);
        end

        pass = errors == 0;
        $display("fft_engine W=%0d: %0d mismatches or faults", W, errors);
        done = 1'b1;
    end

endmodule
