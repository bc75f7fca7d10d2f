module mac_lane (
    input  logic              operand_clock,
    input  logic              product_clock,
    input  logic              accumulator_clock,
    input  logic              step_first,
    input  logic [2:0]        weight_select,
    input  logic signed [7:0] operand,
    input  logic [63:0]       weight_row,
    output logic [23:0]       accumulator
);

    logic signed [7:0]  operand_q;
    logic signed [7:0]  weight_q;
    logic               start_q;
    logic signed [15:0] product_q;
    logic               clear_q;
    logic signed [23:0] accumulator_q;

    // Each stage has its own gated clock, which runs only in the cycles that
    // carry a step through that stage, so an idle lane holds every register.

    // operand and weight byte
    always_ff @(posedge operand_clock) begin
        operand_q <= operand;
        weight_q <= weight_row[8 * weight_select +: 8];
        start_q <= step_first;
    end

    // product
    always_ff @(posedge product_clock) begin
        product_q <= operand_q * weight_q;
        clear_q <= start_q;
    end

    // accumulate, cleared by the first product of a pass
    always_ff @(posedge accumulator_clock) begin
        if (clear_q) begin
            accumulator_q <= {{8{product_q[15]}}, product_q};
        end else begin
            accumulator_q <= accumulator_q + {{8{product_q[15]}}, product_q};
        end
    end

    assign accumulator = accumulator_q;

endmodule
