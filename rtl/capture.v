module capture (
    input         clk,
    input         rst_n,
    input         test_enable,
    input         core_running,
    input  [3:0]  smp_l1_data,
    input         smp_l1_valid,
    input  [3:0]  smp_l5_data,
    input         smp_l5_valid,
    input         smp_epoch,
    input         cmd_toggle,
    input  [1:0]  cmd_kind,
    input  [13:0] cmd_start,
    input  [1:0]  cmd_id,
    output        done_toggle,
    output [1:0]  done_id,
    output [1:0]  done_status,
    output [15:0] done_epoch,
    output        snap_write_enable,
    output [9:0]  snap_write_addr,
    output [7:0]  snap_write_data
);

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_ARM_L1 = 3'd1;
    localparam [2:0] STATE_ARM_L5 = 3'd2;
    localparam [2:0] STATE_RUN_L1 = 3'd3;
    localparam [2:0] STATE_RUN_L5 = 3'd4;

    localparam [13:0] L5_LAST_COUNT = 14'd10239;

    // sample strobes at the pins
    reg       l1_valid;
    reg       l5_valid;
    reg       epoch;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_valid <= 1'b0;
            l5_valid <= 1'b0;
            epoch <= 1'b0;
        end else begin
            l1_valid <= smp_l1_valid;
            l5_valid <= smp_l5_valid;
            epoch <= smp_epoch;
        end
    end

    // epoch and L5 sample counts
    reg  [15:0] epoch_count;
    reg  [13:0] l5_count;
    reg         l5_count_valid;

    wire [15:0] epoch_now = epoch_count + {15'd0, epoch};
    wire [13:0] l5_count_now = epoch ? 14'd0 : l5_count + 14'd1;
    wire        l5_count_valid_now = epoch | (l5_count_valid & (l5_count != L5_LAST_COUNT));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            epoch_count <= 16'd0;
        else if (epoch)
            epoch_count <= epoch_now;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l5_count <= 14'd0;
            l5_count_valid <= 1'b0;
        end else if (l5_valid) begin
            l5_count <= l5_count_now;
            l5_count_valid <= l5_count_valid_now;
        end
    end

    // command crossing
    wire cmd_toggle_sync;

    sync_bit #(.STAGES(4)) u_cmd_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cmd_toggle),
        .q     (cmd_toggle_sync)
    );

    reg [3:0]  l1_data;
    reg [3:0]  l5_data;
    reg        cmd_seen;
    reg [1:0]  holdoff;
    reg [2:0]  state;
    reg        band;
    reg [1:0]  active_id;
    reg [13:0] start_count;
    reg [9:0]  sample_index;
    reg [3:0]  even_sample;
    reg [15:0] first_epoch;
    reg        done_toggle_reg;
    reg [1:0]  done_id_reg;
    reg [1:0]  done_status_reg;
    reg [15:0] done_epoch_reg;
    reg        write_enable;
    reg [9:0]  write_addr;
    reg [7:0]  write_data;

    // A completion is held at least four cycles before the next one, so
    // that the core side sees every level of the toggle with its own fields.
    wire cmd_new = (cmd_toggle_sync != cmd_seen) & (holdoff == 2'd0);

    wire l1_start = (state == STATE_ARM_L1) & l1_valid & epoch;
    wire l5_start = (state == STATE_ARM_L5) & l5_valid & l5_count_valid_now & (l5_count_now == start_count);
    wire l1_take = l1_start | ((state == STATE_RUN_L1) & l1_valid);
    wire l5_take = l5_start | ((state == STATE_RUN_L5) & l5_valid);
    wire take = core_running & ~cmd_new & (l1_take | l5_take);
    wire [3:0] sample = band ? l5_data : l1_data;
    wire last = take & (sample_index == 10'd1023);

    // The record clock runs from a command until the record is done and its
    // holdoff has passed, and while the core is in reset. The sample data at
    // the pins is first used in the cycle after a command, so it is taken on
    // this clock as well.
    wire record_enable = ~core_running | cmd_new | (state != STATE_IDLE) | (holdoff != 2'd0);
    wire record_clk;

    clock_gate u_record_gate (
        .clk         (clk),
        .enable      (record_enable),
        .test_enable (test_enable),
        .gated_clk   (record_clk)
    );

    // sample data at the pins
    always @(posedge record_clk) begin
        l1_data <= smp_l1_data;
        l5_data <= smp_l5_data;
    end

    // capture control
    always @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_seen <= 1'b0;
            holdoff <= 2'd0;
            state <= STATE_IDLE;
            band <= 1'b0;
            active_id <= 2'd0;
            start_count <= 14'd0;
            sample_index <= 10'd0;
            done_toggle_reg <= 1'b0;
            done_id_reg <= 2'd0;
            done_status_reg <= 2'd0;
        end else if (!core_running) begin
            cmd_seen <= 1'b0;
            holdoff <= 2'd0;
            state <= STATE_IDLE;
            done_toggle_reg <= 1'b0;
        end else begin
            if (holdoff != 2'd0)
                holdoff <= holdoff - 2'd1;

            if (cmd_new) begin
                cmd_seen <= cmd_toggle_sync;
                active_id <= cmd_id;
                band <= cmd_kind[0];
                start_count <= cmd_start;
                sample_index <= 10'd0;
                if (cmd_kind[1]) begin
                    state <= STATE_IDLE;
                    done_toggle_reg <= ~done_toggle_reg;
                    done_id_reg <= cmd_id;
                    done_status_reg <= 2'd1;
                    holdoff <= 2'd3;
                end else if (cmd_kind[0]) begin
                    state <= STATE_ARM_L5;
                end else begin
                    state <= STATE_ARM_L1;
                end
            end else if (take) begin
                sample_index <= sample_index + 10'd1;
                if (l1_start)
                    state <= STATE_RUN_L1;
                if (l5_start)
                    state <= STATE_RUN_L5;
                if (last) begin
                    state <= STATE_IDLE;
                    done_toggle_reg <= ~done_toggle_reg;
                    done_id_reg <= active_id;
                    done_status_reg <= 2'd0;
                    holdoff <= 2'd3;
                end
            end
        end
    end

    // record fields
    always @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_epoch <= 16'd0;
            done_epoch_reg <= 16'd0;
        end else begin
            if (l1_start | l5_start)
                first_epoch <= epoch_now;
            if (last)
                done_epoch_reg <= first_epoch;
        end
    end

    // snapshot writes, two samples a byte
    always @(posedge record_clk) begin
        if (take & ~sample_index[0])
            even_sample <= sample;
        if (take & sample_index[0]) begin
            write_addr <= {band, sample_index[9:1]};
            write_data <= {sample, even_sample};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_enable <= 1'b0;
        else
            write_enable <= take & sample_index[0];
    end

    assign done_toggle = done_toggle_reg;
    assign done_id = done_id_reg;
    assign done_status = done_status_reg;
    assign done_epoch = done_epoch_reg;
    assign snap_write_enable = write_enable;
    assign snap_write_addr = write_addr;
    assign snap_write_data = write_data;

endmodule
