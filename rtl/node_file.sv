module node_file (
    input  logic          clk,
    input  logic          reset,
    input  logic          scan_en,

    input  logic          load,
    input  logic [1023:0] event_features,

    input  logic          read_head,
    input  logic [1:0]    read_group,
    input  logic [4:0]    read_step,
    input  logic [3:0]    sum_shift,
    output logic [127:0]  operand,

    input  logic          write_h,
    input  logic          write_p,
    input  logic [1:0]    write_group,
    input  logic [255:0]  lane_value,

    input  logic          sum_write,
    input  logic [3:0]    sum_node,
    input  logic [95:0]   sum_data,

    output logic [1023:0] projection
);

    logic [1023:0] h_q;
    logic [1023:0] p_q;
    logic [1535:0] s_q;
    logic [255:0]  group_value;

    logic          head_q;
    logic [1:0]    group_q;
    logic [4:0]    step_q;
    logic [3:0]    shift_q;
    logic [47:0]   slot_raw_q;
    logic          quantize_q;
    logic          head_operand_q;
    logic [3:0]    operand_shift_q;
    logic [127:0]  head_raw_q;
    logic          head_clock;
    logic [31:0]   slot_quantized;
    logic [127:0]  operand_q;

    // h, p and s hold node n, feature f at h_q[64n + 8f +: 8], p_q[64n + 8f +: 8], s_q[96n + 12f +: 12]

    // lane j = 16c + 4t + o' holds feature 4c + o' of node slot t
    for (genvar t = 0; t < 4; t++) begin : g_slot_value
        for (genvar f = 0; f < 8; f++) begin : g_feature
            assign group_value[64 * t + 8 * f +: 8] = lane_value[8 * (16 * (f / 4) + 4 * t + f % 4) +: 8];
        end
    end

    // register banks, gated per node group
    for (genvar g = 0; g < 4; g++) begin : g_group
        logic h_enable;
        logic p_enable;
        logic h_clock;
        logic p_clock;

        assign h_enable = load || (write_h && write_group == 2'(g)) || reset;
        assign p_enable = (write_p && write_group == 2'(g)) || reset;

        clock_gate u_h_gate (
            .clk         (clk),
            .enable      (h_enable),
            .test_enable (scan_en),
            .gated_clk   (h_clock)
        );

        clock_gate u_p_gate (
            .clk         (clk),
            .enable      (p_enable),
            .test_enable (scan_en),
            .gated_clk   (p_clock)
        );

        always_ff @(posedge h_clock) begin
            if (load) begin
                h_q[256 * g +: 256] <= event_features[256 * g +: 256];
            end else begin
                h_q[256 * g +: 256] <= group_value;
            end
        end

        always_ff @(posedge p_clock) begin
            p_q[256 * g +: 256] <= group_value;
        end

        // the gather writes the sums of one node at a time, so s has a gate per node
        for (genvar t = 0; t < 4; t++) begin : g_node
            logic s_enable;
            logic s_clock;

            assign s_enable = (sum_write && sum_node == 4'(4 * g + t)) || reset;

            clock_gate u_s_gate (
                .clk         (clk),
                .enable      (s_enable),
                .test_enable (scan_en),
                .gated_clk   (s_clock)
            );

            always_ff @(posedge s_clock) begin
                s_q[96 * (4 * g + t) +: 96] <= sum_data;
            end
        end
    end

    assign projection = p_q;

    // operand select
    always_ff @(posedge clk) begin
        head_q <= read_head;
        group_q <= read_group;
        step_q <= read_step;
        shift_q <= sum_shift;
    end

    // inputs 0 to 7 are h, 8 to 15 the quantized sums, 16 the bias constant
    for (genvar t = 0; t < 4; t++) begin : g_slot
        logic [63:0] h_row;
        logic [95:0] s_row;
        logic [7:0]  feature;
        logic [11:0] sum;

        assign h_row = (group_q == 2'd0) ? h_q[64 * t +: 64]
                     : (group_q == 2'd1) ? h_q[64 * (4 + t) +: 64]
                     : (group_q == 2'd2) ? h_q[64 * (8 + t) +: 64]
                     : h_q[64 * (12 + t) +: 64];
        assign s_row = (group_q == 2'd0) ? s_q[96 * t +: 96]
                     : (group_q == 2'd1) ? s_q[96 * (4 + t) +: 96]
                     : (group_q == 2'd2) ? s_q[96 * (8 + t) +: 96]
                     : s_q[96 * (12 + t) +: 96];
        assign feature = h_row[8 * step_q[2:0] +: 8];
        assign sum = s_row[12 * step_q[2:0] +: 12];

        always_ff @(posedge clk) begin
            if (step_q[4]) begin
                slot_raw_q[12 * t +: 12] <= 12'd64;
            end else if (step_q[3]) begin
                slot_raw_q[12 * t +: 12] <= sum;
            end else begin
                slot_raw_q[12 * t +: 12] <= {{4{feature[7]}}, feature};
            end
        end
    end

    always_ff @(posedge clk) begin
        quantize_q <= step_q[3] & ~step_q[4];
        head_operand_q <= head_q;
        operand_shift_q <= shift_q;
    end

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_q | reset),
        .test_enable (scan_en),
        .gated_clk   (head_clock)
    );

    for (genvar n = 0; n < 16; n++) begin : g_head
        always_ff @(posedge head_clock) begin
            head_raw_q[8 * n +: 8] <= p_q[64 * n + 8 * step_q[2:0] +: 8];
        end
    end

    // quantized sums and the operand of each lane pair
    for (genvar t = 0; t < 4; t++) begin : g_quantize
        requantize u_quantize (
            .value  ({{12{slot_raw_q[12 * t + 11]}}, slot_raw_q[12 * t +: 12]}),
            .shift  (operand_shift_q),
            .relu   (1'b0),
            .result (slot_quantized[8 * t +: 8])
        );
    end

    for (genvar pair = 0; pair < 16; pair++) begin : g_operand
        localparam int SLOT = (pair % 8) / 2;

        always_ff @(posedge clk) begin
            if (head_operand_q) begin
                operand_q[8 * pair +: 8] <= head_raw_q[8 * pair +: 8];
            end else if (quantize_q) begin
                operand_q[8 * pair +: 8] <= slot_quantized[8 * SLOT +: 8];
            end else begin
                operand_q[8 * pair +: 8] <= slot_raw_q[12 * SLOT +: 8];
            end
        end
    end

    assign operand = operand_q;

endmodule
