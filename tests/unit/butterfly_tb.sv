`timescale 1ns/1ps

module butterfly_tb;

    import "DPI-C" function void exit(input int status);

    reg clk = 1'b0;
    always #5 clk = ~clk;

    wire [2:0] done;
    wire [2:0] pass;

    genvar index;
    generate
        for (index = 0; index < 3; index = index + 1) begin : width
            butterfly_check #(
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
        #1ms;
        $display("timeout after 1 ms, done %b", done);
        $display("FAIL");
        $fflush;
        exit(1);
    end

endmodule

module butterfly_check #(
    parameter FFT_WIDTH = 16
) (
    input      clk,
    output reg done = 1'b0,
    output reg pass = 1'b0
);

    localparam W = FFT_WIDTH;
    localparam GROUPS = 112;
    localparam POINTS = 1024;
    localparam MODE_FORWARD = 2'd0;
    localparam MODE_PRODUCT = 2'd1;
    localparam MODE_INVERSE = 2'd2;

    reg  [1:0]   mode = MODE_FORWARD;
    reg  [W-1:0] a_re = 0;
    reg  [W-1:0] a_im = 0;
    reg  [W-1:0] b_re = 0;
    reg  [W-1:0] b_im = 0;
    reg  [W-1:0] coef_re = 0;
    reg  [W-1:0] coef_im = 0;
    reg          coef_negate_re = 1'b0;
    reg          coef_negate_im = 1'b0;
    wire [W-1:0] out_a_re;
    wire [W-1:0] out_a_im;
    wire [W-1:0] out_b_re;
    wire [W-1:0] out_b_im;

    butterfly #(
        .FFT_WIDTH(W)
    ) dut (
        .clk(clk),
        .mode(mode),
        .a_re(a_re),
        .a_im(a_im),
        .b_re(b_re),
        .b_im(b_im),
        .coef_re(coef_re),
        .coef_im(coef_im),
        .coef_negate_re(coef_negate_re),
        .coef_negate_im(coef_negate_im),
        .out_a_re(out_a_re),
        .out_a_im(out_a_im),
        .out_b_re(out_b_re),
        .out_b_im(out_b_im)
    );

    // quarter-wave twiddle table
    integer quarter [0:256];
    initial begin
        for (int k = 0; k <= 256; k++)
            quarter[k] = $rtoi($floor(real'((1 << (W - 1)) - 1) * $cos(2.0 * 3.14159265358979323846 * k / 1024.0) + 0.5));
    end

    reg [31:0] forward_words [0:5*GROUPS-1];
    reg [31:0] inverse_words [0:5*GROUPS-1];
    reg [31:0] product_in [0:POINTS-1];
    reg [31:0] product_out [0:POINTS-1];
    reg [31:0] code_words [0:POINTS/2-1];

    // one butterfly a cycle: mode, coefficient, operands, expected results
    typedef struct {
        string      name;
        integer     index;
        reg [1:0]   op;
        reg [W-1:0] coef_re;
        reg [W-1:0] coef_im;
        reg         negate_re;
        reg         negate_im;
        reg [31:0]  a;
        reg [31:0]  b;
        reg [31:0]  top;
        reg [31:0]  bottom;
        reg         check_top;
    } item_t;

    item_t items [$];
    integer errors = 0;
    integer checks = 0;
    integer latency = -1;

    function automatic string complex_text(input [31:0] word);
        return $sformatf("(%0d, %0d)", $signed(word[W-1:0]), $signed(word[16+W-1:16]));
    endfunction

    function automatic [31:0] pack(input [W-1:0] re, input [W-1:0] im);
        return {{(16-W){im[W-1]}}, im, {(16-W){re[W-1]}}, re};
    endfunction

    function automatic integer bitrev10(input integer value);
        integer result;
        result = 0;
        for (int bit_index = 0; bit_index < 10; bit_index++)
            result = (result << 1) | ((value >> bit_index) & 1);
        return result;
    endfunction

    // the butterfly multiplies by the coefficient as given, so forward items negate the
    // sine to get the conjugate twiddle of the DIF stage
    function automatic item_t twiddle_item(input string name, input integer index, input [1:0] op,
                                           input [31:0] k, input [31:0] a, input [31:0] b,
                                           input [31:0] top, input [31:0] bottom);
        item_t item;
        item.name = name;
        item.index = index;
        item.op = op;
        item.coef_re = (k <= 256) ? quarter[k] : quarter[512 - k];
        item.negate_re = (k > 256);
        item.coef_im = (k <= 256) ? quarter[256 - k] : quarter[k - 256];
        item.negate_im = (op == MODE_FORWARD);
        item.a = a;
        item.b = b;
        item.top = top;
        item.bottom = bottom;
        item.check_top = 1'b1;
        return item;
    endfunction

    // conjugate code value of the bin at bank address point, with X on the b operand
    function automatic item_t product_item(input integer point);
        item_t item;
        integer bin;
        bin = bitrev10(point);
        item.name = "product";
        item.index = point;
        item.op = MODE_PRODUCT;
        item.negate_re = 1'b0;
        item.negate_im = 1'b0;
        item.coef_im = 0;
        if (bin == 0) begin
            item.coef_re = code_words[0][W-1:0];
        end else if (bin == 512) begin
            item.coef_re = code_words[0][16+W-1:16];
        end else if (bin < 512) begin
            item.coef_re = code_words[bin][W-1:0];
            item.coef_im = code_words[bin][16+W-1:16];
            item.negate_im = 1'b1;
        end else begin
            item.coef_re = code_words[1024-bin][W-1:0];
            item.coef_im = code_words[1024-bin][16+W-1:16];
        end
        item.a = 0;
        item.b = product_in[point];
        item.top = 0;
        item.bottom = product_out[point];
        item.check_top = 1'b0;
        return item;
    endfunction

    task automatic apply(input item_t item);
        mode = item.op;
        a_re = item.a[W-1:0];
        a_im = item.a[16+W-1:16];
        b_re = item.b[W-1:0];
        b_im = item.b[16+W-1:16];
        coef_re = item.coef_re;
        coef_im = item.coef_im;
        coef_negate_re = item.negate_re;
        coef_negate_im = item.negate_im;
    endtask

    task automatic idle(input [1:0] op);
        item_t item;
        item = twiddle_item("idle", 0, op, 0, 0, 0, 0, 0);
        apply(item);
    endtask

    task automatic compare(input item_t item);
        reg [31:0] seen_top;
        reg [31:0] seen_bottom;
        seen_top = pack(out_a_re, out_a_im);
        seen_bottom = pack(out_b_re, out_b_im);
        checks++;
        if ((item.check_top && seen_top[16+W-1:0] !== item.top[16+W-1:0]) ||
            seen_bottom[16+W-1:0] !== item.bottom[16+W-1:0]) begin
            errors++;
            if (errors <= 10)
                $display("butterfly W=%0d: mismatch %s %0d a=%s b=%s coef=(%s%0d, %s%0d): expected i %s j %s, seen i %s j %s",
                         W, item.name, item.index, complex_text(item.a), complex_text(item.b),
                         item.negate_re ? "-" : "", $signed(item.coef_re),
                         item.negate_im ? "-" : "", $signed(item.coef_im),
                         item.check_top ? complex_text(item.top) : "-", complex_text(item.bottom),
                         complex_text(seen_top), complex_text(seen_bottom));
        end
    endtask

    // inputs driven and outputs sampled at the falling edge
    task automatic stream(input integer first, input integer count);
        for (int cycle = 0; cycle < count + latency; cycle++) begin
            @(negedge clk);
            if (cycle >= latency)
                compare(items[first + cycle - latency]);
            if (cycle < count)
                apply(items[first + cycle]);
            else
                idle(items[first].op);
        end
        repeat (12) @(negedge clk);
    endtask

    // the forward sum does not depend on the twiddle, so it times the pipeline on its own
    task automatic measure_latency();
        integer index;
        index = 0;
        while (index < GROUPS - 1 && items[index].top[W-1:0] == 0)
            index++;
        repeat (12) @(negedge clk);
        apply(items[index]);
        for (int cycle = 1; cycle <= 12 && latency < 0; cycle++) begin
            @(negedge clk);
            idle(MODE_FORWARD);
            if (pack(out_a_re, out_a_im) === items[index].top)
                latency = cycle;
        end
        repeat (12) @(negedge clk);
    endtask

    task automatic finish();
        $display("butterfly W=%0d: %0d butterflies checked, %0d mismatches", W, checks, errors);
        pass = errors == 0 && checks == 2 * GROUPS + POINTS;
        done = 1'b1;
    endtask

    initial begin
        string cases;
        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases/unit";

        // vector files
        forward_words[5*GROUPS-1] = 32'hxxxxxxxx;
        inverse_words[5*GROUPS-1] = 32'hxxxxxxxx;
        product_in[POINTS-1] = 32'hxxxxxxxx;
        product_out[POINTS-1] = 32'hxxxxxxxx;
        code_words[POINTS/2-1] = 32'hxxxxxxxx;
        $readmemh($sformatf("%s/bfly_fwd_w%0d.hex", cases, W), forward_words);
        $readmemh($sformatf("%s/bfly_inv_w%0d.hex", cases, W), inverse_words);
        $readmemh($sformatf("%s/product_w%0d_in.hex", cases, W), product_in);
        $readmemh($sformatf("%s/product_w%0d_out.hex", cases, W), product_out);
        $readmemh($sformatf("%s/code_l1_prn1_w%0d.hex", cases, W), code_words);
        if ($isunknown(forward_words[5*GROUPS-1]) || $isunknown(inverse_words[5*GROUPS-1]) ||
            $isunknown(product_in[POINTS-1]) || $isunknown(product_out[POINTS-1]) ||
            $isunknown(code_words[POINTS/2-1])) begin
            $display("butterfly W=%0d: vector files in %s are short or missing", W, cases);
            errors++;
        end

        for (int index = 0; index < GROUPS; index++)
            items.push_back(twiddle_item("forward", index, MODE_FORWARD, forward_words[5*index],
                                         forward_words[5*index+1], forward_words[5*index+2],
                                         forward_words[5*index+3], forward_words[5*index+4]));
        for (int index = 0; index < GROUPS; index++)
            items.push_back(twiddle_item("inverse", index, MODE_INVERSE, inverse_words[5*index],
                                         inverse_words[5*index+1], inverse_words[5*index+2],
                                         inverse_words[5*index+3], inverse_words[5*index+4]));
        for (int point = 0; point < POINTS; point++)
            items.push_back(product_item(point));

        measure_latency();
        $display("butterfly W=%0d: latency %0d cycles from operands to results", W, latency);
        if (latency < 0) begin
            $display("butterfly W=%0d: no forward sum appeared within 12 cycles", W);
            errors++;
        end else begin
            stream(0, GROUPS);
            stream(GROUPS, GROUPS);
            stream(2 * GROUPS, POINTS);
        end
        finish();
    end

endmodule
