module requantize_pt (
    input  logic [23:0] value,
    input  logic [3:0]  shift,
    input  logic        relu,
    input  logic        wide,
    output logic [8:0]  result
);

    logic [7:0]  narrow;
    logic [22:9] high;
    logic [15:0] overflow;
    logic [8:0]  window;
    logic        round_bit;
    logic [8:0]  pt;

    requantize u_narrow (
        .value  (value),
        .shift  (shift),
        .relu   (relu),
        .result (narrow)
    );

    // pt saturates to 0..511: a positive value >>> shift fits when bits 22 down to shift + 9 are zero
    assign high = value[22:9];

    assign overflow[15:14] = 2'b00;

    for (genvar position = 0; position < 14; position++) begin : g_overflow
        assign overflow[position] = |high[22:position + 9];
    end

    assign window = value[{1'b0, shift} +: 9];
    assign round_bit = (shift != 4'd0) && value[{1'b0, shift} - 5'd1];

    assign pt = value[23] ? 9'd0
              : (overflow[shift] || window == 9'h1ff) ? 9'h1ff
              : window + {8'd0, round_bit};

    assign result = wide ? pt : {1'b0, narrow};

endmodule
