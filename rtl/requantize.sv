module requantize (
    input  logic [23:0] value,
    input  logic [3:0]  shift,
    input  logic        relu,
    output logic [7:0]  result
);

    logic        sign;
    logic [22:7] differs;
    logic [15:0] overflow;
    logic [7:0]  window;
    logic        round_bit;
    logic [7:0]  saturated;

    // value >>> shift fits in eight bits when bits 23 down to shift + 7 all equal the sign
    assign sign = value[23];
    assign differs = value[22:7] ^ {16{sign}};

    for (genvar position = 0; position < 16; position++) begin : g_overflow
        assign overflow[position] = |differs[22:position + 7];
    end

    // round half up: add the last bit shifted out
    assign window = value[{1'b0, shift} +: 8];
    assign round_bit = (shift != 4'd0) && value[{1'b0, shift} - 5'd1];

    assign saturated = overflow[shift] ? (sign ? 8'h80 : 8'h7f)
                     : (window == 8'h7f) ? 8'h7f
                     : window + {7'd0, round_bit};
    assign result = (relu && saturated[7]) ? 8'd0 : saturated;

endmodule
