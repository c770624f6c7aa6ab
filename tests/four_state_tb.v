`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 12.218;
  localparam real SMP_PERIOD = 24.414;
  localparam real AHB_PERIOD = 20.0;
  localparam real RESET_LENGTH = 100.0;

  reg clk_core;
  reg clk_smp;
  reg clk_ahb;
  reg rst_core_n;
  reg rst_smp_n;
  reg rst_ahb_n;
  reg [3:0] smp_l1_data;
  reg smp_l1_valid;
  reg [3:0] smp_l5_data;
  reg smp_l5_valid;
  reg smp_epoch;
  reg ahb_hsel;
  reg [11:0] ahb_haddr;
  reg [1:0] ahb_htrans;
  reg ahb_hwrite;
  reg [2:0] ahb_hsize;
  reg [31:0] ahb_hwdata;
  reg scan_en;
  reg test_mode;
  reg [7:0] scan_in;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire irq;
  wire [7:0] scan_out;

`ifdef NETLIST
  yamba_acq dut (
`else
  yamba_acq #(.FFT_WIDTH(`FFT_WIDTH)) dut (
`endif
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .smp_l1_data(smp_l1_data),
    .smp_l1_valid(smp_l1_valid),
    .smp_l5_data(smp_l5_data),
    .smp_l5_valid(smp_l5_valid),
    .smp_epoch(smp_epoch),
    .clk_ahb(clk_ahb),
    .rst_ahb_n(rst_ahb_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'h3),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, all running from the start
  initial begin
    clk_core = 1'b0;
    #3.1;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_smp = 1'b0;
    #7.3;
    forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    clk_ahb = 1'b0;
    #1.7;
    forever #(AHB_PERIOD / 2.0) clk_ahb = ~clk_ahb;
  end

  // sample stream with defined data, one L1 sample in 40 and one L5 sample in 4
  integer smp_count;
  initial smp_count = 0;
  always @(posedge clk_smp) begin
    smp_count <= (smp_count + 1) % 40960;
    smp_l1_valid <= (smp_count % 40) == 0;
    smp_l5_valid <= (smp_count % 4) == 0;
    smp_epoch <= smp_count == 0;
    smp_l1_data <= smp_count[3:0];
    smp_l5_data <= smp_count[7:4];
  end

  // outputs checked at every clock edge once the first reset has acted
  reg checking;
  integer checks;
  integer unknown;
  integer index;
  reg [42:0] unknown_bits;
  wire [42:0] outputs = {ahb_hreadyout, ahb_hresp, irq, scan_out, ahb_hrdata};

  task check_outputs(input [8*8-1:0] edge_name);
    begin
      checks = checks + 1;
      for (index = 0; index < 43; index = index + 1)
        if (outputs[index] !== 1'b0 && outputs[index] !== 1'b1)
          unknown_bits[index] = 1'b1;
      if (^outputs === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("unknown output at %0.3f ns (%0s): hreadyout %b hresp %b irq %b scan_out %b hrdata %h",
                   $realtime, edge_name, ahb_hreadyout, ahb_hresp, irq, scan_out, ahb_hrdata);
      end
    end
  endtask

  always @(negedge clk_ahb) if (checking) check_outputs("clk_ahb");
  always @(negedge clk_core) if (checking) check_outputs("clk_core");
  always @(negedge clk_smp) if (checking) check_outputs("clk_smp");

  // ahb-lite master, one transfer at a time
  integer waits;
  task wait_ready;
    begin
      waits = 0;
      @(posedge clk_ahb);
      while (ahb_hreadyout !== 1'b1 && waits < 20) begin
        waits = waits + 1;
        @(posedge clk_ahb);
      end
    end
  endtask

  task ahb_access(input write, input [11:0] address, input [31:0] data);
    begin
      #1;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = write;
      ahb_haddr = address;
      ahb_hsize = 3'd2;
      wait_ready;
      #1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = write ? data : 32'd0;
      wait_ready;
      $display("%0.3f ns: %0s 0x%h: hresp %b hrdata %h irq %b", $realtime, write ? "write" : "read ",
               address, ahb_hresp, ahb_hrdata, irq);
    end
  endtask

  task accesses;
    begin
      ahb_access(1'b0, 12'h000, 32'd0);
      ahb_access(1'b0, 12'h004, 32'd0);
      ahb_access(1'b1, 12'h008, 32'd3);
      ahb_access(1'b0, 12'h00C, 32'd0);
      ahb_access(1'b0, 12'h040, 32'd0);
      ahb_access(1'b0, 12'h008, 32'd0);
    end
  endtask

  task settle;
    begin
      #(2000.0);
      @(posedge clk_ahb);
    end
  endtask

  // The fabric releases its reset just after a clk_ahb edge.
  task release_ahb;
    begin
      @(posedge clk_ahb);
      #1 rst_ahb_n = 1'b1;
    end
  endtask

  initial begin
    checking = 1'b0;
    checks = 0;
    unknown = 0;
    unknown_bits = 43'd0;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_ahb_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;

    // all resets together
    #(RESET_LENGTH);
    checking = 1'b1;
    #(2.0 * RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    release_ahb;
    settle;
    accesses;

    $display("%0.3f ns: core reset", $realtime);
    rst_core_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    settle;
    accesses;

    $display("%0.3f ns: sample reset", $realtime);
    rst_smp_n = 1'b0;
    #(RESET_LENGTH);
    rst_smp_n = 1'b1;
    settle;
    accesses;

    $display("%0.3f ns: fabric reset", $realtime);
    @(posedge clk_ahb);
    #1 rst_ahb_n = 1'b0;
    #(RESET_LENGTH);
    release_ahb;
    settle;
    accesses;

    $display("%0.3f ns: all resets", $realtime);
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_ahb_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    release_ahb;
    settle;
    accesses;
    settle;

    $display("%0d output checks, %0d with an unknown or floating bit", checks, unknown);
    if (unknown_bits != 43'd0)
      $display("bits seen unknown or floating: hreadyout %b hresp %b irq %b scan_out %b hrdata %b", unknown_bits[42],
               unknown_bits[41], unknown_bits[40], unknown_bits[39:32], unknown_bits[31:0]);
    if (unknown == 0 && checks > 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
