module booth_rows #(
    parameter DATA_WIDTH = 17,
    parameter COEF_WIDTH = 16,
    parameter OUT_WIDTH  = 34,
    parameter DIGITS     = (COEF_WIDTH + 1) / 2
) (
    input  [DATA_WIDTH-1:0]           data,
    input  [COEF_WIDTH-1:0]           coef,
    input                             negate,
    output [OUT_WIDTH*(DIGITS+1)-1:0] rows
);

    localparam ROW_WIDTH = DATA_WIDTH + 1;

    // sign-extension constant of every row, -sum(2^(ROW_WIDTH-1+2j)) modulo the output width
    function [OUT_WIDTH-1:0] sign_constant;
        input integer digits;
        integer digit;
        reg [OUT_WIDTH-1:0] total;
        begin
            total = {OUT_WIDTH{1'b0}};
            for (digit = 0; digit < digits; digit = digit + 1) begin
                if (ROW_WIDTH - 1 + 2 * digit < OUT_WIDTH) begin
                    total = total + ({{(OUT_WIDTH-1){1'b0}}, 1'b1} << (ROW_WIDTH - 1 + 2 * digit));
                end
            end
            sign_constant = ~total + {{(OUT_WIDTH-1){1'b0}}, 1'b1};
        end
    endfunction

    wire [2*DIGITS-1:0] coef_wide;
    wire [2*DIGITS:0]   coef_bits = {coef_wide, 1'b0};
    wire [ROW_WIDTH:0]  data_bits = {data[DATA_WIDTH-1], data, 1'b0};

    sign_extend #(.IN_WIDTH(COEF_WIDTH), .OUT_WIDTH(2 * DIGITS)) u_extend (
        .value    (coef),
        .extended (coef_wide)
    );
    wire [OUT_WIDTH-1:0] negate_bits;

    genvar digit;
    genvar position;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_digit
            wire [2:0] triple = coef_bits[2*digit+2:2*digit];
            wire       one = triple[1] ^ triple[0];
            wire       two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
            wire       minus = triple[2] ^ negate;
            wire [ROW_WIDTH-1:0] magnitude;
            wire [ROW_WIDTH-1:0] product;
            wire [OUT_WIDTH-1:0] aligned;

            for (position = 0; position < ROW_WIDTH; position = position + 1) begin : g_position
                assign magnitude[position] = (one & data_bits[position+1]) | (two & data_bits[position]);
            end

            // inverted sign bit, the rest of the sign extension is in the constant
            assign product = magnitude ^ {ROW_WIDTH{minus}};
            assign aligned = {{(OUT_WIDTH-ROW_WIDTH){1'b0}}, ~product[ROW_WIDTH-1], product[ROW_WIDTH-2:0]};
            assign rows[OUT_WIDTH*digit +: OUT_WIDTH] = aligned << (2 * digit);

            assign negate_bits[2*digit] = minus;
            if (2 * digit + 1 < OUT_WIDTH) begin : g_gap
                assign negate_bits[2*digit+1] = 1'b0;
            end
        end

        if (2 * DIGITS < OUT_WIDTH) begin : g_upper
            assign negate_bits[OUT_WIDTH-1:2*DIGITS] = {(OUT_WIDTH-2*DIGITS){1'b0}};
        end
    endgenerate

    assign rows[OUT_WIDTH*DIGITS +: OUT_WIDTH] = negate_bits | sign_constant(DIGITS);

endmodule
