module scheduler #(
    /* verilator lint_off UNUSEDPARAM */
    parameter FFT_WIDTH = 16
    /* verilator lint_on UNUSEDPARAM */
) (
    input clk,
    input rst_n,
    input req_valid,
    input [69:0] req_data,
    output reg req_pop,
    input res_ready,
    output reg res_push,
    output [159:0] res_data,
    output reg busy,
    output reg record_valid,
    output reg corr_l1_clock_enable,
    output reg corr_l1_cmd_valid,
    output [1:0] corr_l1_cmd_op,
    output [5:0] corr_l1_cmd_prn,
    output signed [16:0] corr_l1_cmd_doppler,
    output [2:0] corr_l1_cmd_bin,
    output corr_l1_cmd_first,
    input corr_l1_busy,
    input corr_l1_done,
    output corr_l1_surf_rd_en,
    output [8:0] corr_l1_surf_rd_addr,
    input [31:0] corr_l1_surf_rd_data,
    output reg corr_l5_clock_enable,
    output reg corr_l5_cmd_valid,
    output [1:0] corr_l5_cmd_op,
    output [5:0] corr_l5_cmd_prn,
    output signed [16:0] corr_l5_cmd_doppler,
    output [2:0] corr_l5_cmd_bin,
    output corr_l5_cmd_first,
    input corr_l5_busy,
    input corr_l5_done,
    output corr_l5_surf_rd_en,
    output [8:0] corr_l5_surf_rd_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input [31:0] corr_l5_surf_rd_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg cap_cmd_toggle,
    output reg [1:0] cap_cmd_kind,
    output [13:0] cap_cmd_start,
    output reg [1:0] cap_cmd_id,
    input cap_done_toggle,
    input [1:0] cap_done_id,
    input [1:0] cap_done_status,
    input [15:0] cap_done_epoch,
    input smp_in_reset,
    output combine_start,
    output combine_window,
    output [9:0] combine_lag,
    output [13:0] combine_count,
    input combine_done,
    input combine_read_enable,
    input [8:0] combine_l1_read_addr,
    input [7:0] combine_l5_read_addr,
    output [25:0] combine_l1_read_power,
    output [25:0] combine_l5_read_power,
    output combine_select,
    input combine_second_valid,
    input combine_selected_window,
    input [13:0] combine_selected_power,
    input [13:0] combine_selected_position,
    input [9:0] combine_selected_l1_lag,
    input [12:0] combine_selected_l1_power,
    input [12:0] combine_selected_l5_power
);

    localparam [4:0] IDLE = 5'd0;
    localparam [4:0] DECODE = 5'd1;
    localparam [4:0] CODE_CMD = 5'd2;
    localparam [4:0] CODE_WAIT = 5'd3;
    localparam [4:0] BIN_CMD = 5'd4;
    localparam [4:0] BIN_WAIT = 5'd5;
    localparam [4:0] SCAN = 5'd6;
    localparam [4:0] SCAN_END = 5'd7;
    localparam [4:0] DOPPLER = 5'd8;
    localparam [4:0] START_SCALE = 5'd9;
    localparam [4:0] START_OFFSET = 5'd10;
    localparam [4:0] START_CARRY = 5'd11;
    localparam [4:0] START_WRAP = 5'd12;
    localparam [4:0] CAPTURE_ARM = 5'd13;
    localparam [4:0] CAPTURE_FLIP = 5'd14;
    localparam [4:0] CAPTURE_WAIT = 5'd15;
    localparam [4:0] CANCEL_ARM = 5'd16;
    localparam [4:0] CANCEL_FLIP = 5'd17;
    localparam [4:0] CANCEL_WAIT = 5'd18;
    localparam [4:0] L5_CMD = 5'd19;
    localparam [4:0] L5_WAIT = 5'd20;
    localparam [4:0] COMBINE = 5'd21;
    localparam [4:0] COMBINE_WAIT = 5'd22;
    localparam [4:0] RECORD_WAIT = 5'd23;
    localparam [4:0] RECORD_WRITE = 5'd24;

    localparam [3:0] DETECTED = 4'd0;
    localparam [3:0] CONFIRMED = 4'd1;
    localparam [3:0] NO_DETECTION = 4'd2;
    localparam [3:0] L5_TIMEOUT = 4'd3;
    localparam [3:0] CAPTURED = 4'd4;
    localparam [3:0] CAPTURE_TIMEOUT = 4'd5;
    localparam [3:0] SAMPLE_RESET = 4'd6;
    localparam [3:0] NO_RECORD = 4'd7;
    localparam [3:0] BAD_REQUEST = 4'd8;

    localparam [1:0] KIND_RECORD = 2'd0;
    localparam [1:0] KIND_WINDOW = 2'd1;
    localparam [1:0] KIND_CANCEL = 2'd2;

    // 2.5 ms and 1.25 ms of core cycles, counted down to zero
    localparam [17:0] L1_CAPTURE_LIMIT = 18'd204599;
    localparam [17:0] L5_CAPTURE_LIMIT = 18'd102299;

    reg [4:0] state;
    reg [4:0] next_state;

    // request fields
    reg [5:0] req_prn;
    reg [2:0] req_bins_last;
    reg req_l5;
    reg req_capture;
    reg [3:0] req_tag;
    reg signed [15:0] req_first;
    reg [11:0] req_step;
    reg [12:0] req_threshold;
    reg signed [13:0] req_offset;

    // search state
    reg l1_code_pending;
    reg l5_code_pending;
    reg signed [16:0] frequency;
    reg frequency_carry;
    reg frequency_pending;
    reg [2:0] bin;
    reg first_hit;
    reg first_detected;
    reg second_detected;
    reg window;
    reg [15:0] start_work;
    reg start_carry;
    reg [13:0] window_start;
    reg [15:0] l1_epoch;
    reg [15:0] window0_epoch;
    reg [15:0] window1_epoch;

    // detections, detection 1 doubles as the running best of a scan pass
    reg [9:0] det0_lag;
    reg [12:0] det0_power;
    reg [2:0] det0_bin;
    reg signed [16:0] det0_doppler;
    reg [9:0] det1_lag;
    reg [12:0] det1_power;
    reg [2:0] det1_bin;
    reg signed [16:0] det1_doppler;

    // capture crossing
    reg done_seen;
    reg [17:0] wait_count;
    reg wait_expired;

    // result records
    reg [3:0] result_status;
    reg record_index;

    wire prn_ok = (req_data[5:0] != 6'd0) && (!req_data[5] || (req_data[4:0] == 5'd0));
    wire completion = (cap_done_toggle != done_seen) && !smp_in_reset && (cap_done_id == cap_cmd_id);
    wire capture_complete = completion && (cap_done_status == 2'd0);
    wire [9:0] window_lag = window ? det1_lag : det0_lag;

    // scan pipeline
    reg scan_pass;
    reg scan_read;
    reg [8:0] scan_addr;
    reg scan_fetch1;
    reg scan_fetch2;
    reg [8:0] scan_word;
    reg scan_found;
    reg scan_a_valid;
    reg [15:0] scan_a_low;
    reg [15:0] scan_a_high;
    reg [8:0] scan_a_word;
    reg [9:0] scan_a_distance;
    reg scan_b_valid;
    reg [15:0] scan_b_low;
    reg [15:0] scan_b_high;
    reg [8:0] scan_b_word;
    reg scan_b_low_ok;
    reg scan_b_high_ok;
    reg scan_c_valid;
    reg scan_c_hit;
    reg [12:0] scan_c_power;
    reg [2:0] scan_c_bin;
    reg scan_c_upper;
    reg [8:0] scan_c_word;

    wire scan_idle = !scan_read && !scan_fetch1 && !scan_fetch2 && !scan_a_valid && !scan_b_valid && !scan_c_valid;

    // result records
    wire detection_record = (result_status == DETECTED) || (result_status == NO_DETECTION)
                         || (result_status == L5_TIMEOUT) || (result_status == SAMPLE_RESET && !req_capture);
    wire candidate_record = result_status == CONFIRMED;
    wire epoch_used = detection_record || candidate_record || (result_status == CAPTURED);
    wire second_record = ((result_status == DETECTED) && second_detected)
                      || (candidate_record && combine_second_valid);
    wire detection_select = (result_status == DETECTED) ? record_index : window;
    wire doppler_select = candidate_record ? combine_selected_window : detection_select;

    wire [5:0] record_prn = req_capture ? 6'd0 : req_prn;
    wire record_candidate = record_index && ((result_status == DETECTED) || candidate_record);
    wire record_last = record_index || !second_record;
    wire [15:0] record_l1_epoch = epoch_used ? l1_epoch : 16'd0;
    wire [16:0] selected_doppler = doppler_select ? det1_doppler : det0_doppler;
    wire [9:0] detection_lag = detection_select ? det1_lag : det0_lag;
    wire [12:0] detection_power = detection_select ? det1_power : det0_power;

    // next state
    always @* begin
        next_state = state;
        case (state)
            DECODE:
                if (req_capture)
                    next_state = CAPTURE_ARM;
                else if (result_status == BAD_REQUEST || !record_valid)
                    next_state = RECORD_WAIT;
                else
                    next_state = CODE_CMD;
            CODE_CMD:
                if (!corr_l1_busy && !corr_l5_busy)
                    next_state = CODE_WAIT;
            CODE_WAIT:
                if ((!l1_code_pending || corr_l1_done) && (!l5_code_pending || corr_l5_done))
                    next_state = BIN_CMD;
            BIN_CMD:
                if (!corr_l1_busy)
                    next_state = BIN_WAIT;
            BIN_WAIT:
                if (corr_l1_done) begin
                    if (bin == req_bins_last)
                        next_state = SCAN;
                    else
                        next_state = BIN_CMD;
                end
            SCAN:
                if (scan_idle)
                    next_state = SCAN_END;
            SCAN_END:
                if (!scan_pass && first_hit)
                    next_state = SCAN;
                else
                    next_state = DOPPLER;
            DOPPLER:
                if (!frequency_pending && bin == 3'd7) begin
                    if (first_detected && req_l5)
                        next_state = START_SCALE;
                    else
                        next_state = RECORD_WAIT;
                end
            START_SCALE:
                next_state = START_OFFSET;
            START_OFFSET:
                next_state = START_CARRY;
            START_CARRY:
                next_state = START_WRAP;
            START_WRAP:
                next_state = CAPTURE_ARM;
            CAPTURE_ARM:
                if (smp_in_reset)
                    next_state = RECORD_WAIT;
                else
                    next_state = CAPTURE_FLIP;
            CAPTURE_FLIP:
                next_state = CAPTURE_WAIT;
            CAPTURE_WAIT:
                if (smp_in_reset)
                    next_state = RECORD_WAIT;
                else if (capture_complete) begin
                    if (req_capture)
                        next_state = RECORD_WAIT;
                    else
                        next_state = L5_CMD;
                end else if (wait_expired)
                    next_state = CANCEL_ARM;
            CANCEL_ARM:
                next_state = CANCEL_FLIP;
            CANCEL_FLIP:
                next_state = CANCEL_WAIT;
            CANCEL_WAIT:
                if (smp_in_reset || completion)
                    next_state = RECORD_WAIT;
            L5_CMD:
                if (!corr_l5_busy)
                    next_state = L5_WAIT;
            L5_WAIT:
                if (corr_l5_done)
                    next_state = COMBINE;
            COMBINE:
                next_state = COMBINE_WAIT;
            COMBINE_WAIT:
                if (combine_done) begin
                    if (!window && second_detected)
                        next_state = START_SCALE;
                    else
                        next_state = RECORD_WAIT;
                end
            RECORD_WAIT:
                if (res_ready)
                    next_state = RECORD_WRITE;
            RECORD_WRITE:
                if (!record_index && second_record)
                    next_state = RECORD_WAIT;
                else
                    next_state = IDLE;
            // idle and unused codes
            default:
                if (req_valid)
                    next_state = DECODE;
        endcase
    end

    wire enter_scan = ((state == BIN_WAIT) && corr_l1_done && (bin == req_bins_last))
                   || ((state == SCAN_END) && !scan_pass && first_hit);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            state <= IDLE;
        else
            state <= next_state;
    end

    // request intake: the request fields load only with a request at the queue's head, so that their 70
    // registers and their leaf gate hold still while the engine idles (0.57 mW of route11's 3.64 mW idle
    // standard-cell power went to them). No state reads them in IDLE.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_pop <= 1'b0;
            req_prn <= 6'd0;
            req_bins_last <= 3'd0;
            req_l5 <= 1'b0;
            req_capture <= 1'b0;
            req_tag <= 4'd0;
            req_first <= 16'sd0;
            req_step <= 12'd0;
            req_threshold <= 13'd0;
            req_offset <= 14'sd0;
        end else begin
            req_pop <= (state == IDLE) && req_valid;
            if ((state == IDLE) && req_valid) begin
                req_prn <= req_data[5:0];
                req_bins_last <= req_data[8:6];
                req_l5 <= req_data[9];
                req_capture <= req_data[10];
                req_tag <= req_data[14:11];
                req_first <= req_data[30:15];
                req_step <= req_data[42:31];
                req_threshold <= req_data[55:43];
                req_offset <= req_data[69:56];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            busy <= 1'b0;
        else if (state == IDLE)
            busy <= req_valid;
        else if (state == RECORD_WRITE)
            busy <= !record_index && second_record;
    end

    // correlator commands
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_l1_cmd_valid <= 1'b0;
            corr_l5_cmd_valid <= 1'b0;
            l1_code_pending <= 1'b0;
            l5_code_pending <= 1'b0;
        end else begin
            corr_l1_cmd_valid <= (state == CODE_CMD || state == BIN_CMD) && next_state != state;
            corr_l5_cmd_valid <= (state == CODE_CMD && next_state != state && req_l5) || (state == L5_CMD && next_state != state);
            if (state == DECODE) begin
                l1_code_pending <= 1'b1;
                l5_code_pending <= req_l5;
            end else begin
                if (corr_l1_done)
                    l1_code_pending <= 1'b0;
                if (corr_l5_done)
                    l5_code_pending <= 1'b0;
            end
        end
    end

    // the unit gates stay open while a correlator runs or its surface is read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_l1_clock_enable <= 1'b0;
            corr_l5_clock_enable <= 1'b0;
        end else begin
            corr_l1_clock_enable <= next_state == CODE_CMD || next_state == CODE_WAIT || next_state == BIN_CMD
                                 || next_state == BIN_WAIT || next_state == SCAN || next_state == SCAN_END
                                 || next_state == COMBINE || next_state == COMBINE_WAIT;
            corr_l5_clock_enable <= (next_state == CODE_CMD && req_l5)
                                 || (next_state == CODE_WAIT && l5_code_pending && !corr_l5_done)
                                 || next_state == L5_CMD || next_state == L5_WAIT
                                 || next_state == COMBINE || next_state == COMBINE_WAIT;
        end
    end

    assign corr_l1_cmd_op = {1'b0, state == BIN_WAIT};
    assign corr_l1_cmd_prn = req_prn;
    assign corr_l1_cmd_doppler = frequency;
    assign corr_l1_cmd_bin = bin;
    assign corr_l1_cmd_first = bin == 3'd0;

    assign corr_l5_cmd_op = {1'b0, state == L5_WAIT};
    assign corr_l5_cmd_prn = req_prn;
    assign corr_l5_cmd_doppler = window ? det1_doppler : det0_doppler;
    assign corr_l5_cmd_bin = 3'd0;
    assign corr_l5_cmd_first = 1'b1;

    // bin frequency, reused to find the Doppler of each detection
    // the step is added in two cycles, the upper bits in the cycle after the lower ones
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency <= 17'sd0;
            frequency_carry <= 1'b0;
            frequency_pending <= 1'b0;
            bin <= 3'd0;
        end else begin
            frequency_pending <= 1'b0;
            if ((state == DECODE) || (state == SCAN_END)) begin
                frequency <= {req_first[15], req_first};
                bin <= 3'd0;
            end else if (frequency_pending) begin
                frequency[16:9] <= frequency[16:9] + {5'd0, req_step[11:9]} + {7'd0, frequency_carry};
            end else if ((state == BIN_WAIT && corr_l1_done) || (state == DOPPLER && bin != 3'd7)) begin
                {frequency_carry, frequency[8:0]} <= {1'b0, frequency[8:0]} + {1'b0, req_step[8:0]};
                frequency_pending <= 1'b1;
                bin <= bin + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (state == DOPPLER && !frequency_pending) begin
            if (bin == det0_bin)
                det0_doppler <= frequency;
            if (bin == det1_bin)
                det1_doppler <= frequency;
        end
    end

    // surface scan, one word a cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_read <= 1'b0;
            scan_addr <= 9'd0;
            scan_fetch1 <= 1'b0;
            scan_fetch2 <= 1'b0;
            scan_a_valid <= 1'b0;
            scan_b_valid <= 1'b0;
            scan_c_valid <= 1'b0;
            scan_word <= 9'd0;
        end else begin
            if (enter_scan) begin
                scan_read <= 1'b1;
                scan_addr <= 9'd0;
            end else if (scan_read) begin
                if (scan_addr == 9'd511)
                    scan_read <= 1'b0;
                scan_addr <= scan_addr + 9'd1;
            end
            scan_fetch1 <= scan_read;
            scan_fetch2 <= scan_fetch1;
            scan_a_valid <= scan_fetch2;
            scan_b_valid <= scan_a_valid;
            scan_c_valid <= scan_b_valid;
            if (enter_scan)
                scan_word <= 9'd0;
            else if (scan_fetch2)
                scan_word <= scan_word + 9'd1;
        end
    end

    // stage a, the surface word and the distance of its lower lag from the first detection
    always @(posedge clk) begin
        if (scan_fetch2) begin
            scan_a_low <= corr_l1_surf_rd_data[15:0];
            scan_a_high <= corr_l1_surf_rd_data[31:16];
            scan_a_word <= scan_word;
            scan_a_distance <= {1'b0, scan_word} - det0_lag;
        end
    end

    // stage b, the second pass skips lags within 26 of the first detection
    wire [9:0] high_distance = {~scan_a_distance[9], scan_a_distance[8:0]};
    wire low_near = (scan_a_distance <= 10'd26) || (scan_a_distance >= 10'd998);
    wire high_near = (high_distance <= 10'd26) || (high_distance >= 10'd998);

    always @(posedge clk) begin
        if (scan_a_valid) begin
            scan_b_low <= scan_a_low;
            scan_b_high <= scan_a_high;
            scan_b_word <= scan_a_word;
            scan_b_low_ok <= !scan_pass || !low_near;
            scan_b_high_ok <= !scan_pass || !high_near;
        end
    end

    // stage c, stronger lag of the word, the lower lag on a tie
    wire take_high = scan_b_high_ok && (!scan_b_low_ok || (scan_b_high[12:0] > scan_b_low[12:0]));

    always @(posedge clk) begin
        if (scan_b_valid) begin
            scan_c_hit <= scan_b_low_ok || scan_b_high_ok;
            scan_c_upper <= take_high;
            scan_c_word <= scan_b_word;
            if (take_high) begin
                scan_c_power <= scan_b_high[12:0];
                scan_c_bin <= scan_b_high[15:13];
            end else begin
                scan_c_power <= scan_b_low[12:0];
                scan_c_bin <= scan_b_low[15:13];
            end
        end
    end

    // stage d, running best, where on equal power a lower half lag replaces an upper half one
    wire scan_take = scan_c_valid && scan_c_hit
                  && (!scan_found || (scan_c_power > det1_power)
                      || ((scan_c_power == det1_power) && !scan_c_upper && det1_lag[9]));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            scan_found <= 1'b0;
        else if (enter_scan)
            scan_found <= 1'b0;
        else if (scan_take)
            scan_found <= 1'b1;
    end

    always @(posedge clk) begin
        if (scan_take) begin
            det1_lag <= {scan_c_upper, scan_c_word};
            det1_power <= scan_c_power;
            det1_bin <= scan_c_bin;
        end
        if (state == SCAN_END && !scan_pass) begin
            det0_lag <= det1_lag;
            det0_power <= det1_power;
            det0_bin <= det1_bin;
        end
    end

    // registered so that the compare stays out of the next state logic
    always @(posedge clk) begin
        first_hit <= det1_power > req_threshold;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_pass <= 1'b0;
            first_detected <= 1'b0;
            second_detected <= 1'b0;
        end else if (state == DECODE) begin
            scan_pass <= 1'b0;
            first_detected <= 1'b0;
            second_detected <= 1'b0;
        end else if (state == SCAN_END) begin
            if (!scan_pass) begin
                scan_pass <= 1'b1;
                first_detected <= first_hit;
            end else begin
                second_detected <= scan_found && first_hit;
            end
        end
    end

    // L5 window start, S = (10 * t1 - 256 + offset) mod 10240
    // the offset is added a byte at a time to keep carry chains short, and the
    // wrap constants are multiples of 256, so the low byte passes unchanged
    wire [7:0] offset_high = {{2{req_offset[13]}}, req_offset[13:8]};
    wire start_below = start_work[15] || (start_work[14:8] == 7'd0);
    wire start_above = !start_work[15] && (start_work[14:8] >= 7'd41);

    always @(posedge clk) begin
        if (state == START_SCALE) begin
            start_work <= {3'd0, window_lag, 3'd0} + {5'd0, window_lag, 1'b0};
        end else if (state == START_OFFSET) begin
            {start_carry, start_work[7:0]} <= {1'b0, start_work[7:0]} + {1'b0, req_offset[7:0]};
        end else if (state == START_CARRY) begin
            start_work[15:8] <= start_work[15:8] + offset_high + {7'd0, start_carry};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window_start <= 14'd0;
        else if (state == START_WRAP) begin
            window_start[7:0] <= start_work[7:0];
            if (start_below)
                window_start[13:8] <= start_work[13:8] + 6'd39;
            else if (start_above)
                window_start[13:8] <= start_work[13:8] - 6'd41;
            else
                window_start[13:8] <= start_work[13:8] - 6'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window <= 1'b0;
        else if (state == DECODE)
            window <= 1'b0;
        else if (state == COMBINE_WAIT && combine_done)
            window <= 1'b1;
    end

    // capture crossing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_cmd_toggle <= 1'b0;
            cap_cmd_kind <= KIND_RECORD;
            cap_cmd_id <= 2'd0;
            done_seen <= 1'b0;
            wait_count <= 18'd0;
            wait_expired <= 1'b0;
        end else begin
            done_seen <= cap_done_toggle;
            if (smp_in_reset)
                cap_cmd_toggle <= 1'b0;
            else if (state == CAPTURE_FLIP || state == CANCEL_FLIP)
                cap_cmd_toggle <= !cap_cmd_toggle;
            if (state == CAPTURE_ARM) begin
                cap_cmd_kind <= req_capture ? KIND_RECORD : KIND_WINDOW;
                cap_cmd_id <= cap_cmd_id + 2'd1;
            end else if (state == CANCEL_ARM) begin
                cap_cmd_kind <= KIND_CANCEL;
                cap_cmd_id <= cap_cmd_id + 2'd1;
            end
            if (state == CAPTURE_FLIP) begin
                wait_count <= req_capture ? L1_CAPTURE_LIMIT : L5_CAPTURE_LIMIT;
                wait_expired <= 1'b0;
            end else if (state == CAPTURE_WAIT) begin
                wait_count <= wait_count - 18'd1;
                wait_expired <= wait_count == 18'd1;
            end
        end
    end

    assign cap_cmd_start = window_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
            l1_epoch <= 16'd0;
        end else if (state == CAPTURE_ARM && req_capture) begin
            record_valid <= 1'b0;
        end else if (state == CAPTURE_WAIT && req_capture && capture_complete) begin
            record_valid <= 1'b1;
            l1_epoch <= cap_done_epoch;
        end
    end

    always @(posedge clk) begin
        if (state == CAPTURE_WAIT && capture_complete && !window)
            window0_epoch <= cap_done_epoch;
        if (state == CAPTURE_WAIT && capture_complete && window)
            window1_epoch <= cap_done_epoch;
    end

    // combiner hookup, the L1 surface port is lent while the combiner runs
    assign combine_start = state == COMBINE;
    assign combine_window = window;
    assign combine_lag = window_lag;
    assign combine_count = window_start;
    assign combine_l1_read_power = {corr_l1_surf_rd_data[28:16], corr_l1_surf_rd_data[12:0]};
    assign combine_l5_read_power = {corr_l5_surf_rd_data[28:16], corr_l5_surf_rd_data[12:0]};
    assign combine_select = record_index;

    assign corr_l1_surf_rd_en = scan_read || combine_read_enable;
    assign corr_l1_surf_rd_addr = combine_read_enable ? combine_l1_read_addr : scan_addr;
    assign corr_l5_surf_rd_en = combine_read_enable;
    assign corr_l5_surf_rd_addr = {1'b0, combine_l5_read_addr};

    // result status
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            result_status <= DETECTED;
        else begin
            case (state)
                IDLE:
                    result_status <= prn_ok ? NO_RECORD : BAD_REQUEST;
                DOPPLER:
                    result_status <= first_detected ? DETECTED : NO_DETECTION;
                CAPTURE_ARM:
                    if (smp_in_reset)
                        result_status <= SAMPLE_RESET;
                CAPTURE_WAIT:
                    if (smp_in_reset)
                        result_status <= SAMPLE_RESET;
                    else if (capture_complete)
                        result_status <= CAPTURED;
                    else if (req_capture)
                        result_status <= CAPTURE_TIMEOUT;
                    else
                        result_status <= L5_TIMEOUT;
                COMBINE_WAIT:
                    result_status <= CONFIRMED;
                default:
                    result_status <= result_status;
            endcase
        end
    end

    reg [16:0] record_doppler;
    reg [9:0] record_l1_lag;
    reg [12:0] record_l1_power;
    reg [13:0] record_power;
    reg [13:0] record_l5_phase;
    reg [12:0] record_l5_power;
    reg [15:0] record_l5_epoch;

    always @* begin
        record_doppler = 17'd0;
        record_l1_lag = 10'd0;
        record_l1_power = 13'd0;
        record_power = 14'd0;
        record_l5_phase = 14'd0;
        record_l5_power = 13'd0;
        record_l5_epoch = 16'd0;
        if (candidate_record) begin
            record_doppler = selected_doppler;
            record_l1_lag = combine_selected_l1_lag;
            record_l1_power = combine_selected_l1_power;
            record_power = combine_selected_power;
            record_l5_phase = combine_selected_position;
            record_l5_power = combine_selected_l5_power;
            record_l5_epoch = combine_selected_window ? window1_epoch : window0_epoch;
        end else if (detection_record) begin
            record_doppler = selected_doppler;
            record_l1_lag = detection_lag;
            record_l1_power = detection_power;
            if (result_status == DETECTED)
                record_power = {1'b0, detection_power};
        end
    end

    assign res_data[31:0] = {record_l1_epoch, record_candidate, record_last, result_status, req_tag, record_prn};
    assign res_data[63:32] = {15'd0, record_doppler};
    assign res_data[95:64] = {2'd0, record_l5_phase, 6'd0, record_l1_lag};
    assign res_data[127:96] = {3'd0, record_l5_power, 3'd0, record_l1_power};
    assign res_data[159:128] = {record_l5_epoch, 2'd0, record_power};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_push <= 1'b0;
            record_index <= 1'b0;
        end else begin
            res_push <= (state == RECORD_WAIT) && res_ready;
            if (state == DECODE)
                record_index <= 1'b0;
            else if (state == RECORD_WRITE)
                record_index <= 1'b1;
        end
    end

endmodule
