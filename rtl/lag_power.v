module lag_power #(
    parameter FFT_WIDTH = 16
) (
    input                  clk,
    input                  rst_n,
    input                  in_valid,
    input  [FFT_WIDTH-1:0] in_re,
    input  [FFT_WIDTH-1:0] in_im,
    output reg             out_valid,
    output reg [12:0]      power,
    output                 busy
);

    localparam W = FFT_WIDTH;
    localparam BITS = W - 7;
    localparam SUM_WIDTH = 2 * BITS + 2;
    localparam SHIFT = 2 * W - 27;

    // items of one square in a column: m[i] * m[j] for i < j at i + j + 1, m[i] at 2i,
    // and the term s * (2m + 1) that turns the ones' complement into the magnitude
    function integer pair_count;
        input integer column;
        integer lowest;
        integer highest;
        begin
            lowest = (column > BITS) ? column - BITS : 0;
            highest = (column >= 2) ? (column - 2) / 2 : -1;
            pair_count = (highest >= lowest) ? highest - lowest + 1 : 0;
        end
    endfunction

    function integer square_count;
        input integer column;
        begin
            square_count = pair_count(column)
                + (((column % 2) == 0 && column / 2 < BITS) ? 1 : 0)
                + ((column <= BITS) ? 1 : 0);
        end
    endfunction

    function integer tree_rows;
        input integer unused;
        integer column;
        integer widest;
        begin
            widest = 0;
            for (column = 0; column < SUM_WIDTH; column = column + 1) begin
                if (2 * square_count(column) > widest) begin
                    widest = 2 * square_count(column);
                end
            end
            tree_rows = widest;
        end
    endfunction

    localparam ROWS = tree_rows(0);

    // ones' complement magnitudes, anything outside W-6 bits saturates the power
    wire [6:0] re_top = in_re[W-1:W-7];
    wire [6:0] im_top = in_im[W-1:W-7];

    reg [BITS-1:0] magnitude_re;
    reg [BITS-1:0] magnitude_im;
    reg            sign_re;
    reg            sign_im;
    reg            oversize;

    always @(posedge clk) begin
        magnitude_re <= in_re[BITS-1:0] ^ {BITS{in_re[W-1]}};
        magnitude_im <= in_im[BITS-1:0] ^ {BITS{in_im[W-1]}};
        sign_re <= in_re[W-1];
        sign_im <= in_im[W-1];
        oversize <= ~((&re_top) | (~|re_top)) | ~((&im_top) | (~|im_top));
    end

    // packed partial products of both squares
    wire [SUM_WIDTH*ROWS-1:0] rows;

    genvar column;
    genvar row;
    generate
        for (column = 0; column < SUM_WIDTH; column = column + 1) begin : g_column
            localparam PAIRS = pair_count(column);
            localparam LOWEST = (column > BITS) ? column - BITS : 0;
            localparam HAS_DIAGONAL = ((column % 2) == 0 && column / 2 < BITS) ? 1 : 0;
            localparam COUNT = square_count(column);

            for (row = 0; row < ROWS; row = row + 1) begin : g_row
                localparam FIRST = (row < COUNT) ? 1 : 0;
                localparam ITEM = FIRST ? row : row - COUNT;

                if (row >= 2 * COUNT) begin : g_empty
                    assign rows[SUM_WIDTH*row+column] = 1'b0;
                end else if (ITEM < PAIRS) begin : g_pair
                    assign rows[SUM_WIDTH*row+column] = FIRST
                        ? magnitude_re[LOWEST+ITEM] & magnitude_re[column-1-LOWEST-ITEM]
                        : magnitude_im[LOWEST+ITEM] & magnitude_im[column-1-LOWEST-ITEM];
                end else if (ITEM < PAIRS + HAS_DIAGONAL) begin : g_diagonal
                    assign rows[SUM_WIDTH*row+column] = FIRST ? magnitude_re[column/2] : magnitude_im[column/2];
                end else if (column == 0) begin : g_sign
                    assign rows[SUM_WIDTH*row+column] = FIRST ? sign_re : sign_im;
                end else begin : g_sign_magnitude
                    assign rows[SUM_WIDTH*row+column] = FIRST ? sign_re & magnitude_re[column-1] : sign_im & magnitude_im[column-1];
                end
            end
        end
    endgenerate

    wire [SUM_WIDTH*2-1:0] redundant;

    carry_save_reduce #(.WIDTH(SUM_WIDTH), .ROWS_IN(ROWS), .ROWS_OUT(2)) u_reduce (
        .rows_in  (rows),
        .rows_out (redundant)
    );

    reg [SUM_WIDTH*2-1:0] redundant_2;
    reg                   oversize_2;

    always @(posedge clk) begin
        redundant_2 <= redundant;
        oversize_2 <= oversize;
    end

    // min(8191, sum >> (2W - 27))
    wire [SUM_WIDTH-1:0] total;

    prefix_adder #(.WIDTH(SUM_WIDTH)) u_total (
        .a        (redundant_2[SUM_WIDTH-1:0]),
        .b        (redundant_2[2*SUM_WIDTH-1:SUM_WIDTH]),
        .carry_in (1'b0),
        .sum      (total)
    );

    wire saturated = oversize_2 | (|total[SUM_WIDTH-1:SHIFT+13]);
    wire [SHIFT-1:0] unused_fraction = total[SHIFT-1:0];

    always @(posedge clk) begin
        power <= saturated ? 13'h1fff : total[SHIFT+12:SHIFT];
    end

    // valid pipeline
    reg valid_1;
    reg valid_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_1 <= in_valid;
            valid_2 <= valid_1;
            out_valid <= valid_2;
        end
    end

    assign busy = valid_1 | valid_2 | out_valid;

endmodule
