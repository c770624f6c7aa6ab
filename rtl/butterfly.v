module butterfly #(
    parameter FFT_WIDTH = 16
) (
    input                  clk,
    input  [1:0]           mode,
    input  [FFT_WIDTH-1:0] a_re,
    input  [FFT_WIDTH-1:0] a_im,
    input  [FFT_WIDTH-1:0] b_re,
    input  [FFT_WIDTH-1:0] b_im,
    input  [FFT_WIDTH-1:0] coef_re,
    input  [FFT_WIDTH-1:0] coef_im,
    input                  coef_negate_re,
    input                  coef_negate_im,
    output [FFT_WIDTH-1:0] out_a_re,
    output [FFT_WIDTH-1:0] out_a_im,
    output [FFT_WIDTH-1:0] out_b_re,
    output [FFT_WIDTH-1:0] out_b_im
);

    localparam W = FFT_WIDTH;
    localparam TREE_WIDTH = 2 * W + 2;
    localparam DIGITS = (W + 1) / 2;
    localparam TREE_ROWS = 2 * (DIGITS + 1) + 1;

    localparam [1:0] MODE_FORWARD = 2'd0;
    localparam [1:0] MODE_PRODUCT = 2'd1;
    localparam [1:0] MODE_INVERSE = 2'd2;

    wire forward = (mode == MODE_FORWARD);
    wire product = (mode == MODE_PRODUCT);
    wire inverse = (mode == MODE_INVERSE);

    // forward sum and difference
    wire [W:0] a_re_wide = {a_re[W-1], a_re};
    wire [W:0] a_im_wide = {a_im[W-1], a_im};
    wire [W:0] b_re_wide = {b_re[W-1], b_re};
    wire [W:0] b_im_wide = {b_im[W-1], b_im};
    wire [W:0] sum_re;
    wire [W:0] sum_im;
    wire [W:0] difference_re;
    wire [W:0] difference_im;

    prefix_adder #(.WIDTH(W + 1)) u_sum_re (
        .a        (a_re_wide),
        .b        (b_re_wide),
        .carry_in (1'b1),
        .sum      (sum_re)
    );

    prefix_adder #(.WIDTH(W + 1)) u_sum_im (
        .a        (a_im_wide),
        .b        (b_im_wide),
        .carry_in (1'b1),
        .sum      (sum_im)
    );

    prefix_adder #(.WIDTH(W + 1)) u_difference_re (
        .a        (a_re_wide),
        .b        (~b_re_wide),
        .carry_in (1'b1),
        .sum      (difference_re)
    );

    prefix_adder #(.WIDTH(W + 1)) u_difference_im (
        .a        (a_im_wide),
        .b        (~b_im_wide),
        .carry_in (1'b1),
        .sum      (difference_im)
    );

    wire [1:0] unused_sum_bits = {sum_re[0], sum_im[0]};

    // operand stage
    reg [W:0]   multiplicand_re;
    reg [W:0]   multiplicand_im;
    reg [W-1:0] straight_re_2;
    reg [W-1:0] straight_im_2;
    reg [W-1:0] coef_re_2;
    reg [W-1:0] coef_im_2;
    reg         coef_negate_re_2;
    reg         coef_negate_im_2;

    always @(posedge clk) begin
        multiplicand_re <= forward ? difference_re : b_re_wide;
        multiplicand_im <= forward ? difference_im : b_im_wide;
        straight_re_2 <= forward ? sum_re[W:1] : a_re;
        straight_im_2 <= forward ? sum_im[W:1] : a_im;
        coef_re_2 <= coef_re;
        coef_im_2 <= coef_im;
        coef_negate_re_2 <= coef_negate_re;
        coef_negate_im_2 <= coef_negate_im;
    end

    // partial products, re = m.re * c - m.im * s and im = m.im * c + m.re * s
    wire [TREE_WIDTH*(DIGITS+1)-1:0] rows_re_cos;
    wire [TREE_WIDTH*(DIGITS+1)-1:0] rows_re_sin;
    wire [TREE_WIDTH*(DIGITS+1)-1:0] rows_im_cos;
    wire [TREE_WIDTH*(DIGITS+1)-1:0] rows_im_sin;
    wire [TREE_WIDTH-1:0] rounding = product ? ({{(TREE_WIDTH-1){1'b0}}, 1'b1} << (W - 9))
                                             : ({{(TREE_WIDTH-1){1'b0}}, 1'b1} << (W - 1));

    booth_rows #(.DATA_WIDTH(W + 1), .COEF_WIDTH(W), .OUT_WIDTH(TREE_WIDTH)) u_rows_re_cos (
        .data   (multiplicand_re),
        .coef   (coef_re_2),
        .negate (coef_negate_re_2),
        .rows   (rows_re_cos)
    );

    booth_rows #(.DATA_WIDTH(W + 1), .COEF_WIDTH(W), .OUT_WIDTH(TREE_WIDTH)) u_rows_re_sin (
        .data   (multiplicand_im),
        .coef   (coef_im_2),
        .negate (~coef_negate_im_2),
        .rows   (rows_re_sin)
    );

    booth_rows #(.DATA_WIDTH(W + 1), .COEF_WIDTH(W), .OUT_WIDTH(TREE_WIDTH)) u_rows_im_cos (
        .data   (multiplicand_im),
        .coef   (coef_re_2),
        .negate (coef_negate_re_2),
        .rows   (rows_im_cos)
    );

    booth_rows #(.DATA_WIDTH(W + 1), .COEF_WIDTH(W), .OUT_WIDTH(TREE_WIDTH)) u_rows_im_sin (
        .data   (multiplicand_re),
        .coef   (coef_im_2),
        .negate (coef_negate_im_2),
        .rows   (rows_im_sin)
    );

    // reduction to four rows
    wire [TREE_WIDTH*4-1:0] partial_re;
    wire [TREE_WIDTH*4-1:0] partial_im;

    carry_save_reduce #(.WIDTH(TREE_WIDTH), .ROWS_IN(TREE_ROWS), .ROWS_OUT(4)) u_reduce_re_3 (
        .rows_in  ({rounding, rows_re_sin, rows_re_cos}),
        .rows_out (partial_re)
    );

    carry_save_reduce #(.WIDTH(TREE_WIDTH), .ROWS_IN(TREE_ROWS), .ROWS_OUT(4)) u_reduce_im_3 (
        .rows_in  ({rounding, rows_im_sin, rows_im_cos}),
        .rows_out (partial_im)
    );

    reg [TREE_WIDTH*4-1:0] partial_re_3;
    reg [TREE_WIDTH*4-1:0] partial_im_3;
    reg [W-1:0]            straight_re_3;
    reg [W-1:0]            straight_im_3;

    always @(posedge clk) begin
        partial_re_3 <= partial_re;
        partial_im_3 <= partial_im;
        straight_re_3 <= straight_re_2;
        straight_im_3 <= straight_im_2;
    end

    // reduction to carry-save form
    wire [TREE_WIDTH*2-1:0] redundant_re;
    wire [TREE_WIDTH*2-1:0] redundant_im;

    carry_save_reduce #(.WIDTH(TREE_WIDTH), .ROWS_IN(4), .ROWS_OUT(2)) u_reduce_re_4 (
        .rows_in  (partial_re_3),
        .rows_out (redundant_re)
    );

    carry_save_reduce #(.WIDTH(TREE_WIDTH), .ROWS_IN(4), .ROWS_OUT(2)) u_reduce_im_4 (
        .rows_in  (partial_im_3),
        .rows_out (redundant_im)
    );

    reg [TREE_WIDTH*2-1:0] redundant_re_4;
    reg [TREE_WIDTH*2-1:0] redundant_im_4;
    reg [W-1:0]            straight_re_4;
    reg [W-1:0]            straight_im_4;

    always @(posedge clk) begin
        redundant_re_4 <= redundant_re;
        redundant_im_4 <= redundant_im;
        straight_re_4 <= straight_re_3;
        straight_im_4 <= straight_im_3;
    end

    // carry-propagate add, rounding window and product clamp
    wire [TREE_WIDTH-1:0] total_re;
    wire [TREE_WIDTH-1:0] total_im;

    prefix_adder #(.WIDTH(TREE_WIDTH)) u_total_re (
        .a        (redundant_re_4[TREE_WIDTH-1:0]),
        .b        (redundant_re_4[2*TREE_WIDTH-1:TREE_WIDTH]),
        .carry_in (1'b0),
        .sum      (total_re)
    );

    prefix_adder #(.WIDTH(TREE_WIDTH)) u_total_im (
        .a        (redundant_im_4[TREE_WIDTH-1:0]),
        .b        (redundant_im_4[2*TREE_WIDTH-1:TREE_WIDTH]),
        .carry_in (1'b0),
        .sum      (total_im)
    );

    wire [W+1:0] window_re;
    wire [W+1:0] window_im;
    wire         exact_re;
    wire         exact_im;

    product_window #(.FFT_WIDTH(W)) u_window_re (
        .total   (total_re),
        .product (product),
        .window  (window_re),
        .exact   (exact_re)
    );

    product_window #(.FFT_WIDTH(W)) u_window_im (
        .total   (total_im),
        .product (product),
        .window  (window_im),
        .exact   (exact_im)
    );

    reg [W+1:0] window_re_5;
    reg [W+1:0] window_im_5;
    reg         exact_re_5;
    reg         exact_im_5;
    reg [W-1:0] straight_re_5;
    reg [W-1:0] straight_im_5;

    always @(posedge clk) begin
        window_re_5 <= window_re;
        window_im_5 <= window_im;
        exact_re_5 <= exact_re;
        exact_im_5 <= exact_im;
        straight_re_5 <= straight_re_4;
        straight_im_5 <= straight_im_4;
    end

    // inverse sum and difference
    wire [W-1:0] inverse_a_re;
    wire [W-1:0] inverse_a_im;
    wire [W-1:0] inverse_b_re;
    wire [W-1:0] inverse_b_im;

    inverse_pair #(.FFT_WIDTH(W)) u_inverse_re (
        .straight (straight_re_5),
        .window   (window_re_5),
        .exact    (exact_re_5),
        .out_a    (inverse_a_re),
        .out_b    (inverse_b_re)
    );

    inverse_pair #(.FFT_WIDTH(W)) u_inverse_im (
        .straight (straight_im_5),
        .window   (window_im_5),
        .exact    (exact_im_5),
        .out_a    (inverse_a_im),
        .out_b    (inverse_b_im)
    );

    assign out_a_re = inverse ? inverse_a_re : straight_re_5;
    assign out_a_im = inverse ? inverse_a_im : straight_im_5;
    assign out_b_re = inverse ? inverse_b_re : window_re_5[W:1];
    assign out_b_im = inverse ? inverse_b_im : window_im_5[W:1];

endmodule
