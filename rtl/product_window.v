module product_window #(
    parameter FFT_WIDTH = 16
) (
    input  [2*FFT_WIDTH+1:0] total,
    input                    product,
    output [FFT_WIDTH+1:0]   window,
    output                   exact
);

    localparam W = FFT_WIDTH;

    // transforms keep bits 2W to W-1, and the bits below only decide the inverse rounding
    wire [W+1:0] high = total[2*W:W-1];

    assign exact = ~|total[W-2:0];

    // product keeps bits 2W-10 to W-8, clamped to W-1 bits
    wire [11:0]  top = total[2*W+1:2*W-10];
    wire         in_range = (&top) | (~|top);
    wire [W-1:0] limit = top[11] ? {2'b11, {(W-2){1'b0}}} : {2'b00, {(W-2){1'b1}}};
    wire [W-1:0] clamped = in_range ? {total[2*W-10], total[2*W-10:W-8]} : limit;

    assign window = product ? {clamped[W-1], clamped, high[0]} : high;

endmodule
