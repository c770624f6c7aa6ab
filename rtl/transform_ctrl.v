module transform_ctrl (
    input            clk,
    input            rst_n,
    input            run_valid,
    input      [2:0] run_passes,
    input            load_valid,
    input      [8:0] load_index,
    output     [1:0] mode,
    output           busy,
    output reg       run_done,
    output reg       bank0_read_enable,
    output reg [8:0] bank0_read_addr,
    output reg       bank1_read_enable,
    output reg [8:0] bank1_read_addr,
    output reg       code_read_enable,
    output reg [8:0] code_read_addr,
    output reg [6:0] twiddle_low_index,
    output reg [6:0] twiddle_high_index,
    output reg [1:0] twiddle_octant,
    output reg       twiddle_edge,
    output reg       code_real_from_imag,
    output reg       code_imag_zero,
    output reg       code_conjugate,
    output reg       operand_swap,
    output           write_swap_next,
    output reg       bank0_write_enable,
    output reg [8:0] bank0_write_addr,
    output reg       bank1_write_enable,
    output reg [8:0] bank1_write_addr,
    output reg       write_swap,
    output reg       result_valid,
    output reg       result_inverse,
    output reg [8:0] result_index
);

    localparam [1:0] MODE_FORWARD = 2'd0;
    localparam [1:0] MODE_PRODUCT = 2'd1;
    localparam [1:0] MODE_INVERSE = 2'd2;

    reg       running;
    reg [2:0] pending;
    reg [1:0] pass;
    reg [8:0] mask;
    reg [3:0] shift;
    reg       active;
    reg       reading;
    reg [9:0] count;
    reg [9:0] issued_count;
    reg [6:0] valid;
    reg [9:0] write_count;

    assign mode = pass;

    wire product = (pass == MODE_PRODUCT);
    wire forward = (pass == MODE_FORWARD);
    wire inverse = (pass == MODE_INVERSE);

    // stage sequencing
    wire last_stage = forward ? (mask == 9'h000) : (inverse ? (mask == 9'h1ff) : 1'b1);
    wire last_read = product ? (count == 10'd1023) : (count[8:0] == 9'd511);
    wire drained = (valid[5:0] == 6'd0) & ~load_valid;
    wire start = ~reading & drained & (active | (pending != 3'd0));
    wire finish = running & ~active & ~reading & (pending == 3'd0) & (valid == 7'd0);

    wire [1:0] first_pass = pending[0] ? MODE_FORWARD : (pending[1] ? MODE_PRODUCT : MODE_INVERSE);
    wire [2:0] first_bit = pending[0] ? 3'b001 : (pending[1] ? 3'b010 : 3'b100);

    assign busy = running;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            pending <= 3'd0;
            pass <= MODE_FORWARD;
            mask <= 9'h000;
            shift <= 4'd0;
            active <= 1'b0;
            reading <= 1'b0;
            count <= 10'd0;
            run_done <= 1'b0;
        end else begin
            run_done <= finish;
            if (finish) begin
                running <= 1'b0;
            end
            if (run_valid) begin
                running <= 1'b1;
                pending <= pending | run_passes;
            end

            if (start) begin
                reading <= 1'b1;
                count <= 10'd0;
                if (active) begin
                    if (forward) begin
                        mask <= {1'b0, mask[8:1]};
                        shift <= shift + 4'd1;
                    end else begin
                        mask <= {mask[7:0], 1'b1};
                        shift <= shift - 4'd1;
                    end
                end else begin
                    pass <= first_pass;
                    pending <= pending & ~first_bit;
                    active <= 1'b1;
                    mask <= (first_pass == MODE_FORWARD) ? 9'h1ff : 9'h000;
                    shift <= (first_pass == MODE_FORWARD) ? 4'd0 : 4'd9;
                end
            end else if (reading) begin
                count <= count + 10'd1;
                if (last_read) begin
                    reading <= 1'b0;
                    if (last_stage) begin
                        active <= 1'b0;
                    end
                end
            end
        end
    end

    // pipeline occupancy, valid[0] is the read address stage and valid[6] the last butterfly stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 7'd0;
        end else begin
            valid <= {valid[5:0], reading};
        end
    end

    // butterfly operands of the read count
    wire [9:0] mask_wide = {1'b0, mask};
    wire [9:1] read_low = (count[9:1] & mask_wide[9:1]) | (count[8:0] & ~mask_wide[8:0]);
    wire [9:1] span = mask_wide[8:0] & ~mask_wide[9:1];
    wire [9:1] read_high = read_low | span;
    wire [9:1] read_reversed = {count[0], count[1], count[2], count[3], count[4], count[5], count[6], count[7], count[8]};
    wire       read_parity = ^count;
    wire       read_swap = product ? read_parity : ~read_parity;
    wire [8:0] read_word_low = read_low;
    wire [8:0] read_word_high = product ? read_reversed : read_high;
    wire [8:0] count_negated = ~count[8:0] + 9'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_read_enable <= 1'b0;
            bank1_read_enable <= 1'b0;
            code_read_enable <= 1'b0;
        end else begin
            bank0_read_enable <= reading & ~(product & read_swap);
            bank1_read_enable <= reading & ~(product & ~read_swap);
            code_read_enable <= reading & product;
        end
    end

    always @(posedge clk) begin
        bank0_read_addr <= read_swap ? read_word_low : read_word_high;
        bank1_read_addr <= read_swap ? read_word_high : read_word_low;
        code_read_addr <= count[9] ? count_negated : count[8:0];
        issued_count <= count;
    end

    // twiddle index (i mod h) shifted to nine bits, then folded to one octant
    wire [8:0] twiddle_index = issued_count[8:0] << shift;
    wire [6:0] octant_offset = twiddle_index[6:0];
    wire [6:0] octant_mirror = ~octant_offset + 7'd1;
    wire       issued_parity = ^issued_count;
    wire       issued_swap = product ? issued_parity : ~issued_parity;

    reg [1:0] twiddle_octant_0;
    reg       twiddle_edge_0;
    reg       code_real_from_imag_0;
    reg       code_imag_zero_0;
    reg       code_conjugate_0;
    reg       operand_swap_0;

    always @(posedge clk) begin
        twiddle_low_index <= twiddle_index[7] ? octant_mirror : octant_offset;
        twiddle_high_index <= twiddle_index[7] ? octant_offset : octant_mirror;
        twiddle_octant_0 <= twiddle_index[8:7];
        twiddle_edge_0 <= (octant_offset == 7'd0);
        code_real_from_imag_0 <= issued_count[9] & (issued_count[8:0] == 9'd0);
        code_imag_zero_0 <= (issued_count[8:0] == 9'd0);
        code_conjugate_0 <= ~issued_count[9] & (issued_count[8:0] != 9'd0);
        operand_swap_0 <= issued_swap;
        twiddle_octant <= twiddle_octant_0;
        twiddle_edge <= twiddle_edge_0;
        code_real_from_imag <= code_real_from_imag_0;
        code_imag_zero <= code_imag_zero_0;
        code_conjugate <= code_conjugate_0;
        operand_swap <= operand_swap_0;
    end

    // write side, the same operands again for the count leaving the butterfly
    wire [9:1] write_low = (write_count[9:1] & mask_wide[9:1]) | (write_count[8:0] & ~mask_wide[8:0]);
    wire [9:1] write_high = write_low | span;
    wire [9:1] write_reversed = {write_count[0], write_count[1], write_count[2], write_count[3], write_count[4],
                                 write_count[5], write_count[6], write_count[7], write_count[8]};
    wire       write_parity = ^write_count;
    wire       write_pair_swap = product ? write_parity : ~write_parity;
    wire [8:0] write_word_low = write_low;
    wire [8:0] write_word_high = product ? write_reversed : write_high;
    wire       load_swap = ~^load_index;
    wire       stream = valid[6] & ((forward & (mask == 9'h000)) | (inverse & (mask == 9'h1ff)));

    assign write_swap_next = load_valid ? load_swap : write_pair_swap;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_count <= 10'd0;
            bank0_write_enable <= 1'b0;
            bank1_write_enable <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            if (start) begin
                write_count <= 10'd0;
            end else if (valid[6]) begin
                write_count <= write_count + 10'd1;
            end
            bank0_write_enable <= load_valid | (valid[6] & ~(product & write_pair_swap));
            bank1_write_enable <= load_valid | (valid[6] & ~(product & ~write_pair_swap));
            result_valid <= stream;
        end
    end

    always @(posedge clk) begin
        if (load_valid) begin
            bank0_write_addr <= load_index;
            bank1_write_addr <= load_index;
        end else begin
            bank0_write_addr <= write_pair_swap ? write_word_low : write_word_high;
            bank1_write_addr <= write_pair_swap ? write_word_high : write_word_low;
        end
        write_swap <= write_swap_next;
        result_inverse <= inverse;
        result_index <= write_count[8:0];
    end

endmodule
