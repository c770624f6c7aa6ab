module doppler_step #(
    parameter BAND = 0
) (
    input                    clk,
    input                    rst_n,
    input                    start,
    input  [16:0]            frequency,
    output reg [31:0]        step,
    output reg               ready
);

    // 2^48 / 1.024 MHz for L1, 2^48 * 115 / (154 * 10.24 MHz) for L5
    localparam [31:0] SCALE = (BAND == 0) ? 32'd274877907 : 32'd20526597;

    reg        running;
    reg [16:0] bits;
    reg [4:0]  cycle;

    // sixteen cycles of (step + bit * SCALE) >> 1 from 2^15, then the sign bit subtracts SCALE
    wire        sign_cycle = (cycle == 5'd16);
    wire [31:0] addend = sign_cycle ? (bits[0] ? ~SCALE : 32'd0) : (bits[0] ? SCALE : 32'd0);
    wire [31:0] total;

    prefix_adder #(.WIDTH(32)) u_adder (
        .a        (step),
        .b        (addend),
        .carry_in (sign_cycle & bits[0]),
        .sum      (total)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            ready <= 1'b0;
            cycle <= 5'd0;
        end else if (start) begin
            running <= 1'b1;
            ready <= 1'b0;
            cycle <= 5'd0;
        end else if (running) begin
            cycle <= cycle + 5'd1;
            if (sign_cycle) begin
                running <= 1'b0;
                ready <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            step <= 32'h00008000;
            bits <= frequency;
        end else if (running) begin
            step <= sign_cycle ? total : {1'b0, total[31:1]};
            bits <= {1'b0, bits[16:1]};
        end
    end

endmodule
