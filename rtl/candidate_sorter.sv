module candidate_sorter (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         result_valid,
    output logic         result_ready,
    input  logic [127:0] result_score,
    input  logic [143:0] result_pt,
    input  logic [15:0]  result_present,
    input  logic [7:0]   result_number,
    input  logic [4:0]   result_slot_barrel,
    input  logic [4:0]   result_slot_endcap,

    output logic         readback_barrel_request,
    output logic [7:0]   readback_barrel_address,
    input  logic         readback_barrel_valid,
    input  logic [31:0]  readback_barrel_data,
    output logic         readback_endcap_request,
    output logic [7:0]   readback_endcap_address,
    input  logic         readback_endcap_valid,
    input  logic [31:0]  readback_endcap_data,

    output logic         candidate0_valid,
    output logic [63:0]  candidate0_data,
    output logic         candidate1_valid,
    output logic [63:0]  candidate1_data,
    output logic         candidate2_valid,
    output logic [63:0]  candidate2_data,

    output logic         count_event,
    output logic         sorter_busy
);

    localparam logic [3:0] LAST_STEP = 4'd8;

    logic        busy_q;
    logic [3:0]  step_q;
    logic [15:0] available_q;
    logic        output_valid_q;

    logic [7:0]  score_q [16];
    logic [8:0]  pt_q [16];
    logic [7:0]  number_q;
    logic [4:0]  slot_barrel_q;
    logic [4:0]  slot_endcap_q;

    logic [8:0]  group_key_q [4];
    logic [1:0]  group_index_q [4];
    logic        winner_valid_q;
    logic [3:0]  winner_index_q;
    logic [15:0] winner_select_q;
    logic [7:0]  winner_score_q;

    logic        barrel_request_q;
    logic        endcap_request_q;
    logic [7:0]  barrel_address_q;
    logic [7:0]  endcap_address_q;
    logic [2:0]  pending_q;
    logic [2:0]  endcap_q;

    logic        transfer;
    logic        result_clk;
    logic        winner_step;
    logic        header_step;
    logic [1:0]  round;
    logic [8:0]  key [16];
    logic [8:0]  group_key [4];
    logic [1:0]  group_index [4];
    logic [8:0]  winner_key;
    logic [3:0]  winner_index;
    logic [2:0]  winner_load;
    logic [2:0]  header_load;
    logic [2:0]  barrel_fill;
    logic [2:0]  endcap_fill;
    logic        finished;
    logic [63:0] candidate_word [3];

    // the left key wins ties, so the lower node index is kept
    function automatic logic keep_left(input logic [8:0] left, input logic [8:0] right);
        return left >= right;
    endfunction

    assign transfer = result_valid & ~busy_q;
    assign result_ready = ~busy_q;

    // result bank
    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (transfer | reset),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        for (int node = 0; node < 16; node++) begin
            score_q[node] <= result_score[8 * node +: 8];
            pt_q[node] <= result_pt[9 * node +: 9];
        end
        number_q <= result_number;
        slot_barrel_q <= result_slot_barrel;
        slot_endcap_q <= result_slot_endcap;
    end

    // Three rounds of a 16-node tournament, each round two cycles: nodes to group winners, then
    // group winners to the round winner. The round winner is masked out of the next round
    // before it reaches the available set.
    assign winner_step = busy_q & ~step_q[0] & (step_q < 4'd7);
    assign header_step = busy_q & step_q[0] & (step_q > 4'd2);
    assign round = 2'((step_q - 4'd2) >> 1);

    // scores become unsigned keys behind a valid bit
    always_comb begin
        for (int node = 0; node < 16; node++) begin
            key[node] = {available_q[node] & ~winner_select_q[node], ~score_q[node][7], score_q[node][6:0]};
        end
    end

    always_comb begin
        for (int group = 0; group < 4; group++) begin
            logic [8:0] low_key;
            logic [8:0] high_key;
            logic       low_bit;
            logic       high_bit;

            low_bit = ~keep_left(key[4 * group], key[4 * group + 1]);
            high_bit = ~keep_left(key[4 * group + 2], key[4 * group + 3]);
            low_key = low_bit ? key[4 * group + 1] : key[4 * group];
            high_key = high_bit ? key[4 * group + 3] : key[4 * group + 2];
            if (keep_left(low_key, high_key)) begin
                group_key[group] = low_key;
                group_index[group] = {1'b0, low_bit};
            end else begin
                group_key[group] = high_key;
                group_index[group] = {1'b1, high_bit};
            end
        end
    end

    always_comb begin
        logic [8:0] low_key;
        logic [8:0] high_key;
        logic [2:0] low_index;
        logic [2:0] high_index;

        low_index = keep_left(group_key_q[0], group_key_q[1]) ? {1'b0, group_index_q[0]} : {1'b1, group_index_q[1]};
        high_index = keep_left(group_key_q[2], group_key_q[3]) ? {1'b0, group_index_q[2]} : {1'b1, group_index_q[3]};
        low_key = low_index[2] ? group_key_q[1] : group_key_q[0];
        high_key = high_index[2] ? group_key_q[3] : group_key_q[2];
        if (keep_left(low_key, high_key)) begin
            winner_key = low_key;
            winner_index = {1'b0, low_index};
        end else begin
            winner_key = high_key;
            winner_index = {1'b1, high_index};
        end
    end

    always_ff @(posedge clk) begin
        for (int group = 0; group < 4; group++) begin
            group_key_q[group] <= group_key[group];
            group_index_q[group] <= group_index[group];
        end
    end

    // the winner is also kept one-hot, so the next round masks it without a decoder
    always_ff @(posedge clk) begin
        if (reset || transfer) begin
            winner_valid_q <= 1'b0;
            winner_select_q <= 16'd0;
        end else if (winner_step) begin
            winner_valid_q <= winner_key[8];
            winner_select_q <= 16'd0;
            winner_select_q[winner_index] <= winner_key[8];
        end
    end

    always_ff @(posedge clk) begin
        if (winner_step) begin
            winner_index_q <= winner_index;
            winner_score_q <= {~winner_key[7], winner_key[6:0]};
        end
    end

    // sequence
    always_ff @(posedge clk) begin
        if (reset) begin
            busy_q <= 1'b0;
            step_q <= 4'd0;
            output_valid_q <= 1'b0;
        end else begin
            output_valid_q <= finished;
            if (transfer) begin
                busy_q <= 1'b1;
                step_q <= 4'd1;
            end else if (finished) begin
                busy_q <= 1'b0;
            end else if (busy_q && step_q != LAST_STEP) begin
                step_q <= step_q + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (transfer) begin
            available_q <= result_present;
        end else if (header_step) begin
            available_q <= available_q & ~winner_select_q;
        end
    end

    // stub read-back, requested as soon as a round has its winner
    always_ff @(posedge clk) begin
        if (reset) begin
            barrel_request_q <= 1'b0;
            endcap_request_q <= 1'b0;
        end else begin
            barrel_request_q <= winner_step & winner_key[8] & ~winner_index[3];
            endcap_request_q <= winner_step & winner_key[8] & winner_index[3];
        end
    end

    always_ff @(posedge clk) begin
        barrel_address_q <= {slot_barrel_q, winner_index[2:0]};
        endcap_address_q <= {slot_endcap_q, winner_index[2:0]};
    end

    assign readback_barrel_request = barrel_request_q;
    assign readback_barrel_address = barrel_address_q;
    assign readback_endcap_request = endcap_request_q;
    assign readback_endcap_address = endcap_address_q;

    // candidate of the current round
    always_comb begin
        winner_load = 3'd0;
        header_load = 3'd0;
        if (winner_step) begin
            winner_load[round] = 1'b1;
        end
        if (header_step) begin
            header_load[round] = 1'b1;
        end
    end

    // read-back data return in request order on each stream
    always_comb begin
        barrel_fill = 3'd0;
        endcap_fill = 3'd0;
        for (int candidate = 2; candidate >= 0; candidate--) begin
            if (pending_q[candidate] && !endcap_q[candidate]) begin
                barrel_fill = 3'd0;
                barrel_fill[candidate] = readback_barrel_valid;
            end
            if (pending_q[candidate] && endcap_q[candidate]) begin
                endcap_fill = 3'd0;
                endcap_fill[candidate] = readback_endcap_valid;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset || transfer) begin
            pending_q <= 3'd0;
        end else begin
            for (int candidate = 0; candidate < 3; candidate++) begin
                if (winner_load[candidate]) begin
                    pending_q[candidate] <= winner_key[8];
                end else if (barrel_fill[candidate] || endcap_fill[candidate]) begin
                    pending_q[candidate] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int candidate = 0; candidate < 3; candidate++) begin
            if (winner_load[candidate]) begin
                endcap_q[candidate] <= winner_index[3];
            end
        end
    end

    assign finished = busy_q & (step_q == LAST_STEP) & ((pending_q & ~barrel_fill & ~endcap_fill) == 3'd0);

    // candidate words
    for (genvar candidate = 0; candidate < 3; candidate++) begin : g_candidate
        logic [21:0] header_q;
        logic [31:0] stub_q;
        logic        header_clk;
        logic        stub_clk;

        clock_gate u_header_gate (
            .clk         (clk),
            .enable      (header_load[candidate] | reset),
            .test_enable (scan_en),
            .gated_clk   (header_clk)
        );

        always_ff @(posedge header_clk) begin
            if (winner_valid_q) begin
                header_q <= {1'b1, winner_index_q, pt_q[winner_index_q], winner_score_q};
            end else begin
                header_q <= 22'd0;
            end
        end

        clock_gate u_stub_gate (
            .clk         (clk),
            .enable      (header_load[candidate] | barrel_fill[candidate] | endcap_fill[candidate] | reset),
            .test_enable (scan_en),
            .gated_clk   (stub_clk)
        );

        // an absent candidate keeps the zero word loaded with its header
        always_ff @(posedge stub_clk) begin
            if (barrel_fill[candidate]) begin
                stub_q <= readback_barrel_data;
            end else if (endcap_fill[candidate]) begin
                stub_q <= readback_endcap_data;
            end else begin
                stub_q <= 32'd0;
            end
        end

        assign candidate_word[candidate] = {header_q[21:17], number_q, header_q[16:0], 2'b00, stub_q};
    end

    assign candidate0_valid = output_valid_q;
    assign candidate1_valid = output_valid_q;
    assign candidate2_valid = output_valid_q;
    assign candidate0_data = candidate_word[0];
    assign candidate1_data = candidate_word[1];
    assign candidate2_data = candidate_word[2];

    assign count_event = output_valid_q;
    assign sorter_busy = busy_q | output_valid_q;

endmodule
