module correlator #(
    parameter BAND      = 0,
    parameter FFT_WIDTH = 16
) (
    input                clk,
    input                rst_n,
    input                test_enable,
    input                clock_enable,
    input                cmd_valid,
    input         [1:0]  cmd_op,
    input         [5:0]  cmd_prn,
    input  signed [16:0] cmd_doppler,
    input         [2:0]  cmd_bin,
    input                cmd_first,
    output               busy,
    output               done,
    output               snap_rd_en,
    output        [9:0]  snap_rd_addr,
    input                snap_rd_grant,
    input         [7:0]  snap_rd_data,
    input                surf_rd_en,
    input         [8:0]  surf_rd_addr,
    output        [31:0] surf_rd_data
);

    localparam W = FFT_WIDTH;

    localparam [2:0] STATE_IDLE      = 3'd0;
    localparam [2:0] STATE_STEP      = 3'd1;
    localparam [2:0] STATE_LOAD      = 3'd2;
    localparam [2:0] STATE_TRANSFORM = 3'd3;
    localparam [2:0] STATE_FLUSH     = 3'd4;
    localparam [2:0] STATE_DONE      = 3'd5;

    // unit clock gate
    reg  busy_q;
    wire gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable | busy_q),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // sequencer
    reg [2:0] state;
    reg       op_bin;
    reg       done_q;
    reg       code_loading;
    reg [8:0] load_count;
    reg       run_valid;
    reg       reading;
    reg [8:0] read_count;
    reg       granted_1;
    reg       granted_2;

    wire       step_ready;
    wire       load_valid;
    wire       last_load = load_valid & (load_count == 9'd511);
    wire       engine_done;
    wire       pipes_idle;
    wire       start_bin = cmd_valid & ~busy_q & (cmd_op == 2'd1);
    wire       start_code = cmd_valid & ~busy_q & (cmd_op == 2'd0);
    wire       start = start_bin | start_code;
    wire       start_wipe = (state == STATE_STEP) & step_ready;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            busy_q <= 1'b0;
            done_q <= 1'b0;
            op_bin <= 1'b0;
            run_valid <= 1'b0;
        end else begin
            run_valid <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        busy_q <= 1'b1;
                        op_bin <= start_bin;
                        state <= start_bin ? STATE_STEP : STATE_LOAD;
                    end
                end
                STATE_STEP: begin
                    if (step_ready) begin
                        state <= STATE_LOAD;
                    end
                end
                STATE_LOAD: begin
                    if (last_load) begin
                        run_valid <= 1'b1;
                        state <= STATE_TRANSFORM;
                    end
                end
                STATE_TRANSFORM: begin
                    if (engine_done) begin
                        state <= STATE_FLUSH;
                    end
                end
                STATE_FLUSH: begin
                    if (pipes_idle) begin
                        done_q <= 1'b1;
                        state <= STATE_DONE;
                    end
                end
                // done cycle, then idle
                default: begin
                    done_q <= 1'b0;
                    busy_q <= 1'b0;
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    assign busy = busy_q;
    assign done = done_q;

    // load counts, snapshot requests and code chips
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_loading <= 1'b0;
            load_count <= 9'd0;
            reading <= 1'b0;
            read_count <= 9'd0;
            granted_1 <= 1'b0;
            granted_2 <= 1'b0;
        end else begin
            if (start_code) begin
                code_loading <= 1'b1;
            end else if (last_load) begin
                code_loading <= 1'b0;
            end

            if (start) begin
                load_count <= 9'd0;
            end else if (load_valid) begin
                load_count <= load_count + 9'd1;
            end

            if (start_wipe) begin
                reading <= 1'b1;
                read_count <= 9'd0;
            end else if (reading & snap_rd_grant) begin
                read_count <= read_count + 9'd1;
                if (read_count == 9'd511) begin
                    reading <= 1'b0;
                end
            end

            granted_1 <= reading & snap_rd_grant;
            granted_2 <= granted_1;
        end
    end

    assign snap_rd_en = reading;
    assign snap_rd_addr = {BAND[0], read_count};

    // Doppler step and wipe-off
    wire [31:0] step;
    wire        point_valid;
    wire [W-1:0] wipe_even_re;
    wire [W-1:0] wipe_even_im;
    wire [W-1:0] wipe_odd_re;
    wire [W-1:0] wipe_odd_im;

    doppler_step #(.BAND(BAND)) u_doppler_step (
        .clk       (gated_clk),
        .rst_n     (rst_n),
        .start     (start_bin),
        .frequency (cmd_doppler),
        .step      (step),
        .ready     (step_ready)
    );

    nco #(.FFT_WIDTH(W)) u_nco (
        .clk          (gated_clk),
        .rst_n        (rst_n),
        .start        (start_wipe),
        .step         (step),
        .sample_valid (granted_2),
        .sample_byte  (snap_rd_data),
        .point_valid  (point_valid),
        .even_re      (wipe_even_re),
        .even_im      (wipe_even_im),
        .odd_re       (wipe_odd_re),
        .odd_im       (wipe_odd_im)
    );

    // code samples, +-2^(W-2) in the real part, L5 samples 512 and up are zero
    wire chip_even;
    wire chip_odd;
    wire code_zero = (BAND != 0) & load_count[8];

    code_gen #(.BAND(BAND)) u_code_gen (
        .clk       (gated_clk),
        .rst_n     (rst_n),
        .start     (start_code),
        .prn       (cmd_prn),
        .advance   (code_loading),
        .chip_even (chip_even),
        .chip_odd  (chip_odd)
    );

    wire [W-1:0] code_even_re = {chip_even & ~code_zero, ~code_zero, {(W-2){1'b0}}};
    wire [W-1:0] code_odd_re = {chip_odd & ~code_zero, ~code_zero, {(W-2){1'b0}}};

    assign load_valid = op_bin ? point_valid : code_loading;

    // transform
    wire         code_read_enable;
    wire [8:0]   code_read_addr;
    wire [31:0]  code_read_data;
    wire         result_valid;
    wire         result_inverse;
    wire [8:0]   result_index;
    wire [W-1:0] result_low_re;
    wire [W-1:0] result_low_im;
    wire [W-1:0] result_high_re;
    wire [W-1:0] result_high_im;
    wire         unused_engine_busy;

    fft_engine #(.FFT_WIDTH(W)) u_fft (
        .clk              (gated_clk),
        .rst_n            (rst_n),
        .load_valid       (load_valid),
        .load_index       (load_count),
        .load_even_re     (op_bin ? wipe_even_re : code_even_re),
        .load_even_im     (op_bin ? wipe_even_im : {W{1'b0}}),
        .load_odd_re      (op_bin ? wipe_odd_re : code_odd_re),
        .load_odd_im      (op_bin ? wipe_odd_im : {W{1'b0}}),
        .run_valid        (run_valid),
        .run_passes       (op_bin ? 3'b111 : 3'b001),
        .busy             (unused_engine_busy),
        .run_done         (engine_done),
        .code_read_enable (code_read_enable),
        .code_read_addr   (code_read_addr),
        .code_read_data   (code_read_data),
        .result_valid     (result_valid),
        .result_inverse   (result_inverse),
        .result_index     (result_index),
        .result_low_re    (result_low_re),
        .result_low_im    (result_low_im),
        .result_high_re   (result_high_re),
        .result_high_im   (result_high_im)
    );

    // code half-spectrum from the last forward stage, bin bitrev(2 * index) and 512 above it
    wire [15:0] low_re_word;
    wire [15:0] low_im_word;
    wire [15:0] high_re_word;

    sign_extend #(.IN_WIDTH(W), .OUT_WIDTH(16)) u_extend_low_re (
        .value    (result_low_re),
        .extended (low_re_word)
    );

    sign_extend #(.IN_WIDTH(W), .OUT_WIDTH(16)) u_extend_low_im (
        .value    (result_low_im),
        .extended (low_im_word)
    );

    sign_extend #(.IN_WIDTH(W), .OUT_WIDTH(16)) u_extend_high_re (
        .value    (result_high_re),
        .extended (high_re_word)
    );

    wire [8:0] code_bin = {result_index[0], result_index[1], result_index[2], result_index[3], result_index[4],
                           result_index[5], result_index[6], result_index[7], result_index[8]};

    reg        code_write_enable;
    reg [8:0]  code_write_addr;
    reg [31:0] code_write_data;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_write_enable <= 1'b0;
        end else begin
            code_write_enable <= result_valid & ~result_inverse & ~op_bin;
        end
    end

    always @(posedge gated_clk) begin
        code_write_addr <= code_bin;
        code_write_data <= (result_index == 9'd0) ? {high_re_word, low_re_word} : {low_im_word, low_re_word};
    end

    sram_512x32 u_code_mem (
        .clk          (gated_clk),
        .write_enable (code_write_enable),
        .write_mask   (4'hf),
        .write_addr   (code_write_addr),
        .write_data   (code_write_data),
        .read_enable  (code_read_enable),
        .read_addr    (code_read_addr),
        .read_data    (code_read_data)
    );

    // lag power
    wire        lag_valid = result_valid & result_inverse & op_bin;
    wire        power_valid;
    wire [12:0] power_low;
    wire        power_busy;

    lag_power #(.FFT_WIDTH(W)) u_power_low (
        .clk       (gated_clk),
        .rst_n     (rst_n),
        .in_valid  (lag_valid),
        .in_re     (result_low_re),
        .in_im     (result_low_im),
        .out_valid (power_valid),
        .power     (power_low),
        .busy      (power_busy)
    );

    // surface
    wire        surface_write_enable;
    wire [3:0]  surface_write_mask;
    wire [8:0]  surface_write_addr;
    wire [31:0] surface_write_data;
    wire        surface_read_enable;
    wire [8:0]  surface_read_addr;
    wire        surface_idle;

    generate
        if (BAND == 0) begin : g_l1
            // lags k and k + 512 share word k, each field the largest power so far with its bin
            wire [12:0] power_high;
            wire        unused_high_valid;
            wire        unused_high_busy;
            reg  [2:0]  bin_q;
            reg         first_q;
            reg         update_read_enable;
            reg  [8:0]  update_read_addr;
            reg         update_write_enable;
            reg  [8:0]  update_write_addr;
            reg  [31:0] update_write_data;

            lag_power #(.FFT_WIDTH(W)) u_power_high (
                .clk       (gated_clk),
                .rst_n     (rst_n),
                .in_valid  (lag_valid),
                .in_re     (result_high_re),
                .in_im     (result_high_im),
                .out_valid (unused_high_valid),
                .power     (power_high),
                .busy      (unused_high_busy)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    bin_q <= 3'd0;
                    first_q <= 1'b0;
                    update_read_enable <= 1'b0;
                    update_write_enable <= 1'b0;
                    update_write_addr <= 9'd0;
                end else begin
                    if (start) begin
                        bin_q <= cmd_bin;
                        first_q <= cmd_first;
                    end
                    update_read_enable <= lag_valid;
                    update_write_enable <= power_valid;
                    if (start) begin
                        update_write_addr <= 9'd0;
                    end else if (update_write_enable) begin
                        update_write_addr <= update_write_addr + 9'd1;
                    end
                end
            end

            // the stored word arrives with the powers of its two lags
            wire [31:0] stored = surf_rd_data;
            wire        replace_low = first_q | (power_low > stored[12:0]);
            wire        replace_high = first_q | (power_high > stored[28:16]);

            always @(posedge gated_clk) begin
                update_read_addr <= result_index;
                update_write_data[15:0] <= replace_low ? {bin_q, power_low} : stored[15:0];
                update_write_data[31:16] <= replace_high ? {bin_q, power_high} : stored[31:16];
            end

            assign surface_write_enable = update_write_enable;
            assign surface_write_mask = 4'hf;
            assign surface_write_addr = update_write_addr;
            assign surface_write_data = update_write_data;
            assign surface_read_enable = busy_q ? update_read_enable : surf_rd_en;
            assign surface_read_addr = busy_q ? update_read_addr : surf_rd_addr;
            assign surface_idle = ~update_write_enable;
        end else begin : g_l5
            // L5 lag l in word l mod 256, half l div 256, written straight from the power register with the mask
            reg  [8:0]   write_count;
            wire [3:0]   unused_command = {cmd_bin, cmd_first};
            wire [W-1:0] unused_high_im = result_high_im;

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_count <= 9'd0;
                end else if (start) begin
                    write_count <= 9'd0;
                end else if (power_valid) begin
                    write_count <= write_count + 9'd1;
                end
            end

            assign surface_write_enable = power_valid;
            assign surface_write_mask = write_count[8] ? 4'b1100 : 4'b0011;
            assign surface_write_addr = write_count;
            assign surface_write_data = {3'b000, power_low, 3'b000, power_low};
            assign surface_read_enable = surf_rd_en;
            assign surface_read_addr = surf_rd_addr;
            assign surface_idle = 1'b1;
        end
    endgenerate

    surface_ram #(.BAND(BAND)) u_surface (
        .clk          (gated_clk),
        .write_enable (surface_write_enable),
        .write_mask   (surface_write_mask),
        .write_addr   (surface_write_addr),
        .write_data   (surface_write_data),
        .read_enable  (surface_read_enable),
        .read_addr    (surface_read_addr),
        .read_data    (surf_rd_data)
    );

    assign pipes_idle = ~power_busy & surface_idle & ~code_write_enable;

endmodule
