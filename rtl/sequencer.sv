module sequencer (
    input  logic          clk,
    input  logic          reset,
    input  logic          scan_en,

    input  logic          event_valid,
    output logic          event_ready,
    input  logic [15:0]   event_present,
    input  logic [7:0]    event_number,
    input  logic [4:0]    event_slot_barrel,
    input  logic [4:0]    event_slot_endcap,
    input  logic          adjacency_valid,
    output logic          adjacency_ready,

    input  logic [1:0]    weight_set,
    input  logic [127:0]  shift_a,
    input  logic [15:0]   shift_b,
    input  logic          weight_busy,
    output logic [3:0]    held,
    output logic          compute_busy,

    output logic          result_valid,
    input  logic          result_ready,
    output logic [15:0]   result_present,
    output logic [7:0]    result_number,
    output logic [4:0]    result_slot_barrel,
    output logic [4:0]    result_slot_endcap,

    output logic          node_load,
    output logic          read_head,
    output logic [1:0]    read_group,
    output logic [4:0]    read_step,
    output logic [3:0]    sum_shift,
    output logic          write_h,
    output logic          write_p,
    output logic [1:0]    write_group,

    output logic          adjacency_load,
    output logic          gather_start,
    output logic [3:0]    projection_ready,
    input  logic [7:0]    order,
    input  logic [3:0]    sum_ready,
    input  logic          gather_done,

    output logic          fetch,
    output logic [5:0]    fetch_address,
    output logic          fetch_head,

    output logic          step_valid,
    output logic          step_first,
    output logic          step_last,
    output logic [2:0]    step_select,
    output logic [3:0]    step_shift,
    output logic [3:0]    step_pt_shift,
    output logic          step_relu,
    output logic          step_head
);

    localparam logic [2:0] PROJECTION1 = 3'd0;
    localparam logic [2:0] UPDATE1 = 3'd1;
    localparam logic [2:0] PROJECTION2 = 3'd2;
    localparam logic [2:0] UPDATE2 = 3'd3;
    localparam logic [2:0] HIDDEN = 3'd4;
    localparam logic [2:0] HEAD = 3'd5;
    localparam logic [4:0] LAST_PASS = 5'd20;

    logic         busy_q;
    logic         adjacency_taken_q;
    logic         holding_q;
    logic         result_valid_q;
    logic         accept;

    logic         event_clock;
    logic [15:0]  present_q;
    logic [7:0]   number_q;
    logic [4:0]   slot_barrel_q;
    logic [4:0]   slot_endcap_q;
    logic [1:0]   set_q;
    logic [31:0]  shifts_q;
    logic [3:0]   pt_shift_q;

    logic [1:0]   gather_layer_q;
    logic         layer1_done_q;
    logic         layer2_done_q;
    logic         layer_switch;
    logic [3:0]   projection1_done_q;
    logic [3:0]   projection2_done_q;
    logic [3:0]   projection_ready_q;

    logic [4:0]   next_pass_q;
    logic [4:0]   completed_q;
    logic [2:0]   pass_kind;
    logic [1:0]   pass_index;
    logic [1:0]   pass_group;
    logic         pass_ready;
    logic         issue;
    logic         token_last;

    logic         token_valid_q;
    logic [2:0]   token_kind_q;
    logic [1:0]   token_group_q;
    logic [4:0]   token_step_q;

    logic [8:1]   stage_valid_q;
    logic [8:1]   stage_last_q;
    logic [8:1][2:0] stage_kind_q;
    logic [8:1][1:0] stage_group_q;
    logic [8:1][4:0] stage_step_q;

    logic [3:0]   word;

    // event transfer
    // an event is not taken while a weight write is in flight, so that write lands before its set can be held
    assign event_ready = !busy_q && !weight_busy;
    assign accept = event_valid && event_ready;
    assign adjacency_ready = busy_q && !adjacency_taken_q;
    assign adjacency_load = adjacency_valid && adjacency_ready;
    assign node_load = accept;

    always_ff @(posedge clk) begin
        if (reset) begin
            busy_q <= 1'b0;
            adjacency_taken_q <= 1'b0;
            holding_q <= 1'b0;
            result_valid_q <= 1'b0;
        end else begin
            if (accept) begin
                busy_q <= 1'b1;
                adjacency_taken_q <= 1'b0;
                holding_q <= 1'b1;
            end
            if (adjacency_load) begin
                adjacency_taken_q <= 1'b1;
            end
            if (stage_valid_q[5] && stage_last_q[5] && stage_kind_q[5] == HEAD) begin
                holding_q <= 1'b0;
            end
            if (stage_valid_q[8] && stage_last_q[8] && stage_kind_q[8] == HEAD) begin
                result_valid_q <= 1'b1;
            end
            if (result_valid_q && result_ready) begin
                result_valid_q <= 1'b0;
                busy_q <= 1'b0;
            end
        end
    end

    // the weight set and its shifts are taken when compute starts
    clock_gate u_event_gate (
        .clk         (clk),
        .enable      (accept | reset),
        .test_enable (scan_en),
        .gated_clk   (event_clock)
    );

    always_ff @(posedge event_clock) begin
        present_q <= event_present;
        number_q <= event_number;
        slot_barrel_q <= event_slot_barrel;
        slot_endcap_q <= event_slot_endcap;
        set_q <= weight_set;
        shifts_q <= shift_a[32 * weight_set +: 32];
        pt_shift_q <= shift_b[4 * weight_set +: 4];
    end

    // gather layers
    assign layer_switch = gather_done && gather_layer_q == 2'd1;
    assign gather_start = adjacency_load || layer_switch;

    always_ff @(posedge clk) begin
        if (reset || accept) begin
            gather_layer_q <= 2'd0;
            layer1_done_q <= 1'b0;
            layer2_done_q <= 1'b0;
        end else begin
            if (adjacency_load) begin
                gather_layer_q <= 2'd1;
            end
            if (layer_switch) begin
                gather_layer_q <= 2'd2;
                layer1_done_q <= 1'b1;
            end
            if (gather_done && gather_layer_q == 2'd2) begin
                layer2_done_q <= 1'b1;
            end
        end
    end

    // pass completion, seen early enough that a dependent pass can issue next cycle
    always_ff @(posedge clk) begin
        if (reset || accept) begin
            completed_q <= 5'd0;
            projection1_done_q <= 4'd0;
            projection2_done_q <= 4'd0;
        end else if (stage_valid_q[5] && stage_last_q[5]) begin
            completed_q <= completed_q + 5'd1;
            if (stage_kind_q[5] == PROJECTION1) begin
                projection1_done_q[stage_group_q[5]] <= 1'b1;
            end
            if (stage_kind_q[5] == PROJECTION2) begin
                projection2_done_q[stage_group_q[5]] <= 1'b1;
            end
        end
    end

    // the gather reads projections one cycle later in its pipeline than a pass does
    always_ff @(posedge clk) begin
        if (reset) begin
            projection_ready_q <= 4'd0;
        end else if (layer1_done_q || layer_switch) begin
            projection_ready_q <= projection2_done_q;
        end else begin
            projection_ready_q <= projection1_done_q;
        end
    end

    assign projection_ready = projection_ready_q;

    // pass order: four projections, four updates in readiness order, the same for
    // layer 2, four hidden passes and the head output
    assign pass_kind = next_pass_q[4:2];
    assign pass_index = next_pass_q[1:0];
    assign pass_group = (pass_kind == PROJECTION1) ? pass_index : order[2 * pass_index +: 2];

    always_comb begin
        case (pass_kind)
            PROJECTION1: pass_ready = 1'b1;
            UPDATE1: pass_ready = layer1_done_q || (gather_layer_q == 2'd1 && sum_ready[pass_group]);
            PROJECTION2: pass_ready = layer1_done_q && completed_q >= next_pass_q - 5'd3;
            UPDATE2: pass_ready = layer2_done_q || (gather_layer_q == 2'd2 && sum_ready[pass_group]);
            HIDDEN: pass_ready = layer2_done_q && completed_q >= next_pass_q - 5'd3;
            default: pass_ready = completed_q >= LAST_PASS;
        endcase
    end

    assign token_last = (token_kind_q == UPDATE1 || token_kind_q == UPDATE2) ? token_step_q == 5'd16 : token_step_q == 5'd7;
    assign issue = busy_q && !result_valid_q && next_pass_q <= LAST_PASS && pass_ready
                && (!token_valid_q || token_last);

    always_ff @(posedge clk) begin
        if (reset || accept) begin
            next_pass_q <= 5'd0;
            token_valid_q <= 1'b0;
        end else if (issue) begin
            next_pass_q <= next_pass_q + 5'd1;
            token_valid_q <= 1'b1;
        end else if (token_last) begin
            token_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            token_kind_q <= pass_kind;
            token_group_q <= pass_group;
            token_step_q <= 5'd0;
        end else if (token_valid_q) begin
            token_step_q <= token_step_q + 5'd1;
        end
    end

    // step pipeline, one stage per cycle
    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid_q <= 8'd0;
        end else begin
            stage_valid_q <= {stage_valid_q[7:1], token_valid_q};
        end
    end

    always_ff @(posedge clk) begin
        stage_last_q <= {stage_last_q[7:1], token_last};
        stage_kind_q[1] <= token_kind_q;
        stage_group_q[1] <= token_group_q;
        stage_step_q[1] <= token_step_q;
        for (int stage = 2; stage <= 8; stage++) begin
            stage_kind_q[stage] <= stage_kind_q[stage - 1];
            stage_group_q[stage] <= stage_group_q[stage - 1];
            stage_step_q[stage] <= stage_step_q[stage - 1];
        end
    end

    // stage 0: weight word, read at steps 0, 8 and 16
    assign word = (token_kind_q == PROJECTION1) ? 4'd0
                : (token_kind_q == UPDATE1) ? 4'd1 + {2'd0, token_step_q[4:3]}
                : (token_kind_q == PROJECTION2) ? 4'd4
                : (token_kind_q == UPDATE2) ? 4'd5 + {2'd0, token_step_q[4:3]}
                : (token_kind_q == HIDDEN) ? 4'd8
                : 4'd9;

    assign fetch = token_valid_q && token_step_q[2:0] == 3'd0;
    assign fetch_address = {set_q, word};
    assign fetch_head = token_kind_q == HEAD;

    // stage 1: operand select in the node file
    assign read_head = stage_valid_q[1] && stage_kind_q[1] == HEAD;
    assign read_group = stage_group_q[1];
    assign read_step = stage_step_q[1];
    assign sum_shift = (stage_kind_q[1] == UPDATE1) ? shifts_q[7:4] : shifts_q[19:16];

    // stage 3: lane control
    assign step_valid = stage_valid_q[3];
    assign step_first = stage_step_q[3] == 5'd0;
    assign step_last = stage_last_q[3];
    assign step_select = stage_step_q[3][2:0];
    assign step_pt_shift = pt_shift_q;
    assign step_relu = stage_kind_q[3] == UPDATE1 || stage_kind_q[3] == UPDATE2 || stage_kind_q[3] == HIDDEN;
    assign step_head = stage_kind_q[3] == HEAD;

    assign step_shift = (stage_kind_q[3] == PROJECTION1) ? shifts_q[3:0]
                      : (stage_kind_q[3] == UPDATE1) ? shifts_q[11:8]
                      : (stage_kind_q[3] == PROJECTION2) ? shifts_q[15:12]
                      : (stage_kind_q[3] == UPDATE2) ? shifts_q[23:20]
                      : (stage_kind_q[3] == HIDDEN) ? shifts_q[27:24]
                      : shifts_q[31:28];

    // stage 8: write-back of the requantized results
    assign write_h = stage_valid_q[8] && stage_last_q[8] && (stage_kind_q[8] == UPDATE1 || stage_kind_q[8] == UPDATE2);
    assign write_p = stage_valid_q[8] && stage_last_q[8]
                  && (stage_kind_q[8] == PROJECTION1 || stage_kind_q[8] == PROJECTION2 || stage_kind_q[8] == HIDDEN);
    assign write_group = stage_group_q[8];

    // configuration and sorter
    // an event on offer to a free working copy already holds its set, so a weight or shift write
    // checked in the cycle the event is taken is refused
    assign held = holding_q ? 4'b0001 << set_q
                : (event_valid && !busy_q) ? 4'b0001 << weight_set
                : 4'b0000;
    assign compute_busy = busy_q;

    assign result_valid = result_valid_q;
    assign result_present = present_q;
    assign result_number = number_q;
    assign result_slot_barrel = slot_barrel_q;
    assign result_slot_endcap = slot_endcap_q;

endmodule
