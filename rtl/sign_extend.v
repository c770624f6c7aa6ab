module sign_extend #(
    parameter IN_WIDTH  = 14,
    parameter OUT_WIDTH = 16
) (
    input  [IN_WIDTH-1:0]  value,
    output [OUT_WIDTH-1:0] extended
);

    generate
        if (OUT_WIDTH > IN_WIDTH) begin : g_extend
            assign extended = {{(OUT_WIDTH-IN_WIDTH){value[IN_WIDTH-1]}}, value};
        end else begin : g_same
            assign extended = value;
        end
    endgenerate

endmodule
