module mac_lane (
    input  logic              clk,
    input  logic              step_valid,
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

    // operand and weight byte
    // an idle lane multiplies by zero, so its accumulator holds still between passes
    always_ff @(posedge clk) begin
        operand_q <= step_valid ? operand : 8'sd0;
        weight_q <= weight_row[8 * weight_select +: 8];
        start_q <= step_valid & step_first;
    end

    // product
    always_ff @(posedge clk) begin
        product_q <= operand_q * weight_q;
        clear_q <= start_q;
    end

    // accumulate, cleared by the first product of a pass
    always_ff @(posedge clk) begin
        if (clear_q) begin
            accumulator_q <= {{8{product_q[15]}}, product_q};
        end else begin
            accumulator_q <= accumulator_q + {{8{product_q[15]}}, product_q};
        end
    end

    assign accumulator = accumulator_q;

endmodule
