module wipe_terms (
    input  [5:0]  phase,
    input  [3:0]  sample,
    output [31:0] products
);

    // sample value (s ? -1 : 1) * (m ? 3 : 1), with I in bits 3:2 and Q in bits 1:0
    wire       i_sign = sample[3];
    wire       i_magnitude = sample[2];
    wire       q_sign = sample[1];
    wire       q_magnitude = sample[0];

    // a negative value reads the table half a turn on, C[i + 32] = -C[i]
    wire [5:0] cos_phase = phase;
    wire [5:0] sin_phase = {phase[5:4] - 2'd1, phase[3:0]};

    wire [7:0] i_cos;
    wire [7:0] q_sin;
    wire [7:0] q_cos;
    wire [7:0] i_sin_negated;

    carrier_table u_i_cos (
        .phase     ({cos_phase[5] ^ i_sign, cos_phase[4:0]}),
        .magnitude (i_magnitude),
        .value     (i_cos)
    );

    carrier_table u_q_sin (
        .phase     ({sin_phase[5] ^ q_sign, sin_phase[4:0]}),
        .magnitude (q_magnitude),
        .value     (q_sin)
    );

    carrier_table u_q_cos (
        .phase     ({cos_phase[5] ^ q_sign, cos_phase[4:0]}),
        .magnitude (q_magnitude),
        .value     (q_cos)
    );

    carrier_table u_i_sin_negated (
        .phase     ({sin_phase[5] ^ ~i_sign, sin_phase[4:0]}),
        .magnitude (i_magnitude),
        .value     (i_sin_negated)
    );

    // re = vi * c + vq * s, im = vq * c - vi * s
    assign products = {i_sin_negated, q_cos, q_sin, i_cos};

endmodule
