module prefix_adder #(
    parameter WIDTH = 16
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input              carry_in,
    output [WIDTH-1:0] sum
);

    function integer level_count;
        input integer width;
        integer span;
        begin
            level_count = 0;
            span = 1;
            while (span < width) begin
                span = span * 2;
                level_count = level_count + 1;
            end
        end
    endfunction

    localparam LEVELS = level_count(WIDTH);

    wire [WIDTH-1:0] propagate = a ^ b;
    wire [WIDTH-1:0] generate_bit = a & b;

    // group generate and propagate after each Sklansky level
    wire [WIDTH*(LEVELS+1)-1:0] group_generate;
    wire [WIDTH*(LEVELS+1)-1:0] group_propagate;

    assign group_generate[0] = generate_bit[0] | (propagate[0] & carry_in);
    assign group_propagate[0] = propagate[0];

    genvar level;
    genvar position;
    generate
        if (WIDTH > 1) begin : g_base
            assign group_generate[WIDTH-1:1] = generate_bit[WIDTH-1:1];
            assign group_propagate[WIDTH-1:1] = propagate[WIDTH-1:1];
        end

        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            for (position = 0; position < WIDTH; position = position + 1) begin : g_position
                if ((position >> level) % 2 == 1) begin : g_merge
                    localparam LOWER = ((position >> level) << level) - 1;
                    assign group_generate[(level+1)*WIDTH+position] = group_generate[level*WIDTH+position]
                        | (group_propagate[level*WIDTH+position] & group_generate[level*WIDTH+LOWER]);
                    assign group_propagate[(level+1)*WIDTH+position] = group_propagate[level*WIDTH+position]
                        & group_propagate[level*WIDTH+LOWER];
                end else begin : g_pass
                    assign group_generate[(level+1)*WIDTH+position] = group_generate[level*WIDTH+position];
                    assign group_propagate[(level+1)*WIDTH+position] = group_propagate[level*WIDTH+position];
                end
            end
        end
    endgenerate

    wire [WIDTH-1:0] carries = {group_generate[LEVELS*WIDTH +: WIDTH-1], carry_in};

    assign sum = propagate ^ carries;

endmodule
