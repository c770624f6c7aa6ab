module sram_1024x8 (
    input        write_clk,
    input        write_enable,
    input  [9:0] write_addr,
    input  [7:0] write_data,
    input        read_clk,
    input        read_enable,
    input  [9:0] read_addr,
    output [7:0] read_data
);

    wire [7:0] macro_data;
    wire [7:0] unused_port0_data;
    reg        read_pending;
    reg  [7:0] read_data_q;

    sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
        .clk0   (write_clk),
        .csb0   (~write_enable),
        .web0   (1'b0),
        .wmask0 (1'b1),
        .addr0  (write_addr),
        .din0   (write_data),
        .dout0  (unused_port0_data),
        .clk1   (read_clk),
        .csb1   (~read_enable),
        .addr1  (read_addr),
        .dout1  (macro_data)
    );

    // macro output goes straight into the register, half a period after the falling edge
    always @(posedge read_clk) begin
        read_pending <= read_enable;
        if (read_pending) begin
            read_data_q <= macro_data;
        end
    end

    assign read_data = read_data_q;

endmodule
