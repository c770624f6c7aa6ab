module combiner (
    input clk,
    input rst_n,
    input start,
    input window,
    input [9:0] start_lag,
    input [13:0] start_count,
    output reg done,
    output reg read_enable,
    output reg [8:0] l1_read_addr,
    output reg [7:0] l5_read_addr,
    input [25:0] l1_read_power,
    input [25:0] l5_read_power,
    input select,
    output second_valid,
    output selected_window,
    output [13:0] selected_power,
    output [13:0] selected_position,
    output [9:0] selected_l1_lag,
    output [12:0] selected_l1_power,
    output [12:0] selected_l5_power
);

    // lag sequencer
    reg active;
    reg issuing;
    reg [1:0] phase;
    reg [8:0] lag;
    reg [9:0] mapped_lag;
    reg [3:0] remainder;
    reg [13:0] position;
    reg current_window;

    // tags of the lag being read, held until the next read three cycles later
    reg [9:0] issue_l1_lag;
    reg issue_l5_upper;
    reg [13:0] issue_position;

    // one valid bit for each cycle of the candidate pipeline
    reg fetch1_valid;
    reg fetch2_valid;
    reg front_valid;
    reg sum_valid;
    reg back_valid;
    reg distance_valid;
    reg update_valid;

    // front half, surface fields and combined power
    reg [12:0] front_l1_power;
    reg [12:0] front_l5_power;
    reg [9:0] front_l1_lag;
    reg [13:0] front_position;
    reg [6:0] sum_low;
    reg sum_carry;

    // back half, compares against the held candidates
    reg [13:0] back_power;
    reg [12:0] back_l1_power;
    reg [12:0] back_l5_power;
    reg [9:0] back_l1_lag;
    reg [13:0] back_position;
    reg above_best;
    reg above_second;
    reg [14:0] best_distance;
    reg [14:0] second_distance;
    reg best_borrow;
    reg second_borrow;

    // candidates
    reg best_valid;
    reg best_window;
    reg [13:0] best_power;
    reg [13:0] best_position;
    reg [9:0] best_l1_lag;
    reg [12:0] best_l1_power;
    reg [12:0] best_l5_power;
    reg second_valid_q;
    reg second_window;
    reg [13:0] second_power;
    reg [13:0] second_position;
    reg [9:0] second_l1_lag;
    reg [12:0] second_l1_power;
    reg [12:0] second_l5_power;

    wire pipeline_empty = !read_enable && !fetch1_valid && !fetch2_valid && !front_valid
                       && !sum_valid && !back_valid && !distance_valid && !update_valid;
    wire issue_now = issuing && (phase == 2'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            issuing <= 1'b0;
            phase <= 2'd0;
            lag <= 9'd0;
            mapped_lag <= 10'd0;
            remainder <= 4'd0;
            position <= 14'd0;
            current_window <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                active <= 1'b1;
                issuing <= 1'b1;
                phase <= 2'd0;
                lag <= 9'd0;
                mapped_lag <= start_lag - 10'd26;
                remainder <= 4'd9;
                position <= start_count;
                current_window <= window;
            end else if (issuing) begin
                if (phase == 2'd2)
                    phase <= 2'd0;
                else
                    phase <= phase + 2'd1;
                if (phase == 2'd0) begin
                    lag <= lag + 9'd1;
                    if (lag == 9'd511)
                        issuing <= 1'b0;
                    if (position == 14'd10239)
                        position <= 14'd0;
                    else
                        position <= position + 14'd1;
                    // floor((l - 251) / 10) steps up when the remainder wraps
                    if (remainder == 4'd9) begin
                        remainder <= 4'd0;
                        mapped_lag <= mapped_lag + 10'd1;
                    end else begin
                        remainder <= remainder + 4'd1;
                    end
                end
            end else if (active && pipeline_empty) begin
                active <= 1'b0;
                done <= 1'b1;
            end
        end
    end

    // surface reads, one lag every third cycle, so that a candidate's compares
    // always see the update made by the one before it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
            fetch1_valid <= 1'b0;
            fetch2_valid <= 1'b0;
            front_valid <= 1'b0;
            sum_valid <= 1'b0;
            back_valid <= 1'b0;
            distance_valid <= 1'b0;
            update_valid <= 1'b0;
        end else begin
            read_enable <= issue_now;
            fetch1_valid <= read_enable;
            fetch2_valid <= fetch1_valid;
            front_valid <= fetch2_valid;
            sum_valid <= front_valid;
            back_valid <= sum_valid;
            distance_valid <= back_valid;
            update_valid <= distance_valid;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_read_addr <= 9'd0;
            l5_read_addr <= 8'd0;
        end else if (issue_now) begin
            l1_read_addr <= mapped_lag[8:0];
            l5_read_addr <= lag[7:0];
        end
    end

    always @(posedge clk) begin
        if (issue_now) begin
            issue_l1_lag <= mapped_lag;
            issue_l5_upper <= lag[8];
            issue_position <= position;
        end
    end

    // surface fields
    always @(posedge clk) begin
        if (fetch2_valid) begin
            if (issue_l1_lag[9])
                front_l1_power <= l1_read_power[25:13];
            else
                front_l1_power <= l1_read_power[12:0];
            if (issue_l5_upper)
                front_l5_power <= l5_read_power[25:13];
            else
                front_l5_power <= l5_read_power[12:0];
            front_l1_lag <= issue_l1_lag;
            front_position <= issue_position;
        end
    end

    // combined power, low bits first
    always @(posedge clk) begin
        if (front_valid)
            {sum_carry, sum_low} <= {1'b0, front_l1_power[6:0]} + {1'b0, front_l5_power[6:0]};
    end

    always @(posedge clk) begin
        if (sum_valid) begin
            back_power[13:7] <= {1'b0, front_l1_power[12:7]} + {1'b0, front_l5_power[12:7]} + {6'd0, sum_carry};
            back_power[6:0] <= sum_low;
            back_l1_power <= front_l1_power;
            back_l5_power <= front_l5_power;
            back_l1_lag <= front_l1_lag;
            back_position <= front_position;
        end
    end

    // power compares and position distances, low bits first
    always @(posedge clk) begin
        if (back_valid) begin
            above_best <= back_power > best_power;
            above_second <= back_power > second_power;
            {best_borrow, best_distance[6:0]} <= {1'b0, best_position[6:0]} - {1'b0, back_position[6:0]};
            {second_borrow, second_distance[6:0]} <= {1'b0, second_position[6:0]} - {1'b0, back_position[6:0]};
        end
        if (distance_valid) begin
            best_distance[14:7] <= {1'b0, best_position[13:7]} - {1'b0, back_position[13:7]} - {7'd0, best_borrow};
            second_distance[14:7] <= {1'b0, second_position[13:7]} - {1'b0, back_position[13:7]} - {7'd0, second_borrow};
        end
    end

    // near means within two positions modulo 10240
    wire near_best = (best_distance == 15'd0) || (best_distance == 15'd1) || (best_distance == 15'd2)
                  || (best_distance == 15'h7fff) || (best_distance == 15'h7ffe)
                  || (best_distance == 15'd10238) || (best_distance == 15'd10239)
                  || (best_distance == 15'h5801) || (best_distance == 15'h5802);
    wire near_second = (second_distance == 15'd0) || (second_distance == 15'd1) || (second_distance == 15'd2)
                    || (second_distance == 15'h7fff) || (second_distance == 15'h7ffe)
                    || (second_distance == 15'd10238) || (second_distance == 15'd10239)
                    || (second_distance == 15'h5801) || (second_distance == 15'h5802);

    // best and second update
    wire beats_best = !best_valid || above_best;
    wire best_to_second = best_valid && !near_best;
    wire beats_second = (!second_valid_q || above_second) && !near_best;
    wire take_best = update_valid && beats_best;
    wire take_second = update_valid && !beats_best && beats_second;
    wire move_best = take_best && best_to_second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_valid <= 1'b0;
            second_valid_q <= 1'b0;
        end else if (start && !window) begin
            best_valid <= 1'b0;
            second_valid_q <= 1'b0;
        end else if (take_best) begin
            best_valid <= 1'b1;
            if (best_to_second)
                second_valid_q <= 1'b1;
            else if (near_second)
                second_valid_q <= 1'b0;
        end else if (take_second) begin
            second_valid_q <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (take_best) begin
            best_window <= current_window;
            best_power <= back_power;
            best_position <= back_position;
            best_l1_lag <= back_l1_lag;
            best_l1_power <= back_l1_power;
            best_l5_power <= back_l5_power;
        end
        if (move_best) begin
            second_window <= best_window;
            second_power <= best_power;
            second_position <= best_position;
            second_l1_lag <= best_l1_lag;
            second_l1_power <= best_l1_power;
            second_l5_power <= best_l5_power;
        end else if (take_second) begin
            second_window <= current_window;
            second_power <= back_power;
            second_position <= back_position;
            second_l1_lag <= back_l1_lag;
            second_l1_power <= back_l1_power;
            second_l5_power <= back_l5_power;
        end
    end

    assign second_valid = second_valid_q;
    assign selected_window = select ? second_window : best_window;
    assign selected_power = select ? second_power : best_power;
    assign selected_position = select ? second_position : best_position;
    assign selected_l1_lag = select ? second_l1_lag : best_l1_lag;
    assign selected_l1_power = select ? second_l1_power : best_l1_power;
    assign selected_l5_power = select ? second_l5_power : best_l5_power;

endmodule
