module fft_engine #(
    parameter FFT_WIDTH = 16
) (
    input                  clk,
    input                  rst_n,
    input                  load_valid,
    input  [8:0]           load_index,
    input  [FFT_WIDTH-1:0] load_even_re,
    input  [FFT_WIDTH-1:0] load_even_im,
    input  [FFT_WIDTH-1:0] load_odd_re,
    input  [FFT_WIDTH-1:0] load_odd_im,
    input                  run_valid,
    input  [2:0]           run_passes,
    output                 busy,
    output                 run_done,
    output                 code_read_enable,
    output [8:0]           code_read_addr,
    input  [31:0]          code_read_data,
    output                 result_valid,
    output                 result_inverse,
    output [8:0]           result_index,
    output [FFT_WIDTH-1:0] result_low_re,
    output [FFT_WIDTH-1:0] result_low_im,
    output [FFT_WIDTH-1:0] result_high_re,
    output [FFT_WIDTH-1:0] result_high_im
);

    localparam W = FFT_WIDTH;

    localparam [1:0] MODE_FORWARD = 2'd0;
    localparam [1:0] MODE_PRODUCT = 2'd1;

    wire [1:0] mode;
    wire       bank0_read_enable;
    wire [8:0] bank0_read_addr;
    wire       bank1_read_enable;
    wire [8:0] bank1_read_addr;
    wire [6:0] twiddle_low_index;
    wire [6:0] twiddle_high_index;
    wire [1:0] twiddle_octant;
    wire       twiddle_edge;
    wire       code_real_from_imag;
    wire       code_imag_zero;
    wire       code_conjugate;
    wire       operand_swap;
    wire       write_swap_next;
    wire       bank0_write_enable;
    wire [8:0] bank0_write_addr;
    wire       bank1_write_enable;
    wire [8:0] bank1_write_addr;
    wire       write_swap;

    transform_ctrl u_ctrl (
        .clk                 (clk),
        .rst_n               (rst_n),
        .run_valid           (run_valid),
        .run_passes          (run_passes),
        .load_valid          (load_valid),
        .load_index          (load_index),
        .mode                (mode),
        .busy                (busy),
        .run_done            (run_done),
        .bank0_read_enable   (bank0_read_enable),
        .bank0_read_addr     (bank0_read_addr),
        .bank1_read_enable   (bank1_read_enable),
        .bank1_read_addr     (bank1_read_addr),
        .code_read_enable    (code_read_enable),
        .code_read_addr      (code_read_addr),
        .twiddle_low_index   (twiddle_low_index),
        .twiddle_high_index  (twiddle_high_index),
        .twiddle_octant      (twiddle_octant),
        .twiddle_edge        (twiddle_edge),
        .code_real_from_imag (code_real_from_imag),
        .code_imag_zero      (code_imag_zero),
        .code_conjugate      (code_conjugate),
        .operand_swap        (operand_swap),
        .write_swap_next     (write_swap_next),
        .bank0_write_enable  (bank0_write_enable),
        .bank0_write_addr    (bank0_write_addr),
        .bank1_write_enable  (bank1_write_enable),
        .bank1_write_addr    (bank1_write_addr),
        .write_swap          (write_swap),
        .result_valid        (result_valid),
        .result_inverse      (result_inverse),
        .result_index        (result_index)
    );

    // spectrum banks, even address parity in bank 0
    reg  [W-1:0] bank0_write_re;
    reg  [W-1:0] bank0_write_im;
    reg  [W-1:0] bank1_write_re;
    reg  [W-1:0] bank1_write_im;
    wire [31:0]  bank0_read_data;
    wire [31:0]  bank1_read_data;

    wire [63:0]  bank_words;

    sign_extend #(.IN_WIDTH(W), .OUT_WIDTH(16)) u_extend_bank0_re (
        .value    (bank0_write_re),
        .extended (bank_words[15:0])
    );

    sign_extend #(.IN_WIDTH(W), .OUT_WIDTH(16)) u_extend_bank0_im (
        .value    (bank0_write_im),
        .extended (bank_words[31:16])
    );

    sign_extend #(.IN_WIDTH(W), .OUT_WIDTH(16)) u_extend_bank1_re (
        .value    (bank1_write_re),
        .extended (bank_words[47:32])
    );

    sign_extend #(.IN_WIDTH(W), .OUT_WIDTH(16)) u_extend_bank1_im (
        .value    (bank1_write_im),
        .extended (bank_words[63:48])
    );

    sram_512x32 u_spec_bank0 (
        .clk          (clk),
        .write_enable (bank0_write_enable),
        .write_mask   (4'hf),
        .write_addr   (bank0_write_addr),
        .write_data   (bank_words[31:0]),
        .read_enable  (bank0_read_enable),
        .read_addr    (bank0_read_addr),
        .read_data    (bank0_read_data)
    );

    sram_512x32 u_spec_bank1 (
        .clk          (clk),
        .write_enable (bank1_write_enable),
        .write_mask   (4'hf),
        .write_addr   (bank1_write_addr),
        .write_data   (bank_words[63:32]),
        .read_enable  (bank1_read_enable),
        .read_addr    (bank1_read_addr),
        .read_data    (bank1_read_data)
    );

    // twiddle quarter wave, one octant from each half of the table
    wire [W-2:0] low_value;
    wire [W-2:0] high_value;
    reg  [W-2:0] low_value_1;
    reg  [W-2:0] high_value_1;

    twiddle_rom #(.FFT_WIDTH(W)) u_twiddle_low (
        .index ({2'b00, twiddle_low_index}),
        .value (low_value)
    );

    twiddle_rom #(.FFT_WIDTH(W)) u_twiddle_high (
        .index ({2'b01, twiddle_high_index}),
        .value (high_value)
    );

    always @(posedge clk) begin
        low_value_1 <= low_value;
        high_value_1 <= high_value;
    end

    // Q[128] sits in the high half and Q[256] = 0 is not stored, so both are patched at the octant edges
    wire [W-2:0] low_adjusted = (twiddle_octant[0] & twiddle_edge) ? high_value_1 : low_value_1;
    wire [W-2:0] high_adjusted = (~twiddle_octant[0] & twiddle_edge) ? {(W-1){1'b0}} : high_value_1;
    wire         cos_from_low = ~(twiddle_octant[1] ^ twiddle_octant[0]);
    wire [W-2:0] twiddle_cos = cos_from_low ? low_adjusted : high_adjusted;
    wire [W-2:0] twiddle_sin = cos_from_low ? high_adjusted : low_adjusted;

    // conjugate code value of the bin
    wire [W-1:0] code_re = code_read_data[W-1:0];
    wire [W-1:0] code_im = code_read_data[16+W-1:16];

    wire         product = (mode == MODE_PRODUCT);
    wire [W-1:0] coef_re = product ? (code_real_from_imag ? code_im : code_re) : {1'b0, twiddle_cos};
    wire [W-1:0] coef_im = product ? (code_imag_zero ? {W{1'b0}} : code_im) : {1'b0, twiddle_sin};
    wire         coef_negate_re = ~product & twiddle_octant[1];
    wire         coef_negate_im = product ? code_conjugate : (mode == MODE_FORWARD);

    // operands in butterfly order
    wire [31:0] word_a = operand_swap ? bank0_read_data : bank1_read_data;
    wire [31:0] word_b = operand_swap ? bank1_read_data : bank0_read_data;

    // the upper bits of each 16-bit field only repeat the sign
    generate
        if (W < 16) begin : g_narrow
            wire [2*(16-W)-1:0] unused_code_bits = {code_read_data[31:16+W], code_read_data[15:W]};
            wire [2*(16-W)-1:0] unused_a_bits = {word_a[31:16+W], word_a[15:W]};
            wire [2*(16-W)-1:0] unused_b_bits = {word_b[31:16+W], word_b[15:W]};
        end
    endgenerate

    wire [W-1:0] out_a_re;
    wire [W-1:0] out_a_im;
    wire [W-1:0] out_b_re;
    wire [W-1:0] out_b_im;

    butterfly #(.FFT_WIDTH(W)) u_butterfly (
        .clk            (clk),
        .mode           (mode),
        .a_re           (word_a[W-1:0]),
        .a_im           (word_a[16+W-1:16]),
        .b_re           (word_b[W-1:0]),
        .b_im           (word_b[16+W-1:16]),
        .coef_re        (coef_re),
        .coef_im        (coef_im),
        .coef_negate_re (coef_negate_re),
        .coef_negate_im (coef_negate_im),
        .out_a_re       (out_a_re),
        .out_a_im       (out_a_im),
        .out_b_re       (out_b_re),
        .out_b_im       (out_b_im)
    );

    // write registers in bank order, they drive the macro inputs directly
    wire [W-1:0] first_re = load_valid ? load_even_re : out_a_re;
    wire [W-1:0] first_im = load_valid ? load_even_im : out_a_im;
    wire [W-1:0] second_re = load_valid ? load_odd_re : out_b_re;
    wire [W-1:0] second_im = load_valid ? load_odd_im : out_b_im;

    always @(posedge clk) begin
        bank0_write_re <= write_swap_next ? first_re : second_re;
        bank0_write_im <= write_swap_next ? first_im : second_im;
        bank1_write_re <= write_swap_next ? second_re : first_re;
        bank1_write_im <= write_swap_next ? second_im : first_im;
    end

    assign result_low_re = write_swap ? bank0_write_re : bank1_write_re;
    assign result_low_im = write_swap ? bank0_write_im : bank1_write_im;
    assign result_high_re = write_swap ? bank1_write_re : bank0_write_re;
    assign result_high_im = write_swap ? bank1_write_im : bank0_write_im;

endmodule
