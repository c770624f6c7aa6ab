module ahb_regs (
    input          clk_ahb,
    input          bus_rst_n,
    input          rst_n,
    input          test_enable,
    input          ahb_hsel,
    input  [11:0]  ahb_haddr,
    input  [1:0]   ahb_htrans,
    input          ahb_hwrite,
    input  [2:0]   ahb_hsize,
    input  [31:0]  ahb_hwdata,
    input          ahb_hready,
    output         ahb_hreadyout,
    output [31:0]  ahb_hrdata,
    output         ahb_hresp,
    output         irq,
    input          core_reset,
    input          smp_reset,
    input          busy,
    input          record_valid,
    input          clk_core,
    input          core_rst_n,
    output         req_valid,
    output [69:0]  req_data,
    input          req_pop,
    output         res_ready,
    input          res_push,
    input  [159:0] res_data
);

    localparam [1:0] STATE_OPEN = 2'd0;
    localparam [1:0] STATE_READ = 2'd1;
    localparam [1:0] STATE_ERROR = 2'd2;
    localparam [1:0] STATE_HOLD = 2'd3;

    localparam [4:0] INDEX_ID = 5'd0;
    localparam [4:0] INDEX_STATUS = 5'd1;
    localparam [4:0] INDEX_IRQ_ENABLE = 5'd2;
    localparam [4:0] INDEX_IRQ_STATUS = 5'd3;
    localparam [4:0] INDEX_OFFSET = 5'd4;
    localparam [4:0] INDEX_REQ_DOPPLER = 5'd8;
    localparam [4:0] INDEX_REQ_THRESHOLD = 5'd9;
    localparam [4:0] INDEX_REQ_PUSH = 5'd10;
    localparam [4:0] INDEX_RES_POP = 5'd21;

    reg  [1:0]   state;
    reg          hreadyout_reg;
    reg          hresp_reg;
    reg  [31:0]  hrdata_reg;
    reg  [4:0]   access_index;
    reg          access_write;
    reg          access_legal;
    reg          write_pending;

    reg  [1:0]   irq_enable;
    reg          irq_core;
    reg          irq_reg;
    reg  [13:0]  offset;
    reg  [15:0]  doppler_first;
    reg  [11:0]  doppler_step;
    reg  [12:0]  threshold;
    reg  [3:0]   next_tag;

    wire [2:0]   req_count;
    wire [2:0]   res_count;
    wire [2:0]   req_count_core;
    wire [2:0]   res_count_core;
    wire [159:0] res_head;

    // address phase decode
    wire       transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
    wire [4:0] bus_index = ahb_haddr[6:2];
    wire       bus_mapped = (ahb_haddr[11:7] == 5'd0) & (ahb_haddr[1:0] == 2'd0) &
                            ((bus_index <= INDEX_OFFSET) |
                             ((bus_index >= INDEX_REQ_DOPPLER) & (bus_index <= INDEX_REQ_PUSH)) |
                             ((bus_index >= 5'd16) & (bus_index <= INDEX_RES_POP)));
    wire       bus_legal = bus_mapped & (ahb_hsize == 3'd2);

    // queue conditions, including the write that completes this cycle
    wire write_now = write_pending;
    wire push_now = write_now & (access_index == INDEX_REQ_PUSH);
    wire pop_now = write_now & (access_index == INDEX_RES_POP);
    wire push_blocked = core_reset | req_count[2] | ((req_count == 3'd3) & push_now);
    wire pop_blocked = core_reset | (res_count == 3'd0) | ((res_count == 3'd1) & pop_now);

    wire bus_error = ~bus_legal |
                     (ahb_hwrite & (bus_index == INDEX_REQ_PUSH) & push_blocked) |
                     (ahb_hwrite & (bus_index == INDEX_RES_POP) & pop_blocked) |
                     (~ahb_hwrite & bus_index[4] & ~(bus_index == INDEX_RES_POP) & pop_blocked);

    wire held_error = ~access_legal |
                      (access_write & (access_index == INDEX_REQ_PUSH) & push_blocked) |
                      (access_write & (access_index == INDEX_RES_POP) & pop_blocked) |
                      (~access_write & access_index[4] & ~(access_index == INDEX_RES_POP) & pop_blocked);

    // data phase sequence
    reg [1:0] state_next;
    reg       write_next;

    always @(*) begin
        state_next = STATE_OPEN;
        write_next = 1'b0;
        case (state)
            STATE_OPEN: begin
                if (transfer) begin
                    if (!rst_n)
                        state_next = STATE_HOLD;
                    else if (bus_error)
                        state_next = STATE_ERROR;
                    else if (!ahb_hwrite)
                        state_next = STATE_READ;
                    else
                        write_next = 1'b1;
                end
            end
            STATE_HOLD: begin
                if (!rst_n)
                    state_next = STATE_HOLD;
                else if (held_error)
                    state_next = STATE_ERROR;
                else if (!access_write)
                    state_next = STATE_READ;
                else
                    write_next = 1'b1;
            end
            default: begin
                state_next = STATE_OPEN;
            end
        endcase
    end

    always @(posedge clk_ahb or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            state <= STATE_OPEN;
            write_pending <= 1'b0;
            hreadyout_reg <= 1'b1;
            hresp_reg <= 1'b0;
        end else begin
            state <= state_next;
            write_pending <= write_next;
            hreadyout_reg <= (state_next == STATE_OPEN);
            hresp_reg <= (state_next == STATE_ERROR) | (state == STATE_ERROR);
        end
    end

    always @(posedge clk_ahb or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            access_index <= 5'd0;
            access_write <= 1'b0;
            access_legal <= 1'b0;
        end else if ((state == STATE_OPEN) & transfer) begin
            access_index <= bus_index;
            access_write <= ahb_hwrite;
            access_legal <= bus_legal;
        end
    end

    // configuration clock, open for the cycle of a write
    wire config_clk;

    clock_gate u_config_gate (
        .clk         (clk_ahb),
        .enable      (write_now),
        .test_enable (test_enable),
        .gated_clk   (config_clk)
    );

    // register writes
    wire write_irq_enable = write_now & (access_index == INDEX_IRQ_ENABLE);
    wire write_irq_status = write_now & (access_index == INDEX_IRQ_STATUS);
    wire write_offset = write_now & (access_index == INDEX_OFFSET);
    wire write_doppler = write_now & (access_index == INDEX_REQ_DOPPLER);
    wire write_threshold = write_now & (access_index == INDEX_REQ_THRESHOLD);

    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable <= 2'd0;
            offset <= 14'd0;
            doppler_first <= 16'd0;
            doppler_step <= 12'd0;
            threshold <= 13'd0;
        end else begin
            if (write_irq_enable)
                irq_enable <= ahb_hwdata[1:0];
            if (write_offset)
                offset <= ahb_hwdata[13:0];
            if (write_doppler) begin
                doppler_first <= ahb_hwdata[15:0];
                doppler_step <= ahb_hwdata[27:16];
            end
            if (write_threshold)
                threshold <= ahb_hwdata[12:0];
        end
    end

    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n)
            next_tag <= 4'd0;
        else if (push_now)
            next_tag <= next_tag + 4'd1;
    end

    // core reset flag stays set while the core is still in reset
    always @(posedge clk_ahb or negedge rst_n) begin
        if (!rst_n)
            irq_core <= 1'b0;
        else if (core_reset)
            irq_core <= 1'b1;
        else if (write_irq_status & ahb_hwdata[1])
            irq_core <= 1'b0;
    end

    // interrupt
    wire res_valid = (res_count != 3'd0);

    always @(posedge clk_ahb or negedge rst_n) begin
        if (!rst_n)
            irq_reg <= 1'b0;
        else
            irq_reg <= (irq_enable[0] & res_valid) | (irq_enable[1] & irq_core);
    end

    // read data
    wire [31:0] status_word = {9'd0, res_count, 1'b0, req_count, 4'd0, next_tag,
                               record_valid, busy, smp_reset, core_reset,
                               res_count[2], res_valid, (req_count == 3'd0), req_count[2]};

    reg [31:0] read_word;

    always @(*) begin
        case (access_index)
            INDEX_ID:            read_word = 32'h5941_4301;
            INDEX_STATUS:        read_word = status_word;
            INDEX_IRQ_ENABLE:    read_word = {30'd0, irq_enable};
            INDEX_IRQ_STATUS:    read_word = {30'd0, irq_core, res_valid};
            INDEX_OFFSET:        read_word = {18'd0, offset};
            INDEX_REQ_DOPPLER:   read_word = {4'd0, doppler_step, doppler_first};
            INDEX_REQ_THRESHOLD: read_word = {19'd0, threshold};
            5'd16:               read_word = res_head[31:0];
            5'd17:               read_word = res_head[63:32];
            5'd18:               read_word = res_head[95:64];
            5'd19:               read_word = res_head[127:96];
            5'd20:               read_word = res_head[159:128];
            default:             read_word = 32'd0;
        endcase
    end

    always @(posedge clk_ahb or negedge bus_rst_n) begin
        if (!bus_rst_n)
            hrdata_reg <= 32'd0;
        else if (state == STATE_READ)
            hrdata_reg <= read_word;
    end

    assign ahb_hreadyout = hreadyout_reg;
    assign ahb_hresp = hresp_reg;
    assign ahb_hrdata = hrdata_reg;
    assign irq = irq_reg;

    // request queue
    wire [69:0] request_word = {offset, threshold, doppler_step, doppler_first, next_tag,
                                ahb_hwdata[16], ahb_hwdata[12], ahb_hwdata[10:8], ahb_hwdata[5:0]};

    async_fifo #(.WIDTH(70)) u_req_fifo (
        .write_clk   (clk_ahb),
        .write_rst_n (rst_n),
        .test_enable (test_enable),
        .write_clear (core_reset),
        .write_push  (push_now),
        .write_data  (request_word),
        .write_count (req_count),
        .read_clk    (clk_core),
        .read_rst_n  (core_rst_n),
        .read_clear  (1'b0),
        .read_pop    (req_pop),
        .read_data   (req_data),
        .read_count  (req_count_core)
    );

    assign req_valid = (req_count_core != 3'd0);

    // result queue
    async_fifo #(.WIDTH(160)) u_res_fifo (
        .write_clk   (clk_core),
        .write_rst_n (core_rst_n),
        .test_enable (test_enable),
        .write_clear (1'b0),
        .write_push  (res_push),
        .write_data  (res_data),
        .write_count (res_count_core),
        .read_clk    (clk_ahb),
        .read_rst_n  (rst_n),
        .read_clear  (core_reset),
        .read_pop    (pop_now),
        .read_data   (res_head),
        .read_count  (res_count)
    );

    assign res_ready = ~res_count_core[2];

endmodule
