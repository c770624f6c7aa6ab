module reset_sync (
    input  clk,
    input  rst_in_n,
    input  test_mode,
    output rst_out_n
);

    reg [1:0] stage;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n)
            stage <= 2'b00;
        else
            stage <= {stage[0], 1'b1};
    end

    // scan reaches every reset straight from the pins
    assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
