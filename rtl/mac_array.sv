module mac_array #(
    parameter int LANES = 32
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 scan_en,

    input  logic                 step_valid,
    input  logic                 step_first,
    input  logic                 step_last,
    input  logic [2:0]           step_select,
    input  logic [3:0]           step_shift,
    input  logic [3:0]           step_pt_shift,
    input  logic                 step_relu,
    input  logic                 step_head,

    input  logic [4*LANES-1:0]   operand,
    input  logic [255:0]         weight_north,
    input  logic [255:0]         weight_south,

    output logic [8*LANES-1:0]   lane_value,
    output logic [127:0]         result_score,
    output logic [143:0]         result_pt
);

    localparam int CLUSTER_LANES = LANES / 2;
    localparam int CLUSTER_PAIRS = LANES / 4;

    logic [1:0]   valid_q;
    logic [1:0]   first_q;
    logic [1:0]   last_q;
    logic [5:0]   select_q;
    logic [5:0]   done_q;
    logic [31:0]  shift_q;
    logic [31:0]  pt_shift_q;
    logic [7:0]   relu_q;
    logic [7:0]   head_q;
    logic [1:0]   result_clock;
    logic [511:0] weight_word;

    assign weight_word = {weight_south, weight_north};

    for (genvar c = 0; c < 2; c++) begin : g_cluster

        // step control, one copy per cluster
        always_ff @(posedge clk) begin
            if (reset) begin
                valid_q[c] <= 1'b0;
                first_q[c] <= 1'b0;
                done_q[3 * c +: 3] <= 3'd0;
            end else begin
                valid_q[c] <= step_valid;
                first_q[c] <= step_valid & step_first;
                done_q[3 * c +: 3] <= {done_q[3 * c +: 2], valid_q[c] & last_q[c]};
            end
        end

        always_ff @(posedge clk) begin
            select_q[3 * c +: 3] <= step_select;
            last_q[c] <= step_last;
        end

        // requantization settings follow the steps to the accumulator, four stages
        always_ff @(posedge clk) begin
            shift_q[16 * c +: 16] <= {shift_q[16 * c +: 12], step_shift};
            pt_shift_q[16 * c +: 16] <= {pt_shift_q[16 * c +: 12], step_pt_shift};
            relu_q[4 * c +: 4] <= {relu_q[4 * c +: 3], step_relu};
            head_q[4 * c +: 4] <= {head_q[4 * c +: 3], step_head};
        end

        clock_gate u_result_gate (
            .clk         (clk),
            .enable      (done_q[3 * c + 2] | reset),
            .test_enable (scan_en),
            .gated_clk   (result_clock[c])
        );

    end

    for (genvar j = 0; j < LANES; j++) begin : g_lane
        localparam int CLUSTER = j / CLUSTER_LANES;
        localparam int INDEX = j % CLUSTER_LANES;
        localparam int PAIR = CLUSTER_PAIRS * CLUSTER + INDEX / 2;
        localparam int ROW = INDEX % 4;
        localparam bit PT_LANE = (j % 2) == 1;
        localparam int WIDTH = PT_LANE ? 9 : 8;

        logic [23:0]      accumulator;
        logic [WIDTH-1:0] result;
        logic [WIDTH-1:0] result_q;

        mac_lane u_lane (
            .clk           (clk),
            .step_valid    (valid_q[CLUSTER]),
            .step_first    (first_q[CLUSTER]),
            .weight_select (select_q[3 * CLUSTER +: 3]),
            .operand       (operand[8 * PAIR +: 8]),
            .weight_row    (weight_word[256 * CLUSTER + 64 * ROW +: 64]),
            .accumulator   (accumulator)
        );

        // odd lanes carry pt in the head output pass
        if (PT_LANE) begin : g_pt
            logic wide;

            assign wide = head_q[4 * CLUSTER + 3];

            requantize_pt u_requantize (
                .value  (accumulator),
                .shift  (wide ? pt_shift_q[16 * CLUSTER + 12 +: 4] : shift_q[16 * CLUSTER + 12 +: 4]),
                .relu   (relu_q[4 * CLUSTER + 3]),
                .wide   (wide),
                .result (result)
            );
        end else begin : g_score
            requantize u_requantize (
                .value  (accumulator),
                .shift  (shift_q[16 * CLUSTER + 12 +: 4]),
                .relu   (relu_q[4 * CLUSTER + 3]),
                .result (result)
            );
        end

        always_ff @(posedge result_clock[CLUSTER]) begin
            result_q <= result;
        end

        assign lane_value[8 * j +: 8] = result_q[7:0];
    end

    // head output, score on even lanes and pt on odd lanes
    for (genvar n = 0; n < 16; n++) begin : g_node
        localparam int LANE = CLUSTER_LANES * (n / 8) + 2 * (n % 8);
        assign result_score[8 * n +: 8] = g_lane[LANE].result_q[7:0];
        assign result_pt[9 * n +: 9] = g_lane[LANE + 1].result_q;
    end

endmodule
