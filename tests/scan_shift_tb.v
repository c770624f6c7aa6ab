`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam integer CHAINS = 8;
  localparam integer PATTERN = 56;

  reg tester_clk;
  reg reset_n;
  reg scan_en;
  reg test_mode;
  reg [7:0] scan_in;
  wire [7:0] scan_out;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire irq;

  // the tester drives all three clocks from one source
  yamba_acq dut (
    .clk_core(tester_clk),
    .rst_core_n(reset_n),
    .clk_smp(tester_clk),
    .rst_smp_n(reset_n),
    .smp_l1_data(4'd0),
    .smp_l1_valid(1'b0),
    .smp_l5_data(4'd0),
    .smp_l5_valid(1'b0),
    .smp_epoch(1'b0),
    .clk_ahb(tester_clk),
    .rst_ahb_n(reset_n),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'h3),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    tester_clk = 1'b0;
    forever #(PERIOD / 2.0) tester_clk = ~tester_clk;
  end

  // Each chain gets alternating bits, a run of ones and a one whose place depends on the chain, so that a
  // chain of the wrong length, a stuck or inverted bit and two swapped chains all show.
  function pattern_bit(input integer chain, input integer index);
    begin
      if (index < 16)
        pattern_bit = (index % 2) == 0;
      else if (index >= 24 && index < 32)
        pattern_bit = index == 24 + chain;
      else if (index >= 40 && index < 48)
        pattern_bit = 1'b1;
      else
        pattern_bit = 1'b0;
    end
  endfunction

  integer length [0:CHAINS-1];
  integer longest;
  integer chain;
  integer cycle;
  integer index;
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer total;
  integer value;
  reg expected;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      length[chain] = 0;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("no length for chain %0d: +length0= to +length7= are needed", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      length[chain] = value;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (length[chain] > longest)
        longest = length[chain];

    // shift mode, with the resets passed straight through and held high
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = 8'd0;
    reset_n = 1'b0;
    repeat (2) @(negedge tester_clk);
    reset_n = 1'b1;
    repeat (2) @(negedge tester_clk);

    // The bit driven before rising edge n leaves the chain of length L before edge n + L. Each falling
    // edge first compares the outputs and then drives the next inputs.
    for (cycle = 1; cycle <= longest + PATTERN + 8; cycle = cycle + 1) begin
      @(negedge tester_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        index = cycle - length[chain] - 1;
        if (index >= 0) begin
          expected = index < PATTERN ? pattern_bit(chain, index) : 1'b0;
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (mismatches[chain] <= 3)
              $display("chain %0d: bit %0d of the pattern seen as %b at cycle %0d, expected %b", chain, index,
                       scan_out[chain], cycle, expected);
          end
        end
        scan_in[chain] = cycle <= PATTERN ? pattern_bit(chain, cycle - 1) : 1'b0;
      end
    end

    total = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d shifted through %0d flops: %0d bits compared, %0d mismatches", chain, length[chain], compared[chain],
               mismatches[chain]);
      total = total + mismatches[chain];
    end
    if (total == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
