module surface_ram #(
    parameter BAND = 0
) (
    input         clk,
    input         write_enable,
    input  [3:0]  write_mask,
    input  [8:0]  write_addr,
    input  [31:0] write_data,
    input         read_enable,
    input  [8:0]  read_addr,
    output [31:0] read_data
);

    generate
        if (BAND == 0) begin : g_l1
            sram_512x32 u_ram (
                .clk          (clk),
                .write_enable (write_enable),
                .write_mask   (write_mask),
                .write_addr   (write_addr),
                .write_data   (write_data),
                .read_enable  (read_enable),
                .read_addr    (read_addr),
                .read_data    (read_data)
            );
        end else begin : g_l5
            wire [1:0] unused_addr_bits = {write_addr[8], read_addr[8]};

            sram_256x32 u_ram (
                .clk          (clk),
                .write_enable (write_enable),
                .write_mask   (write_mask),
                .write_addr   (write_addr[7:0]),
                .write_data   (write_data),
                .read_enable  (read_enable),
                .read_addr    (read_addr[7:0]),
                .read_data    (read_data)
            );
        end
    endgenerate

endmodule
