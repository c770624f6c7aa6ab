module inverse_pair #(
    parameter FFT_WIDTH = 16
) (
    input  [FFT_WIDTH-1:0] straight,
    input  [FFT_WIDTH+1:0] window,
    input                  exact,
    output [FFT_WIDTH-1:0] out_a,
    output [FFT_WIDTH-1:0] out_b
);

    localparam W = FFT_WIDTH;

    wire [W+1:0] a_wide = {{2{straight[W-1]}}, straight};
    wire [W+1:0] sum_a;
    wire [W+1:0] sum_b;

    // x[i] = (a + h) >>> 1 with h = (q + 2^(W-1)) >>> (W-1)
    prefix_adder #(.WIDTH(W + 2)) u_sum_a (
        .a        (a_wide),
        .b        (window),
        .carry_in (1'b0),
        .sum      (sum_a)
    );

    // x[j] = (a - h + 1 + exact) >>> 1, written as a + ~h + 2 + exact, the constant taken in one row of adders
    wire [W+1:0] negated = ~window;
    wire [W+1:0] two = {{W{1'b0}}, 2'b10};
    wire [W+1:0] row_sum = a_wide ^ negated ^ two;
    wire [W+1:0] row_carry = (a_wide & negated) | (a_wide & two) | (negated & two);

    prefix_adder #(.WIDTH(W + 2)) u_sum_b (
        .a        (row_sum),
        .b        ({row_carry[W:0], 1'b0}),
        .carry_in (exact),
        .sum      (sum_b)
    );

    wire [3:0] unused_bits = {sum_a[W+1], sum_a[0], sum_b[W+1], sum_b[0]};
    wire       unused_carry = row_carry[W+1];

    assign out_a = sum_a[W:1];
    assign out_b = sum_b[W:1];

endmodule
