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

    // chains are stitched after synthesis
    assign scan_out = 8'd0;

    wire gate_test_enable = scan_en | test_mode;

    // domain resets
    wire core_reset_n;
    wire smp_reset_n;
    wire ahb_reset_n;

    // A fabric reset also resets the core domain, asserted at once and
    // released through the core synchronizer like a core reset.
    reset_sync u_rst_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n & rst_ahb_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    reset_sync u_rst_smp (
        .clk       (clk_smp),
        .rst_in_n  (rst_smp_n),
        .test_mode (test_mode),
        .rst_out_n (smp_reset_n)
    );

    reset_sync u_rst_ahb (
        .clk       (clk_ahb),
        .rst_in_n  (rst_ahb_n),
        .test_mode (test_mode),
        .rst_out_n (ahb_reset_n)
    );

    // foreign reset states
    wire core_running_smp;
    wire smp_running_core;
    wire core_running_ahb;
    wire smp_running_ahb;

    sync_bit u_sync_core_smp (
        .clk   (clk_smp),
        .rst_n (smp_reset_n),
        .d     (core_reset_n),
        .q     (core_running_smp)
    );

    sync_bit u_sync_smp_core (
        .clk   (clk_core),
        .rst_n (core_reset_n),
        .d     (smp_reset_n),
        .q     (smp_running_core)
    );

    // The fabric side follows the core reset pin and not the core domain,
    // which a fabric reset also holds, so the first push after a fabric reset
    // is not refused. The fabric pin resets these, so they have settled by the
    // time the register file leaves reset.
    sync_bit u_sync_core_ahb (
        .clk   (clk_ahb),
        .rst_n (rst_ahb_n),
        .d     (rst_core_n),
        .q     (core_running_ahb)
    );

    sync_bit u_sync_smp_ahb (
        .clk   (clk_ahb),
        .rst_n (rst_ahb_n),
        .d     (smp_reset_n),
        .q     (smp_running_ahb)
    );

    // engine status into the fabric domain
    wire sched_busy;
    wire sched_record_valid;
    wire busy_ahb;
    wire record_valid_ahb;

    sync_bit u_sync_busy (
        .clk   (clk_ahb),
        .rst_n (rst_ahb_n),
        .d     (sched_busy),
        .q     (busy_ahb)
    );

    sync_bit u_sync_record_valid (
        .clk   (clk_ahb),
        .rst_n (rst_ahb_n),
        .d     (sched_record_valid),
        .q     (record_valid_ahb)
    );

    // register file and queues
    wire         req_valid;
    wire [69:0]  req_data;
    wire         req_pop;
    wire         res_ready;
    wire         res_push;
    wire [159:0] res_data;

    ahb_regs u_regs (
        .clk_ahb       (clk_ahb),
        .bus_rst_n     (rst_ahb_n),
        .rst_n         (ahb_reset_n),
        .test_enable   (gate_test_enable),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .irq           (irq),
        .core_reset    (~core_running_ahb),
        .smp_reset     (~smp_running_ahb),
        .busy          (busy_ahb),
        .record_valid  (record_valid_ahb),
        .clk_core      (clk_core),
        .core_rst_n    (core_reset_n),
        .req_valid     (req_valid),
        .req_data      (req_data),
        .req_pop       (req_pop),
        .res_ready     (res_ready),
        .res_push      (res_push),
        .res_data      (res_data)
    );

    // capture crossing
    wire        cap_cmd_toggle;
    wire [1:0]  cap_cmd_kind;
    wire [13:0] cap_cmd_start;
    wire [1:0]  cap_cmd_id;
    wire        cap_done_toggle;
    wire        cap_done_toggle_core;
    wire [1:0]  cap_done_id;
    wire [1:0]  cap_done_status;
    wire [15:0] cap_done_epoch;
    wire        snap_write_enable;
    wire [9:0]  snap_write_addr;
    wire [7:0]  snap_write_data;

    capture u_capture (
        .clk               (clk_smp),
        .rst_n             (smp_reset_n),
        .test_enable       (gate_test_enable),
        .core_running      (core_running_smp),
        .smp_l1_data       (smp_l1_data),
        .smp_l1_valid      (smp_l1_valid),
        .smp_l5_data       (smp_l5_data),
        .smp_l5_valid      (smp_l5_valid),
        .smp_epoch         (smp_epoch),
        .cmd_toggle        (cap_cmd_toggle),
        .cmd_kind          (cap_cmd_kind),
        .cmd_start         (cap_cmd_start),
        .cmd_id            (cap_cmd_id),
        .done_toggle       (cap_done_toggle),
        .done_id           (cap_done_id),
        .done_status       (cap_done_status),
        .done_epoch        (cap_done_epoch),
        .snap_write_enable (snap_write_enable),
        .snap_write_addr   (snap_write_addr),
        .snap_write_data   (snap_write_data)
    );

    sync_bit #(.STAGES(4)) u_sync_cap_done (
        .clk   (clk_core),
        .rst_n (core_reset_n),
        .d     (cap_done_toggle),
        .q     (cap_done_toggle_core)
    );

    // snapshot, read port given to the L1 correlator first
    wire       l1_snap_rd_en;
    wire [9:0] l1_snap_rd_addr;
    wire       l5_snap_rd_en;
    wire [9:0] l5_snap_rd_addr;
    wire [7:0] snap_rd_data;
    wire       l5_snap_rd_grant = l5_snap_rd_en & ~l1_snap_rd_en;

    sram_1024x8 u_snapshot (
        .write_clk    (clk_smp),
        .write_enable (snap_write_enable),
        .write_addr   (snap_write_addr),
        .write_data   (snap_write_data),
        .read_clk     (clk_core),
        .read_enable  (l1_snap_rd_en | l5_snap_rd_en),
        .read_addr    (l1_snap_rd_en ? l1_snap_rd_addr : l5_snap_rd_addr),
        .read_data    (snap_rd_data)
    );

    // correlators
    wire               l1_clock_enable;
    wire               l1_cmd_valid;
    wire [1:0]         l1_cmd_op;
    wire [5:0]         l1_cmd_prn;
    wire signed [16:0] l1_cmd_doppler;
    wire [2:0]         l1_cmd_bin;
    wire               l1_cmd_first;
    wire               l1_busy;
    wire               l1_done;
    wire               l1_surf_rd_en;
    wire [8:0]         l1_surf_rd_addr;
    wire [31:0]        l1_surf_rd_data;

    wire               l5_clock_enable;
    wire               l5_cmd_valid;
    wire [1:0]         l5_cmd_op;
    wire [5:0]         l5_cmd_prn;
    wire signed [16:0] l5_cmd_doppler;
    wire [2:0]         l5_cmd_bin;
    wire               l5_cmd_first;
    wire               l5_busy;
    wire               l5_done;
    wire               l5_surf_rd_en;
    wire [8:0]         l5_surf_rd_addr;
    wire [31:0]        l5_surf_rd_data;

    correlator #(.BAND(0), .FFT_WIDTH(FFT_WIDTH)) u_corr_l1 (
        .clk           (clk_core),
        .rst_n         (core_reset_n),
        .test_enable   (gate_test_enable),
        .clock_enable  (l1_clock_enable),
        .cmd_valid     (l1_cmd_valid),
        .cmd_op        (l1_cmd_op),
        .cmd_prn       (l1_cmd_prn),
        .cmd_doppler   (l1_cmd_doppler),
        .cmd_bin       (l1_cmd_bin),
        .cmd_first     (l1_cmd_first),
        .busy          (l1_busy),
        .done          (l1_done),
        .snap_rd_en    (l1_snap_rd_en),
        .snap_rd_addr  (l1_snap_rd_addr),
        .snap_rd_grant (l1_snap_rd_en),
        .snap_rd_data  (snap_rd_data),
        .surf_rd_en    (l1_surf_rd_en),
        .surf_rd_addr  (l1_surf_rd_addr),
        .surf_rd_data  (l1_surf_rd_data)
    );

    correlator #(.BAND(1), .FFT_WIDTH(FFT_WIDTH)) u_corr_l5 (
        .clk           (clk_core),
        .rst_n         (core_reset_n),
        .test_enable   (gate_test_enable),
        .clock_enable  (l5_clock_enable),
        .cmd_valid     (l5_cmd_valid),
        .cmd_op        (l5_cmd_op),
        .cmd_prn       (l5_cmd_prn),
        .cmd_doppler   (l5_cmd_doppler),
        .cmd_bin       (l5_cmd_bin),
        .cmd_first     (l5_cmd_first),
        .busy          (l5_busy),
        .done          (l5_done),
        .snap_rd_en    (l5_snap_rd_en),
        .snap_rd_addr  (l5_snap_rd_addr),
        .snap_rd_grant (l5_snap_rd_grant),
        .snap_rd_data  (snap_rd_data),
        .surf_rd_en    (l5_surf_rd_en),
        .surf_rd_addr  (l5_surf_rd_addr),
        .surf_rd_data  (l5_surf_rd_data)
    );

    // scheduler and combiner
    wire        combine_start;
    wire        combine_window;
    wire [9:0]  combine_lag;
    wire [13:0] combine_count;
    wire        combine_done;
    wire        combine_read_enable;
    wire [8:0]  combine_l1_read_addr;
    wire [7:0]  combine_l5_read_addr;
    wire [25:0] combine_l1_read_power;
    wire [25:0] combine_l5_read_power;
    wire        combine_select;
    wire        combine_second_valid;
    wire        combine_selected_window;
    wire [13:0] combine_selected_power;
    wire [13:0] combine_selected_position;
    wire [9:0]  combine_selected_l1_lag;
    wire [12:0] combine_selected_l1_power;
    wire [12:0] combine_selected_l5_power;

    scheduler #(.FFT_WIDTH(FFT_WIDTH)) u_sched (
        .clk                       (clk_core),
        .rst_n                     (core_reset_n),
        .req_valid                 (req_valid),
        .req_data                  (req_data),
        .req_pop                   (req_pop),
        .res_ready                 (res_ready),
        .res_push                  (res_push),
        .res_data                  (res_data),
        .busy                      (sched_busy),
        .record_valid              (sched_record_valid),
        .corr_l1_clock_enable      (l1_clock_enable),
        .corr_l1_cmd_valid         (l1_cmd_valid),
        .corr_l1_cmd_op            (l1_cmd_op),
        .corr_l1_cmd_prn           (l1_cmd_prn),
        .corr_l1_cmd_doppler       (l1_cmd_doppler),
        .corr_l1_cmd_bin           (l1_cmd_bin),
        .corr_l1_cmd_first         (l1_cmd_first),
        .corr_l1_busy              (l1_busy),
        .corr_l1_done              (l1_done),
        .corr_l1_surf_rd_en        (l1_surf_rd_en),
        .corr_l1_surf_rd_addr      (l1_surf_rd_addr),
        .corr_l1_surf_rd_data      (l1_surf_rd_data),
        .corr_l5_clock_enable      (l5_clock_enable),
        .corr_l5_cmd_valid         (l5_cmd_valid),
        .corr_l5_cmd_op            (l5_cmd_op),
        .corr_l5_cmd_prn           (l5_cmd_prn),
        .corr_l5_cmd_doppler       (l5_cmd_doppler),
        .corr_l5_cmd_bin           (l5_cmd_bin),
        .corr_l5_cmd_first         (l5_cmd_first),
        .corr_l5_busy              (l5_busy),
        .corr_l5_done              (l5_done),
        .corr_l5_surf_rd_en        (l5_surf_rd_en),
        .corr_l5_surf_rd_addr      (l5_surf_rd_addr),
        .corr_l5_surf_rd_data      (l5_surf_rd_data),
        .cap_cmd_toggle            (cap_cmd_toggle),
        .cap_cmd_kind              (cap_cmd_kind),
        .cap_cmd_start             (cap_cmd_start),
        .cap_cmd_id                (cap_cmd_id),
        .cap_done_toggle           (cap_done_toggle_core),
        .cap_done_id               (cap_done_id),
        .cap_done_status           (cap_done_status),
        .cap_done_epoch            (cap_done_epoch),
        .smp_in_reset              (~smp_running_core),
        .combine_start             (combine_start),
        .combine_window            (combine_window),
        .combine_lag               (combine_lag),
        .combine_count             (combine_count),
        .combine_done              (combine_done),
        .combine_read_enable       (combine_read_enable),
        .combine_l1_read_addr      (combine_l1_read_addr),
        .combine_l5_read_addr      (combine_l5_read_addr),
        .combine_l1_read_power     (combine_l1_read_power),
        .combine_l5_read_power     (combine_l5_read_power),
        .combine_select            (combine_select),
        .combine_second_valid      (combine_second_valid),
        .combine_selected_window   (combine_selected_window),
        .combine_selected_power    (combine_selected_power),
        .combine_selected_position (combine_selected_position),
        .combine_selected_l1_lag   (combine_selected_l1_lag),
        .combine_selected_l1_power (combine_selected_l1_power),
        .combine_selected_l5_power (combine_selected_l5_power)
    );

    combiner u_combine (
        .clk               (clk_core),
        .rst_n             (core_reset_n),
        .start             (combine_start),
        .window            (combine_window),
        .start_lag         (combine_lag),
        .start_count       (combine_count),
        .done              (combine_done),
        .read_enable       (combine_read_enable),
        .l1_read_addr      (combine_l1_read_addr),
        .l5_read_addr      (combine_l5_read_addr),
        .l1_read_power     (combine_l1_read_power),
        .l5_read_power     (combine_l5_read_power),
        .select            (combine_select),
        .second_valid      (combine_second_valid),
        .selected_window   (combine_selected_window),
        .selected_power    (combine_selected_power),
        .selected_position (combine_selected_position),
        .selected_l1_lag   (combine_selected_l1_lag),
        .selected_l1_power (combine_selected_l1_power),
        .selected_l5_power (combine_selected_l5_power)
    );

endmodule
