`timescale 1ns/1ps

module yamba_acq_tb;

  // register map
  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_STATUS = 12'h004;
  localparam [11:0] ADDR_IRQ_ENABLE = 12'h008;
  localparam [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam [11:0] ADDR_OFFSET = 12'h010;
  localparam [11:0] ADDR_REQ_DOPPLER = 12'h020;
  localparam [11:0] ADDR_REQ_THRESHOLD = 12'h024;
  localparam [11:0] ADDR_REQ_PUSH = 12'h028;
  localparam [11:0] ADDR_RES_WORD0 = 12'h040;
  localparam [11:0] ADDR_RES_POP = 12'h054;
  localparam [31:0] ID_VALUE = 32'h5941_4301;

  // transfer types
  localparam [1:0] IDLE = 2'b00;
  localparam [1:0] BUSY = 2'b01;
  localparam [1:0] NONSEQ = 2'b10;
  localparam [1:0] SEQ = 2'b11;

  // record status
  localparam [3:0] DETECTED = 4'd0;
  localparam [3:0] CONFIRMED = 4'd1;
  localparam [3:0] NO_DETECTION = 4'd2;
  localparam [3:0] L5_TIMEOUT = 4'd3;
  localparam [3:0] CAPTURED = 4'd4;
  localparam [3:0] CAPTURE_TIMEOUT = 4'd5;
  localparam [3:0] SAMPLE_RESET = 4'd6;
  localparam [3:0] NO_RECORD = 4'd7;
  localparam [3:0] BAD_REQUEST = 4'd8;

  // STATUS bits
  localparam integer REQ_FULL = 0;
  localparam integer REQ_EMPTY = 1;
  localparam integer RES_VALID = 2;
  localparam integer RES_FULL = 3;
  localparam integer CORE_RESET = 4;
  localparam integer SMP_RESET = 5;
  localparam integer BUSY_BIT = 6;
  localparam integer RECORD_VALID = 7;

  localparam integer MS_CYCLES = 40960;
  localparam real SMP_PERIOD = 24.414;
  localparam real AHB_PERIOD = 20.0;
  localparam real RESET_MIN = 100.0;
  localparam real MS = 1.0e6;

  // search budget of the specification, in core cycles
  localparam real BIN_BUDGET = 12500.0;
  localparam real CODE_BUDGET = 6300.0;
  localparam real ONE_BIN_SEARCH = 6.0 + 6272.0 + 11984.0 + 1040.0 + 12.0;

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
  reg [2:0] ahb_hburst;
  reg [3:0] ahb_hprot;
  reg [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire irq;
  reg scan_en;
  reg test_mode;
  reg [7:0] scan_in;
  wire [7:0] scan_out;

  yamba_acq dut (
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
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  integer errors;
  reg show_records;
  real core_period;
  real watchdog_ns;
  reg [31:0] random_state;

  // clocks
  initial begin
    core_period = 12.218;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.218;
    clk_core = 1'b0;
    clk_smp = 1'b0;
    clk_ahb = 1'b0;
  end

  initial begin
    #3.1;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #7.3;
    forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    #1.7;
    forever #(AHB_PERIOD / 2.0) clk_ahb = ~clk_ahb;
  end

  // verdict
  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 40)
      $display("BENCH FAIL %s at %0.1f ns: %s", test_name, $realtime, message);
    if (errors == 40) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("note %s at %0.1f ns: %s", test_name, $realtime, message);
  endtask

  task automatic finish_run;
    if (epoch_ambiguous)
      fail("an epoch strobe came within eight clk_smp cycles of a sample reset release, so the epoch checks were ambiguous");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  initial begin
    watchdog_ns = 20.0 * MS;
    forever begin
      #10000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: the run did not end within %0.3f ms", watchdog_ns / MS));
        finish_run;
      end
    end
  end

  // bench random numbers
  function automatic integer pick(input integer range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    pick = (range <= 1) ? 0 : $unsigned(random_state) % range;
  endfunction

  // scenario data
  reg [3:0] l1_mem [0:1023];
  reg [3:0] l5_mem [0:10239];
  reg [31:0] req_words [0:1023];
  reg [31:0] res_words [0:4095];
  integer req_total;
  integer res_total;
  integer group_first [0:255];
  integer group_count [0:255];
  string scenario;

  // sample stream
  integer stream_pos;
  reg epoch_enable;
  reg jump_pending;
  integer jump_target;
  integer epoch_count;
  integer strobe_serial;
  real strobe_time [0:1023];
  integer strobe_value [0:1023];
  real last_strobe_time;
  reg strobe_since_release;
  reg epoch_ambiguous;

  // Inputs change on the falling edge, half a period ahead of the edge that takes them.
  reg [31:0] filler;

  always @(negedge clk_smp) begin
    stream_pos = stream_pos + 1;
    if (stream_pos >= MS_CYCLES)
      stream_pos = 0;
    if (jump_pending && stream_pos % 40 == 0) begin
      stream_pos = jump_target;
      jump_pending = 1'b0;
    end
    filler = filler * 32'd1664525 + 32'd1013904223;
    smp_l1_valid = (stream_pos % 40 == 0);
    smp_l5_valid = (stream_pos % 4 == 0);
    smp_l1_data = smp_l1_valid ? l1_mem[stream_pos / 40] : filler[31:28];
    smp_l5_data = smp_l5_valid ? l5_mem[stream_pos / 4] : filler[27:24];
    smp_epoch = (stream_pos == 0) && epoch_enable;
  end

  // epoch count of the design
  real smp_release_time;

  always @(posedge rst_smp_n)
    smp_release_time = $realtime;

  always @(negedge rst_smp_n) begin
    epoch_count = 0;
    strobe_since_release = 1'b0;
  end

  always @(posedge clk_smp) begin
    if (smp_epoch && rst_smp_n) begin
      if ($realtime - smp_release_time < 8.5 * SMP_PERIOD)
        epoch_ambiguous = 1'b1;
      epoch_count = epoch_count + 1;
      strobe_serial = strobe_serial + 1;
      strobe_time[strobe_serial % 1024] = $realtime;
      strobe_value[strobe_serial % 1024] = epoch_count;
      last_strobe_time = $realtime;
      strobe_since_release = 1'b1;
    end
  end

  // Restart the millisecond so that the next strobe comes soon. This is allowed only while no
  // capture or window can be counting, because the design would see a short millisecond.
  task automatic resume_strobes(input integer cycles_to_strobe);
    if (rst_smp_n && strobe_since_release && $realtime - last_strobe_time < 1.02 * MS)
      fail("bench: the stream was restarted less than 1 ms after a strobe");
    jump_target = MS_CYCLES - (cycles_to_strobe / 40) * 40;
    jump_pending = 1'b1;
    epoch_enable = 1'b1;
  endtask

  task automatic wait_strobe(input real limit_ns);
    integer serial;
    real start;
    serial = strobe_serial;
    start = $realtime;
    while (strobe_serial == serial && $realtime - start < limit_ns)
      @(posedge clk_smp);
    if (strobe_serial == serial)
      fail("bench: no epoch strobe came");
  endtask

  // reset release clear of a strobe
  task automatic keep_clear_of_strobe(input integer cycles);
    while (epoch_enable && (stream_pos > MS_CYCLES - cycles || stream_pos < 20))
      @(posedge clk_smp);
  endtask

  // ahb master
  localparam integer SEQ_MAX = 64;
  reg seq_sel [0:SEQ_MAX-1];
  reg [1:0] seq_trans [0:SEQ_MAX-1];
  reg seq_write [0:SEQ_MAX-1];
  reg [11:0] seq_addr [0:SEQ_MAX-1];
  reg [2:0] seq_size [0:SEQ_MAX-1];
  reg [2:0] seq_burst [0:SEQ_MAX-1];
  reg [31:0] seq_wdata [0:SEQ_MAX-1];
  integer seq_other_waits [0:SEQ_MAX-1];
  reg [31:0] seq_rdata [0:SEQ_MAX-1];
  reg seq_error [0:SEQ_MAX-1];
  integer seq_waits [0:SEQ_MAX-1];
  real seq_done [0:SEQ_MAX-1];
  integer seq_count;
  reg bus_request;
  reg bus_start_now;
  event bus_start;
  event bus_finish;
  reg bus_other_phase;
  reg bus_other_ready;
  reg [1:0] irq_enable_model;
  real irq_enable_time;

  assign ahb_hready = bus_other_phase ? bus_other_ready : ahb_hreadyout;

  task automatic bus_drive(input integer index);
    if (index < seq_count) begin
      ahb_hsel = seq_sel[index];
      ahb_haddr = seq_addr[index];
      ahb_htrans = seq_trans[index];
      ahb_hwrite = seq_write[index];
      ahb_hsize = seq_size[index];
      ahb_hburst = seq_burst[index];
      ahb_hprot = 4'(index * 5 + 3);
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = IDLE;
      ahb_hwrite = 1'b0;
    end
  endtask

  // Each falling edge drives the cycle's address and data phase and takes the response that
  // the slave holds until the next rising edge.
  initial begin
    bus_request = 1'b0;
    forever begin : bus_process
      integer address_index;
      integer data_index;
      integer other_left;
      reg first;
      reg ready;
      @(bus_start);
      address_index = 0;
      data_index = -1;
      other_left = 0;
      first = 1'b1;
      while (bus_request) begin
        if (!(first && bus_start_now))
          @(negedge clk_ahb);
        first = 1'b0;
        bus_drive(address_index);
        if (data_index >= 0)
          ahb_hwdata = seq_write[data_index] ? seq_wdata[data_index] : 32'hA5A5_0000 + data_index;
        bus_other_phase = (data_index >= 0) && !seq_sel[data_index] && seq_trans[data_index][1];
        bus_other_ready = (other_left == 0);
        ready = bus_other_phase ? bus_other_ready : ahb_hreadyout;
        if (ready) begin
          if (data_index >= 0) begin
            seq_rdata[data_index] = ahb_hrdata;
            seq_error[data_index] = bus_other_phase ? 1'b0 : ahb_hresp;
            seq_done[data_index] = $realtime + AHB_PERIOD / 2.0;
            if (seq_sel[data_index] && seq_write[data_index] && seq_trans[data_index][1] && !ahb_hresp
                && seq_addr[data_index] == ADDR_IRQ_ENABLE && seq_size[data_index] == 3'd2 && rst_ahb_n) begin
              irq_enable_model = seq_wdata[data_index][1:0];
              irq_enable_time = $realtime;
            end
          end
          if (address_index < seq_count) begin
            data_index = address_index;
            address_index = address_index + 1;
            seq_waits[data_index] = 0;
            other_left = seq_other_waits[data_index];
          end else begin
            data_index = -1;
          end
          if (data_index < 0)
            bus_request = 1'b0;
        end else begin
          if (data_index >= 0)
            seq_waits[data_index] = seq_waits[data_index] + 1;
          if (other_left > 0)
            other_left = other_left - 1;
        end
      end
      ->bus_finish;
    end
  end

  // The handshakes use events because Verilator tests a waited level at every time step.
  task automatic bus_call(input reg start_now);
    bus_start_now = start_now;
    bus_request = 1'b1;
    ->bus_start;
    @(bus_finish);
  endtask

  task automatic seq_clear;
    seq_count = 0;
  endtask

  task automatic seq_add(input reg sel, input [1:0] trans, input reg write, input [11:0] addr, input [31:0] wdata, input [2:0] size);
    seq_sel[seq_count] = sel;
    seq_trans[seq_count] = trans;
    seq_write[seq_count] = write;
    seq_addr[seq_count] = addr;
    seq_wdata[seq_count] = wdata;
    seq_size[seq_count] = size;
    seq_burst[seq_count] = (trans == SEQ || trans == BUSY) ? 3'b001 : 3'b000;
    seq_other_waits[seq_count] = 0;
    seq_error[seq_count] = 1'b0;
    seq_rdata[seq_count] = 32'h0;
    seq_count = seq_count + 1;
  endtask

  task automatic seq_write_word(input [11:0] addr, input [31:0] data);
    seq_add(1'b1, NONSEQ, 1'b1, addr, data, 3'd2);
  endtask

  task automatic seq_read_word(input [11:0] addr);
    seq_add(1'b1, NONSEQ, 1'b0, addr, 32'h0, 3'd2);
  endtask

  task automatic ahb_write_body(input [11:0] addr, input [31:0] data);
    seq_clear;
    seq_write_word(addr, data);
    bus_call(1'b0);
    if (seq_error[0])
      fail($sformatf("write of %08h to 0x%03h got ERROR", data, addr));
  endtask

  task automatic ahb_read(input [11:0] addr, output [31:0] data);
    seq_clear;
    seq_read_word(addr);
    bus_call(1'b0);
    data = seq_rdata[0];
    if (seq_error[0])
      fail($sformatf("read of 0x%03h got ERROR", addr));
  endtask

  task automatic ahb_expect_body(input [11:0] addr, input [31:0] expected, input string what);
    reg [31:0] data;
    ahb_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: read 0x%03h expected %08h seen %08h", what, addr, expected, data));
  endtask

  task automatic status_body(output [31:0] status);
    ahb_read(ADDR_STATUS, status);
    if ((status & 32'hFF88_F000) != 0)
      fail($sformatf("STATUS reserved bits set: %08h", status));
  endtask

  task automatic idle_cycles(input integer count);
    #(count * AHB_PERIOD);
  endtask

  // protocol monitor
  reg monitor_on;
  reg monitor_active;
  reg monitor_write;
  reg [1:0] monitor_trans;
  reg [11:0] monitor_addr;
  reg [2:0] monitor_size;
  integer monitor_waits;
  integer monitor_extra;
  reg monitor_error_first;
  integer ahb_release_cycles;
  integer ahb_reset_cycles;
  integer transfers_seen;
  reg hrdata_cleared;

  task automatic monitor_end(input reg error);
    if (monitor_trans[1] == 1'b0) begin
      if (error)
        fail($sformatf("%s transfer at 0x%03h got ERROR", monitor_trans == BUSY ? "BUSY" : "IDLE", monitor_addr));
      else if (monitor_waits != 0)
        fail($sformatf("IDLE or BUSY transfer got %0d wait states", monitor_waits));
    end else if (monitor_write && !error) begin
      if (monitor_waits > monitor_extra)
        fail($sformatf("write to 0x%03h took %0d wait states", monitor_addr, monitor_waits));
    end else if (!error) begin
      if (monitor_waits < 1 || monitor_waits > 1 + monitor_extra)
        fail($sformatf("read of 0x%03h took %0d wait states, expected 1", monitor_addr, monitor_waits));
      if (monitor_addr == ADDR_ID && monitor_size == 3'd2 && ahb_hrdata !== ID_VALUE)
        fail($sformatf("ID read returned %08h", ahb_hrdata));
      if ((monitor_addr == ADDR_REQ_PUSH || monitor_addr == ADDR_RES_POP) && monitor_size == 3'd2 && ahb_hrdata !== 32'h0)
        fail($sformatf("read of write-only 0x%03h returned %08h", monitor_addr, ahb_hrdata));
    end
    transfers_seen = transfers_seen + 1;
    monitor_active = 1'b0;
  endtask

  always @(posedge clk_ahb) begin
    if (monitor_on) begin
      if (!rst_ahb_n) begin
        if (ahb_hreadyout !== 1'b1)
          fail("ahb_hreadyout is not high during reset");
        if (ahb_hresp !== 1'b0)
          fail("ahb_hresp is high during reset");
        // The edge that meets the assertion is skipped, because the reset may reach the
        // register after this process has run.
        if (ahb_reset_cycles > 0 && ahb_hrdata !== 32'h0)
          fail($sformatf("ahb_hrdata %08h during a fabric reset", ahb_hrdata));
        hrdata_cleared = 1'b1;
        monitor_active = 1'b0;
        ahb_release_cycles = 0;
        ahb_reset_cycles = ahb_reset_cycles + 1;
      end else begin
        ahb_release_cycles = ahb_release_cycles + 1;
        ahb_reset_cycles = 0;

        // zero read data until the first read after a fabric reset
        if (hrdata_cleared) begin
          if (monitor_active && monitor_trans[1] && !monitor_write && (ahb_hreadyout || ahb_hresp))
            hrdata_cleared = 1'b0;
          else if (ahb_hrdata !== 32'h0)
            fail($sformatf("ahb_hrdata %08h after a fabric reset and before the first read", ahb_hrdata));
        end

        if (monitor_active) begin
          if (ahb_hresp) begin
            if (!monitor_error_first) begin
              if (ahb_hreadyout) begin
                fail($sformatf("ERROR to 0x%03h without its first cycle (hreadyout high)", monitor_addr));
                monitor_active = 1'b0;
              end else begin
                monitor_error_first = 1'b1;
                if (monitor_waits > 1 + monitor_extra)
                  fail($sformatf("ERROR to 0x%03h after %0d wait states", monitor_addr, monitor_waits));
              end
            end else if (ahb_hreadyout) begin
              monitor_end(1'b1);
            end else begin
              fail($sformatf("ERROR to 0x%03h longer than two cycles", monitor_addr));
            end
          end else if (monitor_error_first) begin
            fail($sformatf("ERROR to 0x%03h dropped hresp in its second cycle", monitor_addr));
            monitor_active = 1'b0;
          end else if (ahb_hreadyout) begin
            monitor_end(1'b0);
          end else begin
            monitor_waits = monitor_waits + 1;
            if (monitor_waits > 2 + monitor_extra) begin
              fail($sformatf("transfer to 0x%03h stalled for %0d cycles", monitor_addr, monitor_waits));
              monitor_active = 1'b0;
            end
          end
        end else begin
          if (ahb_hresp !== 1'b0)
            fail("ahb_hresp high outside a data phase");
          if (ahb_hreadyout !== 1'b1)
            fail("ahb_hreadyout low outside a data phase");
        end
        if (ahb_hready && ahb_hsel) begin
          monitor_active = 1'b1;
          monitor_write = ahb_hwrite;
          monitor_trans = ahb_htrans;
          monitor_addr = ahb_haddr;
          monitor_size = ahb_hsize;
          monitor_waits = 0;
          monitor_error_first = 1'b0;
          monitor_extra = (ahb_release_cycles <= 4) ? 3 : 0;
        end
      end
      if (irq_enable_model == 2'b00 && $realtime - irq_enable_time > 3.0 * AHB_PERIOD && irq !== 1'b0)
        fail("irq high while IRQ_ENABLE is zero");
    end
  end

  // expected records, in order
  localparam integer EXP_MAX = 64;
  reg [31:0] exp_word [0:EXP_MAX-1][0:4];
  real exp_push_time [0:EXP_MAX-1];
  reg exp_capture [0:EXP_MAX-1];
  reg exp_either [0:EXP_MAX-1];
  integer exp_source [0:EXP_MAX-1];
  integer exp_head;
  integer exp_tail;
  integer records_checked;
  integer record_epoch;
  integer next_tag_model;

  task automatic expect_record(input [31:0] w0, input [31:0] w1, input [31:0] w2, input [31:0] w3, input [31:0] w4,
                               input real push_time, input reg capture, input reg either, input integer source);
    integer index;
    index = exp_tail % EXP_MAX;
    if (exp_tail - exp_head >= EXP_MAX)
      fail("bench: too many expected records");
    exp_word[index][0] = w0;
    exp_word[index][1] = w1;
    exp_word[index][2] = w2;
    exp_word[index][3] = w3;
    exp_word[index][4] = w4;
    exp_push_time[index] = push_time;
    exp_capture[index] = capture;
    exp_either[index] = either;
    exp_source[index] = source;
    exp_tail = exp_tail + 1;
  endtask

  // records lost to a reset
  task automatic forget_pending;
    exp_head = exp_tail;
    record_epoch = 0;
  endtask

  function automatic [31:0] record_word0(input [5:0] prn, input [3:0] tag, input [3:0] status);
    record_word0 = {16'h0, 1'b0, 1'b1, status, tag, prn};
  endfunction

  function automatic [31:0] push_word(input [5:0] prn, input integer bin_count, input reg l5, input reg capture);
    push_word = {15'h0, capture, 3'b000, l5, 1'b0, 3'(bin_count - 1), 2'b00, prn};
  endfunction

  task automatic compare_field(input string label, input string field, input [31:0] expected, input [31:0] seen);
    if (expected !== seen)
      fail($sformatf("%s: %s expected %0d (0x%0h) seen %0d (0x%0h)", label, field, expected, expected, seen, seen));
  endtask

  // count of the strobe that began a capture
  function automatic integer capture_epoch(input real push_time, input real t_read);
    integer serial;
    real latest;
    capture_epoch = 0;
    latest = t_read - 1023.0 * 40.0 * SMP_PERIOD;
    for (serial = strobe_serial; serial >= 1 && serial > strobe_serial - 1000; serial = serial - 1) begin
      if (strobe_time[serial % 1024] <= latest) begin
        if (strobe_time[serial % 1024] >= push_time)
          capture_epoch = strobe_value[serial % 1024];
        serial = 0;
      end
    end
  endfunction

  // window of a candidate between push and read
  function automatic reg window_fits(input integer l5_epoch, input integer l5_phase, input real push_time, input real t_read);
    integer serial;
    integer lag;
    integer start_count;
    real start;
    window_fits = 1'b0;
    for (serial = strobe_serial; serial >= 1 && serial > strobe_serial - 1000; serial = serial - 1) begin
      if (strobe_value[serial % 1024] == l5_epoch && strobe_time[serial % 1024] < t_read) begin
        for (lag = 0; lag < 512; lag = lag + 1) begin
          start_count = (l5_phase - lag + 10240) % 10240;
          start = strobe_time[serial % 1024] + 4.0 * start_count * SMP_PERIOD;
          if (start >= push_time && start + 1023.0 * 4.0 * SMP_PERIOD <= t_read)
            window_fits = 1'b1;
        end
      end
    end
  endfunction

  task automatic check_record(input [31:0] s0, input [31:0] s1, input [31:0] s2, input [31:0] s3, input [31:0] s4, input real t_read);
    integer index;
    reg [31:0] e0;
    reg [31:0] e1;
    reg [31:0] e2;
    reg [31:0] e3;
    reg [31:0] e4;
    reg [3:0] status;
    integer l1_expected;
    integer capture_count;
    string label;
    if (exp_head == exp_tail) begin
      fail($sformatf("unexpected record %08h %08h %08h %08h %08h (status %0d, tag %0d)", s0, s1, s2, s3, s4, s0[13:10], s0[9:6]));
      records_checked = records_checked + 1;
      return;
    end
    if (show_records)
      $display("record %0d at %0.1f ns: %08h %08h %08h %08h %08h", records_checked, t_read, s0, s1, s2, s3, s4);
    index = exp_head % EXP_MAX;
    e0 = exp_word[index][0];
    e1 = exp_word[index][1];
    e2 = exp_word[index][2];
    e3 = exp_word[index][3];
    e4 = exp_word[index][4];
    if (exp_either[index] && s0[13:10] == SAMPLE_RESET) begin
      e0 = {16'h0, 2'b01, SAMPLE_RESET, e0[9:0]};
      e1 = 32'h0;
      e2 = 32'h0;
      e3 = 32'h0;
      e4 = 32'h0;
    end
    if (exp_source[index] >= 0)
      label = $sformatf("record %0d (%s request %0d, tag %0d)", records_checked, scenario, exp_source[index], e0[9:6]);
    else
      label = $sformatf("record %0d (bench request, tag %0d)", records_checked, e0[9:6]);
    status = e0[13:10];
    compare_field(label, "status", e0[13:10], s0[13:10]);
    compare_field(label, "tag", e0[9:6], s0[9:6]);
    compare_field(label, "prn", e0[5:0], s0[5:0]);
    compare_field(label, "last", e0[14], s0[14]);
    compare_field(label, "candidate", e0[15], s0[15]);
    compare_field(label, "doppler", e1[16:0], s1[16:0]);
    compare_field(label, "word 1 reserved", e1[31:17], s1[31:17]);
    compare_field(label, "l1_lag", e2[9:0], s2[9:0]);
    compare_field(label, "l5_phase", e2[29:16], s2[29:16]);
    compare_field(label, "word 2 reserved", {e2[31:30], e2[15:10]}, {s2[31:30], s2[15:10]});
    compare_field(label, "l1_power", e3[12:0], s3[12:0]);
    compare_field(label, "l5_power", e3[28:16], s3[28:16]);
    compare_field(label, "word 3 reserved", {e3[31:29], e3[15:13]}, {s3[31:29], s3[15:13]});
    compare_field(label, "power", e4[13:0], s4[13:0]);
    compare_field(label, "word 4 reserved", e4[15:14], s4[15:14]);

    // Epoch fields are checked by rule. A capture reports the count of the latest strobe that came
    // after its push and at least 1023 L1 samples before its record was read. A search reports the
    // count of the record that it used. The L5 window of a candidate starts at a count S, with
    // (l5_phase - S) mod 10240 below 512, in the millisecond of its l5_epoch, and lies between
    // the push and the read. Every other record carries zero.
    if (s0[13:10] == status) begin
      l1_expected = 0;
      case (status)
        CAPTURED: begin
          capture_count = capture_epoch(exp_push_time[index], t_read);
          if (capture_count == 0)
            fail($sformatf("%s: no strobe after the push lies 1023 L1 samples before the record", label));
          l1_expected = capture_count;
          record_epoch = capture_count;
        end
        DETECTED, CONFIRMED, NO_DETECTION, L5_TIMEOUT:
          l1_expected = record_epoch;
        SAMPLE_RESET: begin
          if (exp_capture[index])
            record_epoch = 0;
          else
            l1_expected = record_epoch;
        end
        CAPTURE_TIMEOUT:
          record_epoch = 0;
        default:
          l1_expected = 0;
      endcase
      compare_field(label, "l1_epoch", l1_expected, s0[31:16]);
      if (status == CONFIRMED) begin
        if (s4[31:16] < s0[31:16] || !window_fits(s4[31:16], s2[29:16], exp_push_time[index], t_read))
          fail($sformatf("%s: l5_epoch %0d does not hold a window at l5_phase %0d between the push at %0.0f ns and the read at %0.0f ns",
                         label, s4[31:16], s2[29:16], exp_push_time[index], t_read));
      end else begin
        compare_field(label, "l5_epoch", 0, s4[31:16]);
      end
    end
    exp_head = exp_head + 1;
    records_checked = records_checked + 1;
  endtask

  // record service
  reg [2:0] service_command;
  real service_limit;
  event service_start;
  event service_finish;

  localparam [2:0] SERVE_ALL = 3'd1;
  localparam [2:0] SERVE_QUIET = 3'd2;
  localparam [2:0] TAKE_ONE = 3'd3;
  localparam [2:0] EXPECT_NONE = 3'd4;

  initial begin
    service_command = 3'd0;
    forever begin : service_process
      reg [31:0] status;
      real start;
      real progress;
      reg done;
      @(service_start);
      start = $realtime;
      progress = $realtime;
      done = 1'b0;
      while (!done) begin
        if ((service_command == SERVE_ALL || service_command == SERVE_QUIET) && exp_head == exp_tail) begin
          done = 1'b1;
        end else begin
          status_body(status);
          if (status[RES_VALID]) begin
            seq_clear;
            seq_read_word(ADDR_RES_WORD0);
            seq_read_word(ADDR_RES_WORD0 + 12'h4);
            seq_read_word(ADDR_RES_WORD0 + 12'h8);
            seq_read_word(ADDR_RES_WORD0 + 12'hC);
            seq_read_word(ADDR_RES_WORD0 + 12'h10);
            seq_write_word(ADDR_RES_POP, 32'h0);
            bus_call(1'b0);
            if (seq_error[0] || seq_error[1] || seq_error[2] || seq_error[3] || seq_error[4] || seq_error[5])
              fail("reading and popping the head record got ERROR although STATUS.res_valid was set");
            check_record(seq_rdata[0], seq_rdata[1], seq_rdata[2], seq_rdata[3], seq_rdata[4], seq_done[0]);
            progress = $realtime;
            if (service_command == TAKE_ONE)
              done = 1'b1;
          end else if (service_command == EXPECT_NONE && $realtime - start >= service_limit) begin
            done = 1'b1;
          end else if (service_command == SERVE_QUIET && $realtime - progress > service_limit) begin
            done = 1'b1;
          end else if (service_command != EXPECT_NONE && $realtime - progress > service_limit) begin
            if (exp_head != exp_tail)
              fail($sformatf("no record within %0.1f us; next expected: status %0d tag %0d prn %0d (%0d records outstanding)",
                             service_limit / 1000.0, exp_word[exp_head % EXP_MAX][0][13:10], exp_word[exp_head % EXP_MAX][0][9:6],
                             exp_word[exp_head % EXP_MAX][0][5:0], exp_tail - exp_head));
            else
              fail($sformatf("no record within %0.1f us", service_limit / 1000.0));
            exp_head = exp_tail;
            done = 1'b1;
          end else begin
            idle_cycles(($realtime - progress > 3000.0 && service_command != EXPECT_NONE) ? 40 : 6);
          end
        end
      end
      service_command = 3'd0;
      ->service_finish;
    end
  end

  task automatic serve(input real limit_ns);
    service_limit = limit_ns;
    service_command = SERVE_ALL;
    ->service_start;
    @(service_finish);
  endtask

  // Returns without a complaint when the records stop, as they do behind a pending capture.
  task automatic serve_quiet(input real limit_ns);
    service_limit = limit_ns;
    service_command = SERVE_QUIET;
    ->service_start;
    @(service_finish);
  endtask

  task automatic take_one(input real limit_ns);
    service_limit = limit_ns;
    service_command = TAKE_ONE;
    ->service_start;
    @(service_finish);
  endtask

  task automatic expect_none(input real duration_ns);
    service_limit = duration_ns;
    service_command = EXPECT_NONE;
    ->service_start;
    @(service_finish);
  endtask

  // scenarios
  task automatic load_scenario(input string name);
    integer k;
    integer request;
    scenario = name;
    req_words[0] = 32'hFFFF_FFFF;
    res_words[0] = 32'hFFFF_FFFF;
    $readmemh({"tests/cases/", name, "/l1.hex"}, l1_mem);
    $readmemh({"tests/cases/", name, "/l5.hex"}, l5_mem);
    $readmemh({"tests/cases/", name, "/requests.hex"}, req_words);
    $readmemh({"tests/cases/", name, "/results.hex"}, res_words);
    req_total = req_words[0];
    res_total = res_words[0];
    if (req_words[0] === 32'hFFFF_FFFF || res_words[0] === 32'hFFFF_FFFF || req_total > 255 || res_total > 800) begin
      fail($sformatf("cannot read the case files of %s", name));
      finish_run;
    end
    for (request = 0; request < 256; request = request + 1) begin
      group_first[request] = 0;
      group_count[request] = 0;
    end
    request = 0;
    for (k = 0; k < res_total; k = k + 1) begin
      if (group_count[request] == 0)
        group_first[request] = k;
      group_count[request] = group_count[request] + 1;
      if (res_words[1 + 5 * k][9:6] != 4'(request))
        fail($sformatf("bench: %s results.hex record %0d has tag %0d, not request %0d", name, k, res_words[1 + 5 * k][9:6], request));
      if (res_words[1 + 5 * k][14])
        request = request + 1;
    end
    if (request != req_total)
      fail($sformatf("bench: %s results.hex holds records of %0d requests, requests.hex %0d", name, request, req_total));
  endtask

  function automatic [31:0] request_word(input integer request, input integer word);
    request_word = req_words[1 + 4 * request + word];
  endfunction

  function automatic [31:0] result_word(input integer record, input integer word);
    result_word = res_words[1 + 5 * record + word];
  endfunction

  // scenario search without L5
  function automatic integer find_search(input integer bin_count);
    integer request;
    reg [31:0] value;
    find_search = -1;
    for (request = req_total - 1; request >= 0; request = request - 1) begin
      value = request_word(request, 0);
      if (!value[16] && !value[12] && value[10:8] == 3'(bin_count - 1) && value[5:0] >= 1 && value[5:0] <= 32)
        find_search = request;
    end
  endfunction

  // The request registers are written again after the push, so that a request which changes
  // once pushed is caught.
  task automatic push_request_body(input [31:0] push_value, input [31:0] doppler, input [31:0] threshold, input [31:0] offset,
                              output reg refused, output real done_time);
    reg [13:0] other_offset;
    other_offset = (offset[13:0] == 14'h0FF) ? 14'h100 : 14'h1000;
    seq_clear;
    seq_write_word(ADDR_OFFSET, offset);
    seq_write_word(ADDR_REQ_DOPPLER, doppler);
    seq_write_word(ADDR_REQ_THRESHOLD, threshold);
    seq_write_word(ADDR_REQ_PUSH, push_value);
    seq_write_word(ADDR_OFFSET, {18'h0, other_offset});
    seq_write_word(ADDR_REQ_DOPPLER, doppler ^ 32'h0555_5555);
    seq_write_word(ADDR_REQ_THRESHOLD, threshold ^ 32'h0000_0AAA);
    bus_call(1'b0);
    if (seq_error[0] || seq_error[1] || seq_error[2] || seq_error[4] || seq_error[5] || seq_error[6])
      fail("a write to OFFSET, REQ_DOPPLER or REQ_THRESHOLD got ERROR");
    refused = seq_error[3];
    done_time = seq_done[3];
    if (!refused)
      next_tag_model = (next_tag_model + 1) % 16;
  endtask

  real last_push_time;

  task automatic push_scenario_body(input integer request);
    reg refused;
    real done_time;
    integer tag;
    integer k;
    reg [31:0] w0;
    reg [31:0] value;
    tag = next_tag_model;
    value = request_word(request, 0);
    push_request_body(value, request_word(request, 1), request_word(request, 2), request_word(request, 3), refused, done_time);
    last_push_time = done_time;
    if (refused) begin
      fail($sformatf("push of %s request %0d got ERROR", scenario, request));
    end else begin
      for (k = group_first[request]; k < group_first[request] + group_count[request]; k = k + 1) begin
        w0 = result_word(k, 0);
        w0[9:6] = 4'(tag);
        expect_record(w0, result_word(k, 1), result_word(k, 2), result_word(k, 3), result_word(k, 4), done_time, value[16], 1'b0, request);
      end
    end
  endtask

  // request with a record made by the bench
  task automatic push_made_body(input [31:0] value, input [3:0] status, input reg either, output reg refused);
    real done_time;
    integer tag;
    tag = next_tag_model;
    push_request_body(value, 32'h0, 32'h0, 32'h0, refused, done_time);
    last_push_time = done_time;
    if (!refused)
      expect_record(record_word0(value[16] ? 6'd0 : value[5:0], 4'(tag), status), 0, 0, 0, 0, done_time, value[16], either, -1);
  endtask

  task automatic push_made_ok(input [31:0] value, input [3:0] status);
    reg refused;
    push_made(value, status, 1'b0, refused);
    if (refused)
      fail($sformatf("push of %08h got ERROR", value));
  endtask

  // L5 search ended at its first detection
  task automatic push_first_detection_body(input integer request, input [3:0] status);
    reg refused;
    real done_time;
    integer tag;
    integer k;
    reg [31:0] w0;
    tag = next_tag_model;
    k = group_first[request];
    push_request_body(request_word(request, 0) | 32'h1000, request_word(request, 1), request_word(request, 2), request_word(request, 3),
                 refused, done_time);
    last_push_time = done_time;
    if (refused) begin
      fail($sformatf("push of %s request %0d with L5 got ERROR", scenario, request));
    end else begin
      w0 = result_word(k, 0);
      expect_record({16'h0, 2'b01, status, 4'(tag), w0[5:0]}, result_word(k, 1), {22'h0, result_word(k, 2)[9:0]},
                    {19'h0, result_word(k, 3)[12:0]}, 32'h0, done_time, 1'b0, 1'b0, request);
    end
  endtask

  // sustained pushes and reads
  task automatic feed_body(input integer first, input integer last, input real limit_ns);
    integer request;
    reg [31:0] status;
    real progress;
    request = first;
    progress = $realtime;
    while (request <= last) begin
      read_status(status);
      if (status[RES_VALID]) begin
        take_one(limit_ns);
        progress = $realtime;
      end else if (!status[REQ_FULL] && status[18:16] < 3'd4) begin
        push_scenario(request);
        request = request + 1;
        progress = $realtime;
      end else if ($realtime - progress > limit_ns) begin
        fail($sformatf("the request queue stayed full for %0.1f us", limit_ns / 1000.0));
        request = last + 1;
      end else begin
        idle_cycles(6);
      end
    end
  endtask

  task automatic wait_status_body(input [31:0] mask, input [31:0] value, input real limit_ns, input string what);
    reg [31:0] status;
    real start;
    start = $realtime;
    status_body(status);
    while ((status & mask) != value && $realtime - start < limit_ns)
      status_body(status);
    if ((status & mask) != value)
      fail($sformatf("%s: STATUS %08h after %0.1f us", what, status, limit_ns / 1000.0));
  endtask

  task automatic wait_ready(input real limit_ns);
    wait_status((32'h1 << CORE_RESET) | (32'h1 << SMP_RESET), 32'h0, limit_ns, "core or sample domain still in reset");
  endtask

  task automatic wait_engine_idle(input real limit_ns);
    wait_status((32'h1 << BUSY_BIT) | (32'h1 << REQ_EMPTY) | (32'h1 << RES_VALID), 32'h1 << REQ_EMPTY, limit_ns, "engine not idle");
  endtask

  // quiet engine and queues
  task automatic check_quiet_body(input string what);
    reg [31:0] status;
    idle_cycles(6);
    status_body(status);
    if ((status & 32'h0077_007F) != (32'h1 << REQ_EMPTY))
      fail($sformatf("%s: STATUS %08h, expected an empty and idle engine", what, status));
    if (status[11:8] != 4'(next_tag_model))
      fail($sformatf("%s: STATUS.next_tag %0d, expected %0d", what, status[11:8], next_tag_model));
    if (status[RECORD_VALID] != (record_epoch != 0))
      fail($sformatf("%s: STATUS.record_valid %0d, expected %0d", what, status[RECORD_VALID], record_epoch != 0));
  endtask

  // resets
  // The fabric releases its reset with the bus signals, after a rising edge.
  task automatic release_ahb_reset;
    @(negedge clk_ahb);
    rst_ahb_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input real length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_smp_reset(input real length);
    rst_smp_n = 1'b0;
    #(length);
    rst_smp_n = 1'b1;
  endtask

  task automatic pulse_ahb_reset(input real length);
    rst_ahb_n = 1'b0;
    irq_enable_model = 2'b00;
    irq_enable_time = $realtime;
    #(length - 1.0);
    release_ahb_reset;
  endtask

  task automatic pulse_all_resets(input real length);
    rst_ahb_n = 1'b0;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    irq_enable_model = 2'b00;
    irq_enable_time = $realtime;
    #(length);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    release_ahb_reset;
  endtask

  task automatic power_on_body(input integer strobe_cycles, input reg strobes);
    stream_pos = MS_CYCLES - strobe_cycles - 1;
    epoch_enable = strobes;
    // the resets start high, so that a netlist sees their falling edge from any start state
    if ($realtime < 1.0)
      #1;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_ahb_n = 1'b0;
    #300;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    release_ahb_reset;
    wait_ready(3000.0);
    ahb_write(ADDR_IRQ_STATUS, 32'h2);
    ahb_expect(ADDR_ID, ID_VALUE, "ID after reset");
    next_tag_model = 0;
    check_quiet("after power-on reset");
  endtask

  task automatic wait_irq(input reg level, input real limit_ns, input string what);
    real start;
    start = $realtime;
    while (irq !== level && $realtime - start < limit_ns)
      @(posedge clk_ahb);
    if (irq !== level)
      fail($sformatf("%s: irq not %0d within %0.1f us", what, level, limit_ns / 1000.0));
  endtask

  // The engine takes the queued search when the capture ends, so the search is timed from the
  // capture record to its own record. Both pass through the result queue alike.
  task automatic full_request_body(input string what);
    integer request;
    integer cycles;
    real capture_end;
    request = find_search(1);
    if (request < 0) begin
      fail($sformatf("bench: %s has no one-bin search without L5", scenario));
    end else begin
      wait_ready(5000.0);
      ahb_write(ADDR_IRQ_ENABLE, 32'h1);
      push_made_ok(push_word(6'd0, 1, 1'b0, 1'b1), CAPTURED);
      resume_strobes(200);
      wait_strobe(20000.0);
      epoch_enable = 1'b0;
      push_scenario(request);
      wait_irq(1'b1, 1.5 * MS, $sformatf("%s, capture record", what));
      capture_end = $realtime;
      take_one(20000.0);
      wait_irq(1'b0, 4.0 * AHB_PERIOD, $sformatf("%s, capture record popped", what));
      wait_irq(1'b1, (ONE_BIN_SEARCH + 2000.0) * core_period, $sformatf("%s, search record", what));
      cycles = $rtoi(($realtime - capture_end) / core_period);
      note($sformatf("%s: one-bin search in %0d core cycles", what, cycles));
      if (cycles > ONE_BIN_SEARCH)
        fail($sformatf("%s: one-bin search took %0d core cycles, budget %0d", what, cycles, $rtoi(ONE_BIN_SEARCH)));
      serve(1.5 * MS);
      ahb_write(ADDR_IRQ_ENABLE, 32'h0);
      check_quiet(what);
    end
  endtask

  // Register and push operations run in one process, so that Verilator builds their code once.
  localparam integer R_WRITE = 1;
  localparam integer R_EXPECT = 2;
  localparam integer R_STATUS = 3;
  localparam integer R_WAIT_STATUS = 4;
  localparam integer R_QUIET = 5;
  localparam integer R_PUSH_MADE = 6;
  localparam integer R_PUSH_SCENARIO = 7;
  localparam integer R_PUSH_FIRST = 8;
  localparam integer R_SWEEP_PUSH = 9;

  integer r_op;
  reg [31:0] r_a;
  reg [31:0] r_b;
  reg [31:0] r_c;
  real r_limit;
  string r_text;
  reg r_flag;
  reg [31:0] r_out;
  event r_start;
  event r_finish;

  initial begin
    r_op = 0;
    forever begin
      @(r_start);
      case (r_op)
        R_WRITE: ahb_write_body(r_a[11:0], r_b);
        R_EXPECT: ahb_expect_body(r_a[11:0], r_b, r_text);
        R_STATUS: status_body(r_out);
        R_WAIT_STATUS: wait_status_body(r_a, r_b, r_limit, r_text);
        R_QUIET: check_quiet_body(r_text);
        R_PUSH_MADE: push_made_body(r_a, r_b[3:0], r_c[0], r_flag);
        R_PUSH_SCENARIO: push_scenario_body(r_a);
        R_PUSH_FIRST: push_first_detection_body(r_a, r_b[3:0]);
        R_SWEEP_PUSH: sweep_push_body(r_a, r_b[3:0], r_c);
        default: fail("bench: unknown register operation");
      endcase
      r_op = 0;
      ->r_finish;
    end
  end

  task automatic r_call(input integer op);
    r_op = op;
    ->r_start;
    @(r_finish);
  endtask

  task automatic ahb_write(input [11:0] addr, input [31:0] data);
    r_a = {20'h0, addr};
    r_b = data;
    r_call(R_WRITE);
  endtask

  task automatic ahb_expect(input [11:0] addr, input [31:0] expected, input string what);
    r_a = {20'h0, addr};
    r_b = expected;
    r_text = what;
    r_call(R_EXPECT);
  endtask

  task automatic read_status(output [31:0] status);
    r_call(R_STATUS);
    status = r_out;
  endtask

  task automatic wait_status(input [31:0] mask, input [31:0] value, input real limit_ns, input string what);
    r_a = mask;
    r_b = value;
    r_limit = limit_ns;
    r_text = what;
    r_call(R_WAIT_STATUS);
  endtask

  task automatic check_quiet(input string what);
    r_text = what;
    r_call(R_QUIET);
  endtask

  task automatic push_made(input [31:0] value, input [3:0] status, input reg either, output reg refused);
    r_a = value;
    r_b = {28'h0, status};
    r_c = {31'h0, either};
    r_call(R_PUSH_MADE);
    refused = r_flag;
  endtask

  task automatic push_scenario(input integer request);
    r_a = request;
    r_call(R_PUSH_SCENARIO);
  endtask

  task automatic push_first_detection(input integer request, input [3:0] status);
    r_a = request;
    r_b = {28'h0, status};
    r_call(R_PUSH_FIRST);
  endtask

  task automatic sweep_push(input [31:0] value, input [3:0] status, input integer kind);
    r_a = value;
    r_b = {28'h0, status};
    r_c = kind;
    r_call(R_SWEEP_PUSH);
  endtask

  // flows
  localparam integer F_POWER_ON = 1;
  localparam integer F_FULL_REQUEST = 2;
  localparam integer F_AFTER_RESET = 3;
  localparam integer F_SWEEP_REQUEST = 4;
  localparam integer F_SWEEP_RESULT = 5;
  localparam integer F_SWEEP_CAPTURE = 6;
  localparam integer F_RANDOM = 7;
  localparam integer F_FIRST_ACCESS = 8;
  localparam integer F_CORE_ERRORS = 9;
  localparam integer F_MID_TRAFFIC = 10;
  localparam integer F_COMPLETION_CUT = 11;
  localparam integer F_FEED = 12;
  localparam integer F_MEASURE = 13;
  localparam integer F_SEARCH_RESET = 14;

  integer f_op;
  integer f_a;
  integer f_b;
  real f_real;
  string f_text;
  integer f_out;
  real f_start;
  real f_finish;
  event f_go;
  event f_done;

  initial begin
    f_op = 0;
    forever begin
      @(f_go);
      case (f_op)
        F_POWER_ON: power_on_body(f_a, f_b != 0);
        F_FULL_REQUEST: full_request_body(f_text);
        F_AFTER_RESET: after_reset_body(f_a, f_b, f_text);
        F_SWEEP_REQUEST: sweep_request_fifo_body(f_a, f_b, f_real);
        F_SWEEP_RESULT: sweep_result_fifo_body(f_a, f_b);
        F_SWEEP_CAPTURE: sweep_capture_command_body(f_a, f_b, f_real);
        F_RANDOM: random_phase_body(f_a);
        F_FIRST_ACCESS: first_cycle_access_body(f_a != 0, f_text);
        F_CORE_ERRORS: check_core_errors_body(f_text);
        F_MID_TRAFFIC: mid_traffic_body;
        F_COMPLETION_CUT: capture_completion_cut_body(f_a, f_b != 0);
        F_FEED: feed_body(f_a, f_b, f_real);
        F_MEASURE: measure_body(f_a, f_out, f_start, f_finish);
        F_SEARCH_RESET: search_reset_body(f_a, f_b, f_real);
        default: fail("bench: unknown flow");
      endcase
      f_op = 0;
      ->f_done;
    end
  end

  task automatic f_call(input integer op);
    f_op = op;
    ->f_go;
    @(f_done);
  endtask

  task automatic power_on(input integer strobe_cycles, input reg strobes);
    f_a = strobe_cycles;
    f_b = strobes;
    f_call(F_POWER_ON);
  endtask

  task automatic full_request(input string what);
    f_text = what;
    f_call(F_FULL_REQUEST);
  endtask

  task automatic sweep_request_fifo(input integer kind, input integer steps, input real step_ns);
    f_a = kind;
    f_b = steps;
    f_real = step_ns;
    f_call(F_SWEEP_REQUEST);
  endtask

  task automatic sweep_result_fifo(input integer kind, input integer steps);
    f_a = kind;
    f_b = steps;
    f_call(F_SWEEP_RESULT);
  endtask

  task automatic sweep_capture_command(input integer kind, input integer steps, input real step_ns);
    f_a = kind;
    f_b = steps;
    f_real = step_ns;
    f_call(F_SWEEP_CAPTURE);
  endtask

  task automatic random_phase(input integer rounds);
    f_a = rounds;
    f_call(F_RANDOM);
  endtask

  task automatic first_cycle_access(input reg now, input string domain);
    f_a = now;
    f_text = domain;
    f_call(F_FIRST_ACCESS);
  endtask

  task automatic check_core_errors(input string when);
    f_text = when;
    f_call(F_CORE_ERRORS);
  endtask

  task automatic mid_traffic;
    f_call(F_MID_TRAFFIC);
  endtask

  task automatic capture_completion_cut(input integer cycles_after, input reg search);
    f_a = cycles_after;
    f_b = search;
    f_call(F_COMPLETION_CUT);
  endtask

  task automatic feed(input integer first, input integer last, input real limit_ns);
    f_a = first;
    f_b = last;
    f_real = limit_ns;
    f_call(F_FEED);
  endtask

  task automatic measure(input integer request, output integer cycles);
    f_a = request;
    f_call(F_MEASURE);
    cycles = f_out;
  endtask

  task automatic search_reset(input integer kind, input integer request, input real cycles);
    f_a = kind;
    f_b = request;
    f_real = cycles;
    f_call(F_SEARCH_RESET);
  endtask

  // tests

  task automatic test_scenario(input string name);
    load_scenario(name);
    power_on(200, 1'b1);
    watchdog_ns = (2.0 + 1.5 * req_total) * MS;
    if (name == "bad") begin
      push_made_ok(push_word(6'd4, 1, 1'b0, 1'b0), NO_RECORD);
      serve(50000.0);
    end
    feed(0, req_total - 1, 3.0 * MS);
    serve(3.0 * MS);
    check_quiet($sformatf("after the %s requests", name));
    if (records_checked == 0)
      fail("no record was checked");
  endtask

  task automatic measure_body(input integer request, output integer cycles, output real start, output real finish);
    ahb_write(ADDR_IRQ_ENABLE, 32'h1);
    idle_cycles(4);
    if (irq)
      fail("irq high before the measured request");
    push_scenario(request);
    start = last_push_time;
    // A missing irq ends at the watchdog.
    if (!irq)
      @(posedge irq);
    finish = $realtime;
    cycles = $rtoi((finish - start) / core_period);
    serve(1.0 * MS);
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_workload;
    integer six;
    integer one;
    integer request;
    integer search_cycles;
    integer single_cycles;
    real start;
    real finish;
    load_scenario("workload");
    power_on(200, 1'b1);
    watchdog_ns = 13.0 * MS;
    six = find_search(6);
    one = find_search(1);
    if (six < 0 || one < 0) begin
      fail("bench: workload has no six-bin or no one-bin search without L5");
      finish_run;
    end
    search_cycles = 0;
    single_cycles = 0;
    request = 0;
    while (request < req_total) begin
      if (request == six || request == one) begin
        serve(3.0 * MS);
        wait_engine_idle(10000.0);
        if (request == six) begin
          measure(request, search_cycles);
          start = f_start;
          finish = f_finish;
        end else begin
          measure(request, single_cycles);
        end
        request = request + 1;
      end else begin
        feed(request, request, 3.0 * MS);
        request = request + 1;
      end
    end
    serve(3.0 * MS);
    check_quiet("after the workload");
    $display("FIGURE search_cycles %0d", search_cycles);
    $display("FIGURE bin_cycles %0d", (search_cycles - single_cycles + 2) / 5);
    $display("FIGURE search_start_ns %0d", $rtoi(start));
    $display("FIGURE search_end_ns %0d", $rtoi(finish));
  endtask

  task automatic test_idle;
    load_scenario("workload");
    power_on(2000, 1'b1);
    watchdog_ns = 1.0 * MS;
    $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
    #(150000.0);
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
    check_quiet("after the idle time");
    if (irq)
      fail("irq high while idle");
  endtask

  // Random traffic is ended by a random reset, round after round. With the strobe stopped and no
  // valid record every request has one outcome, and a capture ends only at a sample reset.
  integer random_kind;

  task automatic random_phase_body(input integer rounds);
    integer round;
    integer count;
    integer k;
    integer choice;
    reg refused;
    real delay;
    epoch_enable = 1'b0;
    pulse_core_reset(RESET_MIN);
    forget_pending;
    wait_ready(5000.0);
    for (round = 0; round < rounds; round = round + 1) begin
      count = pick(5);
      for (k = 0; k < count; k = k + 1) begin
        choice = pick(4);
        if (choice == 0)
          push_made(push_word(6'd0, 1, 1'b0, 1'b1), SAMPLE_RESET, 1'b0, refused);
        else if (choice == 1)
          push_made(push_word(6'(33 + pick(31)), 1 + pick(8), pick(2) == 1, 1'b0), BAD_REQUEST, 1'b0, refused);
        else
          push_made(push_word(6'(1 + pick(32)), 1 + pick(8), pick(2) == 1, 1'b0), NO_RECORD, 1'b0, refused);
        if (refused)
          idle_cycles(40);
      end
      if (pick(2) == 1 && exp_head != exp_tail && !exp_capture[exp_head % EXP_MAX])
        take_one(20000.0);
      delay = 1.0 * pick(1500) + 0.001 * pick(1000);
      #(delay);
      random_kind = pick(4);
      apply_reset(random_kind);
      after_reset_body(random_kind, round, "random round");
    end
  endtask

  // reset kinds 0 core, 1 sample, 2 fabric, 3 all
  task automatic apply_reset(input integer kind);
    case (kind)
      0: pulse_core_reset(RESET_MIN);
      1: pulse_smp_reset(RESET_MIN);
      2: pulse_ahb_reset(RESET_MIN);
      default: pulse_all_resets(RESET_MIN);
    endcase
    if (kind != 1)
      forget_pending;
    if (kind >= 2)
      next_tag_model = 0;
  endtask

  // request queue fields of STATUS
  task automatic check_queue_status(input [31:0] status, input integer queued, input string what);
    if (status[18:16] > queued || status[REQ_EMPTY] != (status[18:16] == 3'd0) || status[REQ_FULL] != (status[18:16] == 3'd4))
      fail($sformatf("%s: STATUS %08h with at most %0d requests queued", what, status, queued));
  endtask

  // A capture still pending after a sample reset is ended by another one. After a fabric reset
  // STATUS is read back-to-back around a push, because the queue must read as empty from the
  // first access on.
  task automatic after_reset_body(input integer kind, input integer step, input string what);
    integer k;
    integer queued;
    integer tag;
    tag = next_tag_model;
    seq_clear;
    seq_read_word(ADDR_STATUS);
    seq_read_word(ADDR_ID);
    if (kind >= 2) begin
      repeat (3) seq_read_word(ADDR_STATUS);
      seq_write_word(ADDR_REQ_PUSH, push_word(6'd47, 1, 1'b0, 1'b0));
      repeat (4) seq_read_word(ADDR_STATUS);
    end
    bus_call(kind >= 2);
    if (seq_error[0] || seq_error[1])
      fail($sformatf("%s %0d: STATUS or ID read in the first cycle after reset %0d got ERROR", what, step, kind));

    // queue after a fabric reset
    if (kind >= 2) begin
      queued = 0;
      for (k = 0; k < seq_count; k = k + 1) begin
        if (seq_write[k]) begin
          if (!seq_error[k]) begin
            queued = 1;
            expect_record(record_word0(6'd47, 4'(tag), BAD_REQUEST), 0, 0, 0, 0, seq_done[k], 1'b0, 1'b0, -1);
            next_tag_model = (next_tag_model + 1) % 16;
          end else if (!seq_rdata[k - 1][CORE_RESET] && !seq_rdata[k + 1][CORE_RESET]) begin
            fail($sformatf("%s %0d: push after reset %0d got ERROR between two reads of STATUS.core_reset clear", what, step, kind));
          end
        end else if (seq_addr[k] == ADDR_STATUS) begin
          if (seq_error[k])
            fail($sformatf("%s %0d: STATUS read %0d after reset %0d got ERROR", what, step, k, kind));
          else
            check_queue_status(seq_rdata[k], queued, $sformatf("%s %0d: STATUS read %0d after reset %0d", what, step, k, kind));
        end
      end
    end

    wait_ready(5000.0);
    for (k = 0; k < 12 && exp_head != exp_tail; k = k + 1) begin
      serve_quiet(3000.0);
      if (exp_head != exp_tail) begin
        if (!exp_capture[exp_head % EXP_MAX])
          fail($sformatf("%s %0d: no record for a request that is not a capture", what, step));
        pulse_smp_reset(RESET_MIN);
      end
    end
    if (exp_head != exp_tail)
      fail($sformatf("%s %0d: requests without their records", what, step));
    exp_head = exp_tail;
    expect_none(1500.0);
    check_quiet($sformatf("%s %0d (reset kind %0d)", what, step, kind));
  endtask

  // A reset in a search ends it without a record and leaves no valid L1 record. The engine must
  // then be idle, which the following full request checks with its own timing.
  task automatic search_reset_body(input integer kind, input integer request, input real cycles);
    reg [31:0] status;
    push_scenario(request);
    #(last_push_time + cycles * core_period + 0.001 * pick(12218) - $realtime);
    read_status(status);
    if (!status[BUSY_BIT] || !status[REQ_EMPTY] || status[RES_VALID] || !status[RECORD_VALID])
      fail($sformatf("STATUS %08h %0.0f core cycles into a one-bin search, expected the search running", status, cycles));
    apply_reset(kind);
    after_reset_body(kind, $rtoi(cycles), "reset in a search");
    ahb_expect(ADDR_IRQ_STATUS, (kind == 0) ? 32'h2 : 32'h0, "IRQ_STATUS after a reset in a search");
    if (kind == 0)
      ahb_write(ADDR_IRQ_STATUS, 32'h2);
  endtask

  // request queue crossing
  task automatic sweep_request_fifo_body(input integer kind, input integer steps, input real step_ns);
    integer k;
    real target;
    for (k = 0; k < steps; k = k + 1) begin
      sweep_push(push_word(6'd50, 1, 1'b0, 1'b0), BAD_REQUEST, kind);
      target = seq_done[0] + k * step_ns + 0.37 * (k % 5);
      if (target > $realtime)
        #(target - $realtime);
      apply_reset(kind);
      after_reset_body(kind, k, "request queue sweep");
    end
  endtask

  // lone push
  task automatic sweep_push_body(input [31:0] value, input [3:0] status, input integer kind);
    seq_clear;
    seq_write_word(ADDR_REQ_PUSH, value);
    bus_call(1'b0);
    if (seq_error[0]) begin
      fail($sformatf("sweep push of %08h got ERROR", value));
    end else begin
      if (kind == 1)
        expect_record(record_word0(value[16] ? 6'd0 : value[5:0], 4'(next_tag_model), status), 0, 0, 0, 0, seq_done[0], value[16], 1'b0, -1);
      next_tag_model = (next_tag_model + 1) % 16;
    end
  endtask

  // result queue crossing
  task automatic sweep_result_fifo_body(input integer kind, input integer steps);
    integer k;
    real latency;
    real target;
    real start;
    ahb_write(ADDR_IRQ_ENABLE, 32'h1);
    sweep_push(push_word(6'd51, 1, 1'b0, 1'b0), BAD_REQUEST, 1);
    start = seq_done[0];
    if (!irq)
      @(posedge irq);
    latency = $realtime - start;
    serve(10000.0);
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
    for (k = 0; k < steps; k = k + 1) begin
      sweep_push(push_word(6'd52, 1, 1'b0, 1'b0), BAD_REQUEST, kind);
      target = seq_done[0] + latency - k * 0.75 * AHB_PERIOD + 0.29 * (k % 7);
      if (target > $realtime)
        #(target - $realtime);
      apply_reset(kind);
      after_reset_body(kind, k, "result queue sweep");
    end
  endtask

  // capture command crossing
  task automatic sweep_capture_command_body(input integer kind, input integer steps, input real step_ns);
    integer k;
    real target;
    for (k = 0; k < steps; k = k + 1) begin
      sweep_push(push_word(6'd0, 1, 1'b0, 1'b1), SAMPLE_RESET, kind);
      target = seq_done[0] + k * step_ns + 0.41 * (k % 3);
      if (target > $realtime)
        #(target - $realtime);
      apply_reset(kind);
      after_reset_body(kind, k, "capture command sweep");
    end
  endtask

  // first access after a reset
  task automatic first_cycle_access_body(input reg now, input string domain);
    integer tag;
    reg reset_before;
    reg reset_after;
    tag = next_tag_model;
    seq_clear;
    seq_read_word(ADDR_STATUS);
    seq_write_word(ADDR_REQ_PUSH, push_word(6'd45, 1, 1'b0, 1'b0));
    seq_read_word(ADDR_STATUS);
    seq_read_word(ADDR_ID);
    bus_call(now);
    reset_before = seq_rdata[0][CORE_RESET];
    reset_after = seq_rdata[2][CORE_RESET];
    if (seq_error[0] || seq_error[2] || seq_error[3])
      fail($sformatf("STATUS or ID read in the first cycle after the %s reset got ERROR", domain));
    if (domain == "fabric") begin
      check_queue_status(seq_rdata[0], 0, "first STATUS read after a fabric reset");
      check_queue_status(seq_rdata[2], seq_error[1] ? 0 : 1, "STATUS read after the first push after a fabric reset");
    end
    if (seq_error[1])
      note($sformatf("push in the first cycle after the %s reset: ERROR, STATUS before %08h, after %08h", domain, seq_rdata[0], seq_rdata[2]));
    else
      note($sformatf("push in the first cycle after the %s reset: OKAY, STATUS before %08h, after %08h", domain, seq_rdata[0], seq_rdata[2]));
    if (!seq_error[1]) begin
      expect_record(record_word0(6'd45, 4'(tag), BAD_REQUEST), 0, 0, 0, 0, seq_done[1], 1'b0, 1'b0, -1);
      next_tag_model = (next_tag_model + 1) % 16;
      if (reset_before && reset_after)
        fail($sformatf("push after the %s reset got OKAY between two reads of STATUS.core_reset set", domain));
    end else if (!reset_before && !reset_after) begin
      fail($sformatf("push after the %s reset got ERROR between two reads of STATUS.core_reset clear", domain));
    end
  endtask

  task automatic check_core_errors_body(input string when);
    seq_clear;
    seq_write_word(ADDR_REQ_PUSH, push_word(6'd40, 1, 1'b0, 1'b0));
    seq_read_word(ADDR_RES_WORD0);
    seq_read_word(ADDR_RES_WORD0 + 12'h10);
    seq_write_word(ADDR_RES_POP, 32'h0);
    seq_read_word(ADDR_ID);
    seq_write_word(ADDR_OFFSET, 32'h0000_1234);
    seq_read_word(ADDR_OFFSET);
    seq_read_word(ADDR_STATUS);
    seq_read_word(ADDR_RES_POP);
    bus_call(1'b0);
    if (!seq_error[0] || !seq_error[1] || !seq_error[2] || !seq_error[3])
      fail($sformatf("%s: REQ_PUSH, RES_WORD0, RES_WORD4, RES_POP responses %0d%0d%0d%0d, expected ERROR",
                     when, seq_error[0], seq_error[1], seq_error[2], seq_error[3]));
    if (seq_error[4] || seq_error[5] || seq_error[6] || seq_error[7] || seq_error[8])
      fail($sformatf("%s: ID, OFFSET, STATUS or RES_POP read got ERROR", when));
    if (seq_rdata[6] != 32'h1234)
      fail($sformatf("%s: OFFSET read %08h after writing 1234", when, seq_rdata[6]));
    ahb_write(ADDR_OFFSET, 32'h0);
  endtask

  // record unread, capture pending, requests queued
  task automatic mid_traffic_body;
    push_made_ok(push_word(6'd40, 1, 1'b0, 1'b0), BAD_REQUEST);
    idle_cycles(40);
    push_made_ok(push_word(6'd0, 1, 1'b0, 1'b1), SAMPLE_RESET);
    push_made_ok(push_word(6'd7, 2, 1'b1, 1'b0), NO_RECORD);
    push_made_ok(push_word(6'd0, 3, 1'b0, 1'b0), BAD_REQUEST);
    idle_cycles(20 + pick(20));
  endtask

  task automatic test_reset_core;
    reg [31:0] status;
    load_scenario("workload");
    power_on(200, 1'b0);
    watchdog_ns = 3.0 * MS;

    // accesses during a long core reset
    ahb_write(ADDR_IRQ_ENABLE, 32'h2);
    rst_core_n = 1'b0;
    #(400.0);
    read_status(status);
    if (!status[CORE_RESET])
      fail($sformatf("STATUS.core_reset clear 400 ns into a core reset (%08h)", status));
    check_core_errors("during a core reset");
    #(600.0);
    rst_core_n = 1'b1;
    wait_ready(3000.0);
    ahb_expect(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a core reset");
    idle_cycles(3);
    if (!irq)
      fail("irq low with IRQ_ENABLE[1] and IRQ_STATUS[1] set");
    ahb_write(ADDR_IRQ_STATUS, 32'h2);
    idle_cycles(3);
    if (irq)
      fail("irq still high after IRQ_STATUS[1] was cleared");
    ahb_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after the clear");
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);

    // core reset in mid-traffic
    mid_traffic;
    #(0.001 * pick(12218));
    pulse_core_reset(RESET_MIN);
    forget_pending;
    first_cycle_access(1'b0, "core");
    wait_ready(5000.0);
    serve(20000.0);
    expect_none(3000.0);
    check_quiet("after the core reset in mid-traffic");
    full_request("full request after the core reset");

    // sweeps and random rounds
    sweep_request_fifo(0, 12, core_period);
    sweep_result_fifo(0, 12);
    sweep_capture_command(0, 12, core_period);
    sweep_request_fifo(3, 8, core_period);
    random_phase(8);
  endtask

  task automatic test_reset_smp;
    integer one;
    reg [31:0] status;
    real push_time;
    load_scenario("workload");
    power_on(200, 1'b1);
    watchdog_ns = 8.0 * MS;
    one = find_search(1);

    // valid record, then no strobe
    push_made_ok(push_word(6'd0, 1, 1'b0, 1'b1), CAPTURED);
    wait_strobe(20000.0);
    epoch_enable = 1'b0;
    serve(1.2 * MS);

    // long sample reset
    rst_smp_n = 1'b0;
    #(500.0);
    read_status(status);
    if (!status[SMP_RESET])
      fail($sformatf("STATUS.smp_reset clear 500 ns into a sample reset (%08h)", status));
    rst_smp_n = 1'b1;
    wait_ready(3000.0);

    // sample reset with an L5 window pending
    push_made_ok(push_word(6'd41, 1, 1'b0, 1'b0), BAD_REQUEST);
    push_first_detection(one, SAMPLE_RESET);
    push_time = last_push_time;
    push_made_ok(push_word(6'd42, 1, 1'b0, 1'b0), BAD_REQUEST);
    push_made_ok(push_word(6'd43, 1, 1'b0, 1'b0), BAD_REQUEST);
    #(push_time + (CODE_BUDGET + BIN_BUDGET + 8000.0) * core_period + 0.001 * pick(24414) - $realtime);
    pulse_smp_reset(RESET_MIN);
    first_cycle_access(1'b0, "sample");
    wait_ready(3000.0);
    serve(50000.0);
    check_quiet("after the sample reset in mid-traffic");

    // core reset while the L1 correlator prepares its code
    search_reset(0, one, 3000.0);
    full_request("full request after a core reset in a search");

    // sweeps and random rounds
    sweep_capture_command(1, 16, SMP_PERIOD / 2.0);
    sweep_capture_command(3, 8, core_period);
    sweep_result_fifo(3, 6);
    random_phase(8);

    // captures cut at completion
    capture_completion_cut(-1, 1'b0);
    capture_completion_cut(2, 1'b1);
  endtask

  // A sample reset at the end of a capture allows either record, but exactly one.
  task automatic capture_completion_cut_body(input integer cycles_after, input reg search);
    real last_sample;
    real target;
    integer request;
    push_made_ok(push_word(6'd0, 1, 1'b0, 1'b1), CAPTURED);
    exp_either[(exp_tail - 1) % EXP_MAX] = 1'b1;
    resume_strobes(200);
    wait_strobe(20000.0);
    epoch_enable = 1'b0;
    last_sample = strobe_time[strobe_serial % 1024] + 1023.0 * 40.0 * SMP_PERIOD;
    target = last_sample + cycles_after * SMP_PERIOD + 3.0;
    #(target - $realtime);
    pulse_smp_reset(RESET_MIN);
    serve(20000.0);
    check_quiet($sformatf("capture cut %0d cycles after its last sample", cycles_after));
    if (search) begin
      request = find_search(1);
      if (record_epoch != 0)
        push_scenario(request);
      else
        push_made_ok(request_word(request, 0), NO_RECORD);
      serve(0.5 * MS);
      check_quiet("search after the cut capture");
    end
  endtask

  task automatic test_reset_ahb;
    integer k;
    load_scenario("workload");
    power_on(200, 1'b0);
    watchdog_ns = 3.0 * MS;

    // fabric reset in mid-traffic
    ahb_write(ADDR_IRQ_ENABLE, 32'h3);
    ahb_write(ADDR_OFFSET, 32'h0000_0ABC);
    mid_traffic;
    #(0.001 * pick(20000));
    rst_ahb_n = 1'b0;
    irq_enable_model = 2'b00;
    irq_enable_time = $realtime;
    forget_pending;
    next_tag_model = 0;

    // transfers during the reset
    seq_clear;
    seq_write_word(ADDR_REQ_PUSH, push_word(6'd46, 1, 1'b0, 1'b0));
    seq_write_word(ADDR_OFFSET, 32'h0000_0555);
    bus_call(1'b0);
    #(RESET_MIN - 2.0 * AHB_PERIOD);
    release_ahb_reset;

    first_cycle_access(1'b1, "fabric");
    ahb_expect(ADDR_OFFSET, 32'h0, "OFFSET after a fabric reset");
    ahb_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a fabric reset");
    wait_ready(5000.0);
    serve(20000.0);
    expect_none(3000.0);
    check_quiet("after the fabric reset in mid-traffic");
    full_request("full request after the fabric reset");

    // fabric reset within a sequence
    seq_clear;
    repeat (12) seq_read_word(ADDR_STATUS);
    fork
      begin
        #(5.0 * AHB_PERIOD + 3.3);
        pulse_ahb_reset(RESET_MIN);
      end
    join_none
    bus_call(1'b0);
    #(RESET_MIN);
    forget_pending;
    next_tag_model = 0;
    wait_ready(5000.0);
    check_quiet("after a fabric reset during a transfer");

    // fabric resets after the engine has taken requests
    for (k = 1; k <= 4; k = k + 1) begin
      repeat (k + 1) push_made_ok(push_word(6'(48 + k), 1, 1'b0, 1'b0), BAD_REQUEST);
      serve(20000.0);
      #(0.001 * pick(20000));
      apply_reset(2);
      after_reset_body(2, k, "fabric reset after traffic");
    end

    sweep_request_fifo(2, 10, 0.7 * AHB_PERIOD);
    sweep_result_fifo(2, 12);
    sweep_capture_command(2, 8, core_period);
    sweep_request_fifo(3, 12, core_period);
    sweep_result_fifo(3, 10);
    sweep_capture_command(3, 10, SMP_PERIOD / 2.0);
    random_phase(8);
  endtask

  task automatic test_timeouts;
    integer one;
    real push_time;
    real elapsed;
    load_scenario("workload");
    power_on(200, 1'b1);
    watchdog_ns = 9.0 * MS;
    one = find_search(1);
    if (one < 0) begin
      fail("bench: workload has no one-bin search without L5");
      finish_run;
    end

    // valid record, then no strobe
    push_made_ok(push_word(6'd0, 1, 1'b0, 1'b1), CAPTURED);
    wait_strobe(20000.0);
    epoch_enable = 1'b0;
    serve(1.2 * MS);

    // sample domain held in reset
    rst_smp_n = 1'b0;
    push_first_detection(one, SAMPLE_RESET);
    serve(1.0 * MS);
    rst_smp_n = 1'b1;
    wait_ready(3000.0);

    // window without an L5 count
    push_first_detection(one, L5_TIMEOUT);
    push_time = last_push_time;
    serve(2.0 * MS);
    elapsed = $realtime - push_time;
    if (elapsed < 1.25 * MS || elapsed > 1.25 * MS + (CODE_BUDGET + BIN_BUDGET + 8000.0) * core_period)
      fail($sformatf("L5_TIMEOUT came %0.1f us after the push", elapsed / 1000.0));

    // fabric reset while the L1 correlator runs its first bin
    search_reset(2, one, 12000.0);

    // capture without a strobe
    push_made_ok(push_word(6'd0, 1, 1'b0, 1'b1), CAPTURE_TIMEOUT);
    push_time = last_push_time;
    serve(3.0 * MS);
    elapsed = $realtime - push_time;
    if (elapsed < 2.5 * MS || elapsed > 2.6 * MS)
      fail($sformatf("CAPTURE_TIMEOUT came %0.1f us after the push", elapsed / 1000.0));

    // capture in a sample reset
    rst_smp_n = 1'b0;
    push_made_ok(push_word(6'd0, 1, 1'b0, 1'b1), SAMPLE_RESET);
    serve(50000.0);
    rst_smp_n = 1'b1;
    wait_ready(3000.0);

    // search without a record
    push_made_ok(request_word(one, 0), NO_RECORD);
    serve(50000.0);

    // capture and search after the timeouts and the fabric reset
    full_request("full request after the timeouts");
  endtask

  task automatic test_ahb;
    integer k;
    integer address;
    integer size;
    reg [31:0] status;
    reg [31:0] value;
    reg refused;
    real pushed;
    load_scenario("workload");
    power_on(200, 1'b0);
    watchdog_ns = 1.0 * MS;

    // reset values
    seq_clear;
    seq_read_word(ADDR_ID);
    seq_read_word(ADDR_STATUS);
    seq_read_word(ADDR_IRQ_ENABLE);
    seq_read_word(ADDR_IRQ_STATUS);
    seq_read_word(ADDR_OFFSET);
    seq_read_word(ADDR_REQ_DOPPLER);
    seq_read_word(ADDR_REQ_THRESHOLD);
    seq_read_word(ADDR_REQ_PUSH);
    seq_read_word(ADDR_RES_POP);
    bus_call(1'b0);
    for (k = 0; k < 9; k = k + 1) begin
      value = (k == 0) ? ID_VALUE : (k == 1) ? 32'h2 : 32'h0;
      if (seq_error[k] || seq_rdata[k] !== value)
        fail($sformatf("reset value of 0x%03h: %08h (error %0d), expected %08h", seq_addr[k], seq_rdata[k], seq_error[k], value));
    end

    // reserved bits
    seq_clear;
    seq_write_word(ADDR_OFFSET, 32'hFFFF_FFFF);
    seq_read_word(ADDR_OFFSET);
    seq_write_word(ADDR_REQ_DOPPLER, 32'hFFFF_FFFF);
    seq_read_word(ADDR_REQ_DOPPLER);
    seq_write_word(ADDR_REQ_THRESHOLD, 32'hFFFF_FFFF);
    seq_read_word(ADDR_REQ_THRESHOLD);
    seq_write_word(ADDR_IRQ_ENABLE, 32'hFFFF_FFFC);
    seq_read_word(ADDR_IRQ_ENABLE);
    seq_write_word(ADDR_OFFSET, 32'h0000_2001);
    seq_write_word(ADDR_REQ_DOPPLER, 32'h0ABC_8001);
    seq_write_word(ADDR_REQ_THRESHOLD, 32'h0000_1555);
    seq_read_word(ADDR_OFFSET);
    seq_read_word(ADDR_REQ_DOPPLER);
    seq_read_word(ADDR_REQ_THRESHOLD);
    seq_read_word(ADDR_ID);
    seq_write_word(ADDR_IRQ_ENABLE, 32'h0);
    bus_call(1'b0);
    check_seq_read(1, 32'h0000_3FFF);
    check_seq_read(3, 32'h0FFF_FFFF);
    check_seq_read(5, 32'h0000_1FFF);
    check_seq_read(7, 32'h0000_0000);
    check_seq_read(11, 32'h0000_2001);
    check_seq_read(12, 32'h0ABC_8001);
    check_seq_read(13, 32'h0000_1555);
    check_seq_read(14, ID_VALUE);
    for (k = 0; k < seq_count; k = k + 1)
      if (seq_error[k])
        fail($sformatf("transfer %0d of the register sequence got ERROR", k));

    // read-only registers
    seq_clear;
    seq_write_word(ADDR_ID, 32'h0);
    seq_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    seq_write_word(ADDR_IRQ_STATUS, 32'h1);
    for (k = 0; k < 5; k = k + 1)
      seq_write_word(ADDR_RES_WORD0 + 12'(4 * k), 32'hFFFF_FFFF);
    seq_read_word(ADDR_ID);
    seq_read_word(ADDR_STATUS);
    seq_read_word(ADDR_IRQ_STATUS);
    bus_call(1'b0);
    for (k = 0; k < 8; k = k + 1)
      if (seq_error[k])
        fail($sformatf("write to read-only 0x%03h got ERROR", seq_addr[k]));
    check_seq_read(8, ID_VALUE);
    check_seq_read(9, 32'h2);
    check_seq_read(10, 32'h0);

    // unmapped addresses
    address = 0;
    while (address < 4096) begin
      seq_clear;
      while (seq_count < 48 && address < 4096) begin
        if (!mapped(12'(address))) begin
          seq_read_word(12'(address));
          seq_write_word(12'(address), 32'hFFFF_FFFF);
        end
        address = address + 4;
      end
      bus_call(1'b0);
      for (k = 0; k < seq_count; k = k + 1)
        if (!seq_error[k])
          fail($sformatf("%s of unmapped 0x%03h got OKAY", seq_write[k] ? "write" : "read", seq_addr[k]));
    end

    // unaligned addresses and sizes
    seq_clear;
    for (k = 1; k < 4; k = k + 1) begin
      seq_read_word(ADDR_OFFSET + 12'(k));
      seq_write_word(ADDR_OFFSET + 12'(k), 32'hFFFF_FFFF);
      seq_write_word(ADDR_REQ_PUSH + 12'(k), push_word(6'd44, 1, 1'b0, 1'b0));
      seq_read_word(ADDR_ID + 12'(k));
    end
    bus_call(1'b0);
    for (k = 0; k < seq_count; k = k + 1)
      if (!seq_error[k])
        fail($sformatf("%s of unaligned 0x%03h got OKAY", seq_write[k] ? "write" : "read", seq_addr[k]));
    for (size = 0; size < 8; size = size + 1) begin
      if (size != 2) begin
        seq_clear;
        for (k = 0; k < 14; k = k + 1) begin
          address = (k < 4) ? 4 * k : (k == 4) ? 12'h010 : (k < 8) ? 12'h020 + 4 * (k - 5) : 12'h040 + 4 * (k - 8);
          seq_add(1'b1, NONSEQ, 1'b0, 12'(address), 32'h0, 3'(size));
          seq_add(1'b1, NONSEQ, 1'b1, 12'(address), (address == 12'h028) ? push_word(6'd44, 1, 1'b0, 1'b0) : 32'hFFFF_FFFF, 3'(size));
        end
        bus_call(1'b0);
        for (k = 0; k < seq_count; k = k + 1)
          if (!seq_error[k])
            fail($sformatf("%s of 0x%03h with size %0d got OKAY", seq_write[k] ? "write" : "read", seq_addr[k], size));
      end
    end
    ahb_expect(ADDR_OFFSET, 32'h0000_2001, "OFFSET after refused writes");
    ahb_expect(ADDR_REQ_DOPPLER, 32'h0ABC_8001, "REQ_DOPPLER after refused writes");
    ahb_expect(ADDR_REQ_THRESHOLD, 32'h0000_1555, "REQ_THRESHOLD after refused writes");
    ahb_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after refused writes");
    check_quiet("after refused writes");

    // empty result queue
    seq_clear;
    for (k = 0; k < 5; k = k + 1)
      seq_read_word(ADDR_RES_WORD0 + 12'(4 * k));
    seq_write_word(ADDR_RES_POP, 32'h0);
    seq_read_word(ADDR_RES_POP);
    bus_call(1'b0);
    for (k = 0; k < 6; k = k + 1)
      if (!seq_error[k])
        fail($sformatf("%s of 0x%03h with an empty result queue got OKAY", seq_write[k] ? "write" : "read", seq_addr[k]));
    if (seq_error[6])
      fail("read of RES_POP got ERROR");

    // IDLE, BUSY and other slaves
    seq_clear;
    seq_add(1'b1, IDLE, 1'b0, ADDR_REQ_PUSH, 32'h0, 3'd2);
    seq_add(1'b1, NONSEQ, 1'b0, ADDR_ID, 32'h0, 3'd2);
    seq_add(1'b1, BUSY, 1'b0, ADDR_STATUS, 32'h0, 3'd2);
    seq_add(1'b1, SEQ, 1'b0, ADDR_STATUS, 32'h0, 3'd2);
    seq_add(1'b1, BUSY, 1'b1, ADDR_IRQ_ENABLE, 32'h3, 3'd2);
    seq_add(1'b1, SEQ, 1'b1, ADDR_IRQ_ENABLE, 32'h0, 3'd2);
    seq_add(1'b1, IDLE, 1'b1, ADDR_REQ_PUSH, push_word(6'd44, 1, 1'b0, 1'b0), 3'd2);
    seq_add(1'b0, NONSEQ, 1'b1, ADDR_REQ_PUSH, push_word(6'd44, 1, 1'b0, 1'b0), 3'd2);
    seq_other_waits[seq_count - 1] = 3;
    seq_add(1'b1, NONSEQ, 1'b1, ADDR_OFFSET, 32'h0000_0077, 3'd2);
    seq_add(1'b0, NONSEQ, 1'b0, ADDR_RES_POP, 32'h0, 3'd2);
    seq_other_waits[seq_count - 1] = 2;
    seq_add(1'b1, NONSEQ, 1'b0, ADDR_OFFSET, 32'h0, 3'd2);
    seq_add(1'b0, NONSEQ, 1'b1, ADDR_RES_POP, 32'h0, 3'd2);
    seq_add(1'b1, NONSEQ, 1'b0, ADDR_STATUS, 32'h0, 3'd2);
    bus_call(1'b0);
    for (k = 0; k < seq_count; k = k + 1)
      if (seq_sel[k] && seq_error[k])
        fail($sformatf("transfer %0d (type %0d to 0x%03h) got ERROR", k, seq_trans[k], seq_addr[k]));
    check_seq_read(1, ID_VALUE);
    check_seq_read(10, 32'h77);
    check_quiet("after IDLE, BUSY and other-slave transfers");

    // full queues
    ahb_write(ADDR_IRQ_ENABLE, 32'h1);
    seq_clear;
    for (k = 0; k < 4; k = k + 1)
      seq_write_word(ADDR_REQ_PUSH, push_word(6'(33 + k), 1, 1'b0, 1'b0));
    bus_call(1'b0);
    for (k = 0; k < 4; k = k + 1) begin
      if (seq_error[k])
        fail($sformatf("back-to-back push %0d got ERROR", k));
      expect_record(record_word0(6'(33 + k), 4'(next_tag_model), BAD_REQUEST), 0, 0, 0, 0, seq_done[k], 1'b0, 1'b0, -1);
      next_tag_model = (next_tag_model + 1) % 16;
    end
    wait_status(32'h0077_000F, (32'h1 << REQ_EMPTY) | (32'h1 << RES_VALID) | (32'h1 << RES_FULL) | 32'h0040_0000,
                20000.0, "four records and an empty request queue");
    if (!irq)
      fail("irq low with IRQ_ENABLE[0] and four records");
    for (k = 0; k < 5; k = k + 1)
      push_made_ok(push_word(6'(37 + k), 1 + k, k == 2, 1'b0), BAD_REQUEST);
    idle_cycles(40);
    read_status(status);
    if (!status[REQ_FULL] || status[18:16] != 3'd4 || !status[RES_FULL] || status[22:20] != 3'd4 || !status[BUSY_BIT])
      fail($sformatf("STATUS %08h, expected full queues and a busy engine", status));
    push_made(push_word(6'd60, 1, 1'b0, 1'b0), BAD_REQUEST, 1'b0, refused);
    if (!refused)
      fail("push into a full request queue got OKAY");
    idle_cycles(6);
    read_status(status);
    if (status[11:8] != 4'(next_tag_model))
      fail($sformatf("next_tag %0d after a refused push, expected %0d", status[11:8], next_tag_model));
    serve(20000.0);
    idle_cycles(4);
    if (irq)
      fail("irq high after the last record was popped");
    check_quiet("after the full queues");

    // pushes and pops meeting the engine
    for (k = 0; k < 14; k = k + 1) begin
      if (k % 3 == 2)
        push_made_ok(push_word(6'(1 + k), 1 + k % 8, k % 2 == 1, 1'b0), NO_RECORD);
      else
        push_made_ok(push_word(6'(k == 0 ? 0 : 40 + k), 1, 1'b0, 1'b0), BAD_REQUEST);
      if (k % 2 == 1)
        take_one(20000.0);
    end
    serve(20000.0);
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
    check_quiet("after pushes and pops meeting the engine");

    // request pickup time
    seq_clear;
    seq_write_word(ADDR_REQ_PUSH, push_word(6'd0, 1, 1'b0, 1'b1));
    bus_call(1'b0);
    pushed = seq_done[0];
    expect_record(record_word0(6'd0, 4'(next_tag_model), SAMPLE_RESET), 0, 0, 0, 0, pushed, 1'b1, 1'b0, -1);
    next_tag_model = (next_tag_model + 1) % 16;
    #(pushed + 6.0 * core_period + 6.0 * AHB_PERIOD + 3.0 * AHB_PERIOD - $realtime);
    seq_clear;
    seq_read_word(ADDR_STATUS);
    bus_call(1'b0);
    status = seq_rdata[0];
    if (status[18:16] != 3'd0 || !status[REQ_EMPTY] || !status[BUSY_BIT])
      fail($sformatf("STATUS %08h %0.0f ns after a capture push, expected the request taken and the engine busy",
                     status, seq_done[0] - pushed));
    expect_none(2000.0);
    pulse_smp_reset(RESET_MIN);
    serve(20000.0);
    check_quiet("after the capture ended by a sample reset");

    // core reset errors and interrupt
    rst_core_n = 1'b0;
    #(300.0);
    check_core_errors("during a core reset");
    rst_core_n = 1'b1;
    wait_ready(3000.0);
    ahb_expect(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a core reset");
    ahb_write(ADDR_IRQ_ENABLE, 32'h2);
    idle_cycles(3);
    if (!irq)
      fail("irq low with IRQ_ENABLE[1] and IRQ_STATUS[1]");
    seq_clear;
    seq_write_word(ADDR_IRQ_STATUS, 32'h1);
    seq_read_word(ADDR_IRQ_STATUS);
    seq_write_word(ADDR_IRQ_STATUS, 32'h2);
    seq_read_word(ADDR_IRQ_STATUS);
    bus_call(1'b0);
    check_seq_read(1, 32'h2);
    check_seq_read(3, 32'h0);
    idle_cycles(3);
    if (irq)
      fail("irq high after IRQ_STATUS[1] was cleared");
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);

    // first cycle after a fabric reset
    ahb_write(ADDR_OFFSET, 32'h0000_0123);
    #(0.001 * pick(20000));
    rst_ahb_n = 1'b0;
    irq_enable_model = 2'b00;
    irq_enable_time = $realtime;
    next_tag_model = 0;
    seq_clear;
    seq_write_word(ADDR_REQ_PUSH, push_word(6'd46, 1, 1'b0, 1'b0));
    seq_write_word(ADDR_OFFSET, 32'h0000_0555);
    bus_call(1'b0);
    #(RESET_MIN - 2.0 * AHB_PERIOD);
    release_ahb_reset;
    first_cycle_access(1'b1, "fabric");
    ahb_expect(ADDR_OFFSET, 32'h0, "OFFSET after a fabric reset");
    wait_ready(5000.0);
    serve(20000.0);
    check_quiet("after the fabric reset");

    // resets in test mode, which bypasses the synchronizers
    test_mode = 1'b1;
    #(4.0 * AHB_PERIOD);
    rst_smp_n = 1'b0;
    #(500.0);
    read_status(status);
    if (!status[SMP_RESET])
      fail($sformatf("STATUS.smp_reset clear during a sample reset in test mode (%08h)", status));
    rst_smp_n = 1'b1;
    #(500.0);
    read_status(status);
    if (status[SMP_RESET] || status[CORE_RESET])
      fail($sformatf("STATUS %08h after a sample reset in test mode", status));

    // Test mode and scan shift are entered only while every domain is in reset.
    rst_ahb_n = 1'b0;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    irq_enable_model = 2'b00;
    irq_enable_time = $realtime;
    #(RESET_MIN);
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (k = 0; k < 24; k = k + 1) begin
      @(negedge clk_ahb);
      scan_in = 8'(pick(256));
    end
    scan_en = 1'b0;
    #(2.0 * AHB_PERIOD);
    test_mode = 1'b0;
    scan_in = 8'h0;
    #(RESET_MIN);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    release_ahb_reset;
    forget_pending;
    next_tag_model = 0;
    wait_ready(3000.0);
    ahb_write(ADDR_IRQ_STATUS, 32'h2);
    ahb_expect(ADDR_ID, ID_VALUE, "ID after test mode");
    push_made_ok(push_word(6'd33, 1, 1'b0, 1'b0), BAD_REQUEST);
    serve(20000.0);
    check_quiet("after test mode");
    if (transfers_seen < 500)
      fail($sformatf("the monitor saw only %0d transfers", transfers_seen));
  endtask

  function automatic reg mapped(input [11:0] address);
    case (address)
      12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h020, 12'h024, 12'h028,
      12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  endfunction

  task automatic check_seq_read(input integer index, input [31:0] expected);
    if (seq_error[index] || seq_rdata[index] !== expected)
      fail($sformatf("read %0d of 0x%03h: %08h (error %0d), expected %08h", index, seq_addr[index], seq_rdata[index],
                     seq_error[index], expected));
  endtask

  // run
  initial begin
    integer seed;
    errors = 0;
    test_name = "none";
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    show_records = $test$plusargs("records");
    random_state = 32'h9E37_79B9 ^ seed ^ (test_name.len() << 20) ^ (test_name.len() > 6 ? test_name.getc(6) << 8 : 0);
    if (random_state == 0)
      random_state = 1;
    stream_pos = 0;
    epoch_enable = 1'b0;
    jump_pending = 1'b0;
    jump_target = 0;
    epoch_count = 0;
    last_strobe_time = 0.0;
    strobe_since_release = 1'b0;
    smp_release_time = 0.0;
    filler = 32'h1234_5678;
    strobe_serial = 0;
    epoch_ambiguous = 1'b0;
    smp_l1_data = 4'h0;
    smp_l1_valid = 1'b0;
    smp_l5_data = 4'h0;
    smp_l5_valid = 1'b0;
    smp_epoch = 1'b0;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_ahb_n = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'h3;
    ahb_hwdata = 32'h0;
    bus_start_now = 1'b0;
    bus_other_phase = 1'b0;
    bus_other_ready = 1'b1;
    seq_count = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    irq_enable_model = 2'b00;
    irq_enable_time = 0.0;
    monitor_on = 1'b0;
    monitor_active = 1'b0;
    monitor_waits = 0;
    monitor_extra = 0;
    monitor_error_first = 1'b0;
    ahb_release_cycles = 0;
    ahb_reset_cycles = 0;
    transfers_seen = 0;
    hrdata_cleared = 1'b0;
    exp_head = 0;
    exp_tail = 0;
    records_checked = 0;
    record_epoch = 0;
    next_tag_model = 0;
    last_push_time = 0.0;
    random_kind = 0;
    scenario = "none";
    #50;
    monitor_on = 1'b1;
    case (test_name)
      "workload": test_workload;
      "idle": test_idle;
      "reset_core": test_reset_core;
      "reset_smp": test_reset_smp;
      "reset_ahb": test_reset_ahb;
      "ahb": test_ahb;
      "timeouts": test_timeouts;
      "edges", "review", "random", "tone", "bad": test_scenario(test_name);
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run;
  end

endmodule
