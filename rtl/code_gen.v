module code_gen #(
    parameter BAND = 0
) (
    input       clk,
    input       rst_n,
    input       start,
    input [5:0] prn,
    input       advance,
    output      chip_even,
    output      chip_odd
);

    reg first;

    // the first sample pair repeats chip 0, later pairs take two new chips
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first <= 1'b0;
        end else if (start) begin
            first <= 1'b1;
        end else if (advance) begin
            first <= 1'b0;
        end
    end

    generate
        if (BAND == 0) begin : g_ca
            // C/A code, bit n - 1 holds stage n
            reg [9:0] g1;
            reg [9:0] g2;
            reg [9:0] phase_select;
            reg [9:0] selected;

            always @(*) begin
                case (prn)
                    6'd1: phase_select = 10'b0000100010;
                    6'd2: phase_select = 10'b0001000100;
                    6'd3: phase_select = 10'b0010001000;
                    6'd4: phase_select = 10'b0100010000;
                    6'd5: phase_select = 10'b0100000001;
                    6'd6: phase_select = 10'b1000000010;
                    6'd7: phase_select = 10'b0010000001;
                    6'd8: phase_select = 10'b0100000010;
                    6'd9: phase_select = 10'b1000000100;
                    6'd10: phase_select = 10'b0000000110;
                    6'd11: phase_select = 10'b0000001100;
                    6'd12: phase_select = 10'b0000110000;
                    6'd13: phase_select = 10'b0001100000;
                    6'd14: phase_select = 10'b0011000000;
                    6'd15: phase_select = 10'b0110000000;
                    6'd16: phase_select = 10'b1100000000;
                    6'd17: phase_select = 10'b0000001001;
                    6'd18: phase_select = 10'b0000010010;
                    6'd19: phase_select = 10'b0000100100;
                    6'd20: phase_select = 10'b0001001000;
                    6'd21: phase_select = 10'b0010010000;
                    6'd22: phase_select = 10'b0100100000;
                    6'd23: phase_select = 10'b0000000101;
                    6'd24: phase_select = 10'b0000101000;
                    6'd25: phase_select = 10'b0001010000;
                    6'd26: phase_select = 10'b0010100000;
                    6'd27: phase_select = 10'b0101000000;
                    6'd28: phase_select = 10'b1010000000;
                    6'd29: phase_select = 10'b0000100001;
                    6'd30: phase_select = 10'b0001000010;
                    6'd31: phase_select = 10'b0010000100;
                    6'd32: phase_select = 10'b0100001000;
                    default: phase_select = 10'b0000000000;
                endcase
            end

            wire       g1_feedback = g1[2] ^ g1[9];
            wire       g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9];
            wire [9:0] g1_next = {g1[8:0], g1_feedback};
            wire [9:0] g2_next = {g2[8:0], g2_feedback};
            wire       g1_next_feedback = g1_next[2] ^ g1_next[9];
            wire       g2_next_feedback = g2_next[1] ^ g2_next[2] ^ g2_next[5] ^ g2_next[7] ^ g2_next[8] ^ g2_next[9];
            wire       chip_now = g1[9] ^ (^(g2 & selected));
            wire       chip_next = g1_next[9] ^ (^(g2_next & selected));

            always @(posedge clk) begin
                if (start) begin
                    g1 <= 10'h3ff;
                    g2 <= 10'h3ff;
                    selected <= phase_select;
                end else if (advance) begin
                    if (first) begin
                        g1 <= g1_next;
                        g2 <= g2_next;
                    end else begin
                        g1 <= {g1_next[8:0], g1_next_feedback};
                        g2 <= {g2_next[8:0], g2_next_feedback};
                    end
                end
            end

            assign chip_even = chip_now;
            assign chip_odd = first ? chip_now : chip_next;
        end else begin : g_l5
            // L5 pilot primary code, bit n - 1 holds stage n
            reg [12:0] xa;
            reg [12:0] xb;
            reg [12:0] initial_state;

            always @(*) begin
                case (prn)
                    6'd1: initial_state = 13'b0011001101001;
                    6'd2: initial_state = 13'b0110111100010;
                    6'd3: initial_state = 13'b1100010001111;
                    6'd4: initial_state = 13'b0101011011100;
                    6'd5: initial_state = 13'b0100110111100;
                    6'd6: initial_state = 13'b1001010101010;
                    6'd7: initial_state = 13'b1000000111111;
                    6'd8: initial_state = 13'b0001011010110;
                    6'd9: initial_state = 13'b1100001011101;
                    6'd10: initial_state = 13'b0110000100100;
                    6'd11: initial_state = 13'b1010000001000;
                    6'd12: initial_state = 13'b1010001101010;
                    6'd13: initial_state = 13'b1010010110010;
                    6'd14: initial_state = 13'b1111110000101;
                    6'd15: initial_state = 13'b1111000111101;
                    6'd16: initial_state = 13'b1111101001011;
                    6'd17: initial_state = 13'b0001001100111;
                    6'd18: initial_state = 13'b0010011101101;
                    6'd19: initial_state = 13'b1101101001100;
                    6'd20: initial_state = 13'b1000111000011;
                    6'd21: initial_state = 13'b0000100110110;
                    6'd22: initial_state = 13'b0111000110100;
                    6'd23: initial_state = 13'b1011111010001;
                    6'd24: initial_state = 13'b1100111110110;
                    6'd25: initial_state = 13'b1101100100010;
                    6'd26: initial_state = 13'b0011110101010;
                    6'd27: initial_state = 13'b0101111100001;
                    6'd28: initial_state = 13'b0100001011111;
                    6'd29: initial_state = 13'b0010010001010;
                    6'd30: initial_state = 13'b1001111000001;
                    6'd31: initial_state = 13'b1010011111010;
                    6'd32: initial_state = 13'b0101010001001;
                    default: initial_state = 13'b0000000000000;
                endcase
            end

            wire        xa_feedback = xa[8] ^ xa[9] ^ xa[11] ^ xa[12];
            wire        xb_feedback = xb[0] ^ xb[2] ^ xb[3] ^ xb[5] ^ xb[6] ^ xb[7] ^ xb[11] ^ xb[12];
            wire [12:0] xa_next = {xa[11:0], xa_feedback};
            wire [12:0] xb_next = {xb[11:0], xb_feedback};
            wire        xa_next_feedback = xa_next[8] ^ xa_next[9] ^ xa_next[11] ^ xa_next[12];
            wire        xb_next_feedback = xb_next[0] ^ xb_next[2] ^ xb_next[3] ^ xb_next[5] ^ xb_next[6] ^ xb_next[7]
                                         ^ xb_next[11] ^ xb_next[12];
            wire        chip_now = xa[12] ^ xb[12];
            wire        chip_next = xa_next[12] ^ xb_next[12];

            always @(posedge clk) begin
                if (start) begin
                    xa <= 13'h1fff;
                    xb <= initial_state;
                end else if (advance) begin
                    if (first) begin
                        xa <= xa_next;
                        xb <= xb_next;
                    end else begin
                        xa <= {xa_next[11:0], xa_next_feedback};
                        xb <= {xb_next[11:0], xb_next_feedback};
                    end
                end
            end

            assign chip_even = chip_now;
            assign chip_odd = first ? chip_now : chip_next;
        end
    endgenerate

endmodule
