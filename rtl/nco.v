module nco #(
    parameter FFT_WIDTH = 16
) (
    input                  clk,
    input                  rst_n,
    input                  start,
    input  [31:0]          step,
    input                  sample_valid,
    input  [7:0]           sample_byte,
    output reg             point_valid,
    output [FFT_WIDTH-1:0] even_re,
    output [FFT_WIDTH-1:0] even_im,
    output [FFT_WIDTH-1:0] odd_re,
    output [FFT_WIDTH-1:0] odd_im
);

    localparam W = FFT_WIDTH;

    // phase of samples 2k and 2k + 1, both advance by twice the step
    reg  [31:0] phase_even;
    reg  [31:0] phase_odd;
    wire [31:0] phase_even_next;
    wire [31:0] phase_odd_next;

    prefix_adder #(.WIDTH(32)) u_phase_even (
        .a        (phase_even),
        .b        ({step[30:0], 1'b0}),
        .carry_in (1'b0),
        .sum      (phase_even_next)
    );

    prefix_adder #(.WIDTH(32)) u_phase_odd (
        .a        (phase_odd),
        .b        ({step[30:0], 1'b0}),
        .carry_in (1'b0),
        .sum      (phase_odd_next)
    );

    always @(posedge clk) begin
        if (start) begin
            phase_even <= 32'd0;
            phase_odd <= step;
        end else if (sample_valid) begin
            phase_even <= phase_even_next;
            phase_odd <= phase_odd_next;
        end
    end

    // products of the sample values with the carrier table
    wire [31:0] products_even;
    wire [31:0] products_odd;

    wipe_terms u_terms_even (
        .phase    (phase_even[31:26]),
        .sample   (sample_byte[3:0]),
        .products (products_even)
    );

    wipe_terms u_terms_odd (
        .phase    (phase_odd[31:26]),
        .sample   (sample_byte[7:4]),
        .products (products_odd)
    );

    reg [31:0] products_even_1;
    reg [31:0] products_odd_1;

    always @(posedge clk) begin
        products_even_1 <= products_even;
        products_odd_1 <= products_odd;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point_valid <= 1'b0;
        end else begin
            point_valid <= sample_valid;
        end
    end

    // sums, scaled by 2^(W-9)
    wire [8:0] sum_even_re;
    wire [8:0] sum_even_im;
    wire [8:0] sum_odd_re;
    wire [8:0] sum_odd_im;

    prefix_adder #(.WIDTH(9)) u_even_re (
        .a        ({products_even_1[7], products_even_1[7:0]}),
        .b        ({products_even_1[15], products_even_1[15:8]}),
        .carry_in (1'b0),
        .sum      (sum_even_re)
    );

    prefix_adder #(.WIDTH(9)) u_even_im (
        .a        ({products_even_1[23], products_even_1[23:16]}),
        .b        ({products_even_1[31], products_even_1[31:24]}),
        .carry_in (1'b0),
        .sum      (sum_even_im)
    );

    prefix_adder #(.WIDTH(9)) u_odd_re (
        .a        ({products_odd_1[7], products_odd_1[7:0]}),
        .b        ({products_odd_1[15], products_odd_1[15:8]}),
        .carry_in (1'b0),
        .sum      (sum_odd_re)
    );

    prefix_adder #(.WIDTH(9)) u_odd_im (
        .a        ({products_odd_1[23], products_odd_1[23:16]}),
        .b        ({products_odd_1[31], products_odd_1[31:24]}),
        .carry_in (1'b0),
        .sum      (sum_odd_im)
    );

    assign even_re = {sum_even_re, {(W-9){1'b0}}};
    assign even_im = {sum_even_im, {(W-9){1'b0}}};
    assign odd_re = {sum_odd_re, {(W-9){1'b0}}};
    assign odd_im = {sum_odd_im, {(W-9){1'b0}}};

endmodule
