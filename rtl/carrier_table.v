module carrier_table (
    input      [5:0] phase,
    input            magnitude,
    output     [7:0] value
);

    reg signed [7:0] single;
    reg signed [7:0] triple;

    // round(31 * cos(2 * pi * phase / 64)) and three times that
    always @(*) begin
        case (phase)
            6'd0: begin
                single = 8'sd31;
                triple = 8'sd93;
            end
            6'd1: begin
                single = 8'sd31;
                triple = 8'sd93;
            end
            6'd2: begin
                single = 8'sd30;
                triple = 8'sd90;
            end
            6'd3: begin
                single = 8'sd30;
                triple = 8'sd90;
            end
            6'd4: begin
                single = 8'sd29;
                triple = 8'sd87;
            end
            6'd5: begin
                single = 8'sd27;
                triple = 8'sd81;
            end
            6'd6: begin
                single = 8'sd26;
                triple = 8'sd78;
            end
            6'd7: begin
                single = 8'sd24;
                triple = 8'sd72;
            end
            6'd8: begin
                single = 8'sd22;
                triple = 8'sd66;
            end
            6'd9: begin
                single = 8'sd20;
                triple = 8'sd60;
            end
            6'd10: begin
                single = 8'sd17;
                triple = 8'sd51;
            end
            6'd11: begin
                single = 8'sd15;
                triple = 8'sd45;
            end
            6'd12: begin
                single = 8'sd12;
                triple = 8'sd36;
            end
            6'd13: begin
                single = 8'sd9;
                triple = 8'sd27;
            end
            6'd14: begin
                single = 8'sd6;
                triple = 8'sd18;
            end
            6'd15: begin
                single = 8'sd3;
                triple = 8'sd9;
            end
            6'd16: begin
                single = 8'sd0;
                triple = 8'sd0;
            end
            6'd17: begin
                single = -8'sd3;
                triple = -8'sd9;
            end
            6'd18: begin
                single = -8'sd6;
                triple = -8'sd18;
            end
            6'd19: begin
                single = -8'sd9;
                triple = -8'sd27;
            end
            6'd20: begin
                single = -8'sd12;
                triple = -8'sd36;
            end
            6'd21: begin
                single = -8'sd15;
                triple = -8'sd45;
            end
            6'd22: begin
                single = -8'sd17;
                triple = -8'sd51;
            end
            6'd23: begin
                single = -8'sd20;
                triple = -8'sd60;
            end
            6'd24: begin
                single = -8'sd22;
                triple = -8'sd66;
            end
            6'd25: begin
                single = -8'sd24;
                triple = -8'sd72;
            end
            6'd26: begin
                single = -8'sd26;
                triple = -8'sd78;
            end
            6'd27: begin
                single = -8'sd27;
                triple = -8'sd81;
            end
            6'd28: begin
                single = -8'sd29;
                triple = -8'sd87;
            end
            6'd29: begin
                single = -8'sd30;
                triple = -8'sd90;
            end
            6'd30: begin
                single = -8'sd30;
                triple = -8'sd90;
            end
            6'd31: begin
                single = -8'sd31;
                triple = -8'sd93;
            end
            6'd32: begin
                single = -8'sd31;
                triple = -8'sd93;
            end
            6'd33: begin
                single = -8'sd31;
                triple = -8'sd93;
            end
            6'd34: begin
                single = -8'sd30;
                triple = -8'sd90;
            end
            6'd35: begin
                single = -8'sd30;
                triple = -8'sd90;
            end
            6'd36: begin
                single = -8'sd29;
                triple = -8'sd87;
            end
            6'd37: begin
                single = -8'sd27;
                triple = -8'sd81;
            end
            6'd38: begin
                single = -8'sd26;
                triple = -8'sd78;
            end
            6'd39: begin
                single = -8'sd24;
                triple = -8'sd72;
            end
            6'd40: begin
                single = -8'sd22;
                triple = -8'sd66;
            end
            6'd41: begin
                single = -8'sd20;
                triple = -8'sd60;
            end
            6'd42: begin
                single = -8'sd17;
                triple = -8'sd51;
            end
            6'd43: begin
                single = -8'sd15;
                triple = -8'sd45;
            end
            6'd44: begin
                single = -8'sd12;
                triple = -8'sd36;
            end
            6'd45: begin
                single = -8'sd9;
                triple = -8'sd27;
            end
            6'd46: begin
                single = -8'sd6;
                triple = -8'sd18;
            end
            6'd47: begin
                single = -8'sd3;
                triple = -8'sd9;
            end
            6'd48: begin
                single = 8'sd0;
                triple = 8'sd0;
            end
            6'd49: begin
                single = 8'sd3;
                triple = 8'sd9;
            end
            6'd50: begin
                single = 8'sd6;
                triple = 8'sd18;
            end
            6'd51: begin
                single = 8'sd9;
                triple = 8'sd27;
            end
            6'd52: begin
                single = 8'sd12;
                triple = 8'sd36;
            end
            6'd53: begin
                single = 8'sd15;
                triple = 8'sd45;
            end
            6'd54: begin
                single = 8'sd17;
                triple = 8'sd51;
            end
            6'd55: begin
                single = 8'sd20;
                triple = 8'sd60;
            end
            6'd56: begin
                single = 8'sd22;
                triple = 8'sd66;
            end
            6'd57: begin
                single = 8'sd24;
                triple = 8'sd72;
            end
            6'd58: begin
                single = 8'sd26;
                triple = 8'sd78;
            end
            6'd59: begin
                single = 8'sd27;
                triple = 8'sd81;
            end
            6'd60: begin
                single = 8'sd29;
                triple = 8'sd87;
            end
            6'd61: begin
                single = 8'sd30;
                triple = 8'sd90;
            end
            6'd62: begin
                single = 8'sd30;
                triple = 8'sd90;
            end
            default: begin
                single = 8'sd31;
                triple = 8'sd93;
            end
        endcase
    end

    assign value = magnitude ? triple : single;

endmodule
