module carry_save_reduce #(
    parameter WIDTH    = 32,
    parameter ROWS_IN  = 8,
    parameter ROWS_OUT = 2
) (
    input  [WIDTH*ROWS_IN-1:0]  rows_in,
    output [WIDTH*ROWS_OUT-1:0] rows_out
);

    // rows left after one layer of 3:2 compressors
    function integer next_rows;
        input integer row_count;
        begin
            next_rows = 2 * (row_count / 3) + row_count % 3;
        end
    endfunction

    function integer layer_count;
        input integer row_count;
        input integer target;
        integer count;
        begin
            count = 0;
            while (row_count > target) begin
                row_count = next_rows(row_count);
                count = count + 1;
            end
            layer_count = count;
        end
    endfunction

    function integer rows_at;
        input integer row_count;
        input integer layer;
        integer step;
        begin
            for (step = 0; step < layer; step = step + 1) begin
                row_count = next_rows(row_count);
            end
            rows_at = row_count;
        end
    endfunction

    function integer base_at;
        input integer row_count;
        input integer layer;
        integer step;
        integer base;
        begin
            base = 0;
            for (step = 0; step < layer; step = step + 1) begin
                base = base + row_count;
                row_count = next_rows(row_count);
            end
            base_at = base;
        end
    endfunction

    localparam LAYERS = layer_count(ROWS_IN, ROWS_OUT);
    localparam NODES = base_at(ROWS_IN, LAYERS) + rows_at(ROWS_IN, LAYERS);
    localparam FINAL_ROWS = rows_at(ROWS_IN, LAYERS);
    localparam FINAL_BASE = base_at(ROWS_IN, LAYERS);

    wire [WIDTH*NODES-1:0] node;

    assign node[WIDTH*ROWS_IN-1:0] = rows_in;

    genvar layer;
    genvar group;
    genvar rest;
    generate
        for (layer = 0; layer < LAYERS; layer = layer + 1) begin : g_layer
            localparam IN_ROWS = rows_at(ROWS_IN, layer);
            localparam IN_BASE = base_at(ROWS_IN, layer);
            localparam OUT_BASE = base_at(ROWS_IN, layer + 1);
            localparam GROUPS = IN_ROWS / 3;

            for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                wire [WIDTH-1:0] x = node[WIDTH*(IN_BASE+3*group) +: WIDTH];
                wire [WIDTH-1:0] y = node[WIDTH*(IN_BASE+3*group+1) +: WIDTH];
                wire [WIDTH-1:0] z = node[WIDTH*(IN_BASE+3*group+2) +: WIDTH];
                wire [WIDTH-2:0] majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
                assign node[WIDTH*(OUT_BASE+2*group) +: WIDTH] = x ^ y ^ z;
                assign node[WIDTH*(OUT_BASE+2*group+1) +: WIDTH] = {majority, 1'b0};
            end

            for (rest = 0; rest < IN_ROWS % 3; rest = rest + 1) begin : g_rest
                assign node[WIDTH*(OUT_BASE+2*GROUPS+rest) +: WIDTH] = node[WIDTH*(IN_BASE+3*GROUPS+rest) +: WIDTH];
            end
        end

        if (FINAL_ROWS < ROWS_OUT) begin : g_pad
            assign rows_out[WIDTH*ROWS_OUT-1:WIDTH*FINAL_ROWS] = {(WIDTH*(ROWS_OUT-FINAL_ROWS)){1'b0}};
        end
    endgenerate

    assign rows_out[WIDTH*FINAL_ROWS-1:0] = node[WIDTH*FINAL_BASE +: WIDTH*FINAL_ROWS];

endmodule
