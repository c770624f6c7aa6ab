module async_fifo #(parameter WIDTH = 8) (
    input              write_clk,
    input              write_rst_n,
    input              test_enable,
    input              write_clear,
    input              write_push,
    input  [WIDTH-1:0] write_data,
    output [2:0]       write_count,
    input              read_clk,
    input              read_rst_n,
    input              read_clear,
    input              read_pop,
    output [WIDTH-1:0] read_data,
    output [2:0]       read_count
);

    reg  [WIDTH-1:0] entry [0:3];
    reg  [2:0]       write_binary;
    reg  [2:0]       write_gray;
    reg  [2:0]       read_binary;
    reg  [2:0]       read_gray;
    wire [2:0]       write_gray_far;
    wire [2:0]       read_gray_far;
    wire [2:0]       write_binary_far;
    wire [2:0]       read_binary_far;
    wire [2:0]       write_next;
    wire [2:0]       read_next;

    // write side
    assign write_next = write_binary + 3'd1;

    // storage clock, open only for a push
    wire entry_clk;

    clock_gate u_entry_gate (
        .clk         (write_clk),
        .enable      (write_push),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
    );

    always @(posedge entry_clk) begin
        if (write_push)
            entry[write_binary[1:0]] <= write_data;
    end

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= 3'd0;
            write_gray <= 3'd0;
        end else if (write_clear) begin
            write_binary <= 3'd0;
            write_gray <= 3'd0;
        end else if (write_push) begin
            write_binary <= write_next;
            write_gray <= write_next ^ {1'b0, write_next[2:1]};
        end
    end

    assign read_binary_far = {read_gray_far[2], read_gray_far[2] ^ read_gray_far[1], ^read_gray_far};
    assign write_count = write_clear ? 3'd0 : write_binary - read_binary_far;

    // read side
    assign read_next = read_binary + 3'd1;

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= 3'd0;
            read_gray <= 3'd0;
        end else if (read_clear) begin
            read_binary <= 3'd0;
            read_gray <= 3'd0;
        end else if (read_pop) begin
            read_binary <= read_next;
            read_gray <= read_next ^ {1'b0, read_next[2:1]};
        end
    end

    assign write_binary_far = {write_gray_far[2], write_gray_far[2] ^ write_gray_far[1], ^write_gray_far};
    assign read_count = read_clear ? 3'd0 : write_binary_far - read_binary;
    assign read_data = entry[read_binary[1:0]];

    // pointer crossings
    // Four stages rather than two, so that the far end's clear, which takes
    // two or three cycles, always lands before a pointer reset at the near end.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin : g_pointer
            sync_bit #(.STAGES(4)) u_write_sync (
                .clk   (read_clk),
                .rst_n (read_rst_n),
                .d     (write_gray[bit_index]),
                .q     (write_gray_far[bit_index])
            );

            sync_bit #(.STAGES(4)) u_read_sync (
                .clk   (write_clk),
                .rst_n (write_rst_n),
                .d     (read_gray[bit_index]),
                .q     (read_gray_far[bit_index])
            );
        end
    endgenerate

endmodule
