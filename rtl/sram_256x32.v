module sram_256x32 (
    input         clk,
    input         write_enable,
    input  [3:0]  write_mask,
    input  [7:0]  write_addr,
    input  [31:0] write_data,
    input         read_enable,
    input  [7:0]  read_addr,
    output [31:0] read_data
);

    wire [31:0] macro_data;
    wire [31:0] unused_port0_data;
    reg         read_pending;
    reg  [31:0] read_data_q;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~write_enable),
        .web0   (1'b0),
        .wmask0 (write_mask),
        .addr0  (write_addr),
        .din0   (write_data),
        .dout0  (unused_port0_data),
        .clk1   (clk),
        .csb1   (~read_enable),
        .addr1  (read_addr),
        .dout1  (macro_data)
    );

    // macro output goes straight into the register, half a period after the falling edge
    always @(posedge clk) begin
        read_pending <= read_enable;
        if (read_pending) begin
            read_data_q <= macro_data;
        end
    end

    assign read_data = read_data_q;

endmodule
