module yamba_acq #(parameter FFT_WIDTH = 14) (
    input         clk_core,
    input         rst_core_n,
    input         clk_smp,
    input         rst_smp_n,
    input  [3:0]  smp_l1_data,
    input         smp_l1_valid,
    input  [3:0]  smp_l5_data,
    input         smp_l5_valid,
    input         smp_epoch,
    input         clk_ahb,
    input         rst_ahb_n,
    input         ahb_hsel,
    input  [11:0] ahb_haddr,
    input  [1:0]  ahb_htrans,
    input         ahb_hwrite,
    input  [2:0]  ahb_hsize,
    input  [2:0]  ahb_hburst,
    input  [3:0]  ahb_hprot,
    input  [31:0] ahb_hwdata,
    input         ahb_hready,
    output        ahb_hreadyout,
    output [31:0] ahb_hrdata,
    output        ahb_hresp,
    output        irq,
    input         scan_en,
    input         test_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    // an interrupt register that no reset clears, so it keeps its unknown start value
    reg irq_reg;

    always @(posedge clk_ahb)
        irq_reg <= irq_reg;

    assign irq = irq_reg;
    assign ahb_hreadyout = 1'b1;
    assign ahb_hrdata = 32'd0;
    assign ahb_hresp = 1'b0;
    assign scan_out = 8'd0;

endmodule
