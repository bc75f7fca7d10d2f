module edge_gather (
    input  logic          clk,
    input  logic          reset,
    input  logic          scan_en,

    input  logic          adjacency_load,
    input  logic [255:0]  adjacency,

    input  logic          gather_start,
    input  logic [3:0]    projection_ready,
    input  logic [1023:0] projection,

    output logic [7:0]    order,
    output logic [3:0]    sum_ready,
    output logic          gather_done,

    output logic          sum_write,
    output logic [3:0]    sum_node,
    output logic [95:0]   sum_data
);

    logic [255:0] adjacency_q;
    logic         adjacency_clock;
    logic [63:0]  destination_cycles;
    logic [23:0]  group_total;
    logic [15:0]  needed;
    logic [23:0]  group_cycles_q;
    logic [15:0]  needed_q;
    logic [5:0]   rank;
    logic [7:0]   order_next;
    logic [7:0]   order_q;
    logic [1:0]   analysis_q;
    logic         order_valid_q;

    logic         running_q;
    logic [2:0]   position_q;
    logic         active_q;
    logic [1:0]   group_q;
    logic [1:0]   destination_q;
    logic [15:0]  remaining_q;
    logic         first_q;
    logic [5:0]   left_q;
    logic [3:0]   finished_q;
    logic         done_q;
    logic [1:0]   next_group;
    logic [3:0]   next_needed;
    logic         next_ready;
    logic         group_end;
    logic         start;

    logic [3:0]   source0;
    logic [3:0]   source1;
    logic [15:0]  rest;
    logic [15:0]  after;
    logic         destination_end;

    logic         token_valid_q;
    logic         token_first_q;
    logic         token_last_q;
    logic [3:0]   token_node_q;
    logic [3:0]   source0_q;
    logic [3:0]   source1_q;
    logic         source0_valid_q;
    logic         source1_valid_q;
    logic [63:0]  source0_row;
    logic [63:0]  source1_row;
    logic [63:0]  destination_row;

    logic         message_valid_q;
    logic         message_first_q;
    logic         message_last_q;
    logic [3:0]   message_node_q;
    logic [71:0]  message0_q;
    logic [71:0]  message1_q;
    logic [79:0]  message_pair_q;

    logic [95:0]  sum_q;
    logic         write_valid_q;
    logic [3:0]   write_node_q;

    function automatic logic [3:0] lowest_bit(input logic [15:0] bits);
        lowest_bit = 4'd0;
        for (int index = 15; index >= 0; index--) begin
            if (bits[index]) begin
                lowest_bit = 4'(index);
            end
        end
    endfunction

    function automatic logic [4:0] count_ones(input logic [15:0] bits);
        count_ones = 5'd0;
        for (int index = 0; index < 16; index++) begin
            count_ones = count_ones + {4'd0, bits[index]};
        end
    endfunction

    function automatic logic [11:0] saturate(input logic [12:0] total);
        if (total[12:11] == 2'b01) begin
            return 12'h7ff;
        end else if (total[12:11] == 2'b10) begin
            return 12'h800;
        end else begin
            return total[11:0];
        end
    endfunction

    // adjacency: bit 16d + s is the edge from source s to destination d
    clock_gate u_adjacency_gate (
        .clk         (clk),
        .enable      (adjacency_load | reset),
        .test_enable (scan_en),
        .gated_clk   (adjacency_clock)
    );

    always_ff @(posedge adjacency_clock) begin
        adjacency_q <= adjacency;
    end

    // gather cycles of each destination and group, and the groups whose projections a gather reads
    for (genvar d = 0; d < 16; d++) begin : g_destination
        logic [4:0] count;

        assign count = count_ones(adjacency_q[16 * d +: 16]);
        assign destination_cycles[4 * d +: 4] = (count == 5'd0) ? 4'd1 : 4'((count + 5'd1) >> 1);
    end

    for (genvar g = 0; g < 4; g++) begin : g_group
        assign group_total[6 * g +: 6] = 6'(destination_cycles[16 * g +: 4]) + 6'(destination_cycles[16 * g + 4 +: 4])
                                       + 6'(destination_cycles[16 * g + 8 +: 4]) + 6'(destination_cycles[16 * g + 12 +: 4]);
        for (genvar h = 0; h < 4; h++) begin : g_source
            assign needed[4 * g + h] = (g == h) || (|adjacency_q[64 * g + 4 * h +: 4])
                                     || (|adjacency_q[64 * g + 16 + 4 * h +: 4])
                                     || (|adjacency_q[64 * g + 32 + 4 * h +: 4])
                                     || (|adjacency_q[64 * g + 48 + 4 * h +: 4]);
        end
    end

    always_ff @(posedge clk) begin
        group_cycles_q <= group_total;
        needed_q <= needed;
    end

    // readiness order, fewest gather cycles first and ties to the lower group
    for (genvar g = 0; g < 3; g++) begin : g_rank
        logic [3:0] ahead;

        for (genvar h = 0; h < 4; h++) begin : g_other
            if (h < g) begin : g_lower
                assign ahead[h] = group_cycles_q[6 * h +: 6] <= group_cycles_q[6 * g +: 6];
            end else if (h > g) begin : g_higher
                assign ahead[h] = group_cycles_q[6 * h +: 6] < group_cycles_q[6 * g +: 6];
            end else begin : g_same
                assign ahead[h] = 1'b0;
            end
        end

        assign rank[2 * g +: 2] = 2'({1'b0, ahead[0]} + {1'b0, ahead[1]} + {1'b0, ahead[2]} + {1'b0, ahead[3]});
    end

    // group 3 takes the position left over
    for (genvar m = 0; m < 4; m++) begin : g_position
        assign order_next[2 * m +: 2] = (rank[1:0] == 2'(m)) ? 2'd0
                                      : (rank[3:2] == 2'(m)) ? 2'd1
                                      : (rank[5:4] == 2'(m)) ? 2'd2
                                      : 2'd3;
    end

    always_ff @(posedge clk) begin
        order_q <= order_next;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            analysis_q <= 2'd0;
            order_valid_q <= 1'b0;
        end else begin
            analysis_q <= {analysis_q[0], adjacency_load};
            if (adjacency_load) begin
                order_valid_q <= 1'b0;
            end else if (analysis_q[1]) begin
                order_valid_q <= 1'b1;
            end
        end
    end

    // two in-edges per cycle, lowest sources first
    assign source0 = lowest_bit(remaining_q);
    assign rest = remaining_q & (remaining_q - 16'd1);
    assign source1 = lowest_bit(rest);
    assign after = rest & (rest - 16'd1);
    assign destination_end = (after == 16'd0);
    assign group_end = active_q && destination_end && destination_q == 2'd3;

    // a group starts once the projections of its own nodes and of all its sources are written
    assign next_group = order_q[2 * position_q[1:0] +: 2];
    assign next_needed = needed_q[4 * next_group +: 4];
    assign next_ready = running_q && !position_q[2] && order_valid_q && (next_needed & ~projection_ready) == 4'd0;
    assign start = next_ready && (!active_q || group_end);

    always_ff @(posedge clk) begin
        if (reset) begin
            running_q <= 1'b0;
            position_q <= 3'd0;
            active_q <= 1'b0;
            finished_q <= 4'd0;
            done_q <= 1'b0;
        end else if (gather_start) begin
            running_q <= 1'b1;
            position_q <= 3'd0;
            active_q <= 1'b0;
            finished_q <= 4'd0;
            done_q <= 1'b0;
        end else begin
            if (group_end) begin
                active_q <= 1'b0;
                finished_q[group_q] <= 1'b1;
            end
            if (start) begin
                active_q <= 1'b1;
                position_q <= position_q + 3'd1;
            end
            if (running_q && position_q[2] && !active_q && !token_valid_q && !message_valid_q && !write_valid_q) begin
                running_q <= 1'b0;
                done_q <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            group_q <= next_group;
            destination_q <= 2'd0;
            remaining_q <= adjacency_q[64 * next_group +: 16];
            first_q <= 1'b1;
            left_q <= group_cycles_q[6 * next_group +: 6];
        end else if (active_q) begin
            left_q <= left_q - 6'd1;
            if (destination_end) begin
                destination_q <= destination_q + 2'd1;
                remaining_q <= adjacency_q[{group_q, destination_q + 2'd1, 4'd0} +: 16];
                first_q <= 1'b1;
            end else begin
                remaining_q <= after;
                first_q <= 1'b0;
            end
        end
    end

    // a pass started now reads the sums from its ninth step on, so a group whose
    // last gather cycle is at most eight cycles away is ready for its update
    for (genvar g = 0; g < 4; g++) begin : g_ready
        assign sum_ready[g] = finished_q[g] || (active_q && group_q == 2'(g) && left_q <= 6'd8);
    end

    // edge token
    always_ff @(posedge clk) begin
        if (reset) begin
            token_valid_q <= 1'b0;
        end else begin
            token_valid_q <= active_q;
        end
    end

    always_ff @(posedge clk) begin
        token_first_q <= first_q;
        token_last_q <= destination_end;
        token_node_q <= {group_q, destination_q};
        source0_q <= source0;
        source1_q <= source1;
        source0_valid_q <= remaining_q != 16'd0;
        source1_valid_q <= rest != 16'd0;
    end

    // crossbar: two sources and the destination
    assign source0_row = projection[64 * source0_q +: 64];
    assign source1_row = projection[64 * source1_q +: 64];
    assign destination_row = projection[64 * token_node_q +: 64];

    always_ff @(posedge clk) begin
        if (reset) begin
            message_valid_q <= 1'b0;
            message_first_q <= 1'b0;
            message_last_q <= 1'b0;
        end else begin
            message_valid_q <= token_valid_q;
            message_first_q <= token_valid_q & token_first_q;
            message_last_q <= token_valid_q & token_last_q;
        end
    end

    always_ff @(posedge clk) begin
        message_node_q <= token_node_q;
    end

    for (genvar f = 0; f < 8; f++) begin : g_feature
        logic [8:0]  message0;
        logic [8:0]  message1;
        logic [11:0] base;
        logic [1:0]  first_top;
        logic [12:0] pair_total;
        logic [11:0] upper;
        logic [11:0] lower;

        // messages P[s] - P[d], nine bits, zero for an empty slot
        assign message0 = (token_valid_q && source0_valid_q)
                        ? {source0_row[8 * f + 7], source0_row[8 * f +: 8]} - {destination_row[8 * f + 7], destination_row[8 * f +: 8]}
                        : 9'd0;
        assign message1 = (token_valid_q && source1_valid_q)
                        ? {source1_row[8 * f + 7], source1_row[8 * f +: 8]} - {destination_row[8 * f + 7], destination_row[8 * f +: 8]}
                        : 9'd0;

        always_ff @(posedge clk) begin
            message0_q[9 * f +: 9] <= message0;
            message1_q[9 * f +: 9] <= message1;
            message_pair_q[10 * f +: 10] <= {message0[8], message0} + {message1[8], message1};
        end

        // S = sat12(sat12(S + m0) + m1) in one cycle. Both adds start from S at once and the
        // first one only decides whether it saturated, so the loop is one adder and a select deep.
        assign base = message_first_q ? 12'd0 : sum_q[12 * f +: 12];
        assign first_top = 2'(({base[11], base} + {{4{message0_q[9 * f + 8]}}, message0_q[9 * f +: 9]}) >> 11);
        assign pair_total = {base[11], base} + {{3{message_pair_q[10 * f + 9]}}, message_pair_q[10 * f +: 10]};
        assign upper = message1_q[9 * f + 8] ? 12'h7ff + {{3{message1_q[9 * f + 8]}}, message1_q[9 * f +: 9]} : 12'h7ff;
        assign lower = message1_q[9 * f + 8] ? 12'h800 : 12'h800 + {3'd0, message1_q[9 * f +: 9]};

        always_ff @(posedge clk) begin
            if (first_top == 2'b01) begin
                sum_q[12 * f +: 12] <= upper;
            end else if (first_top == 2'b10) begin
                sum_q[12 * f +: 12] <= lower;
            end else begin
                sum_q[12 * f +: 12] <= saturate(pair_total);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_valid_q <= 1'b0;
        end else begin
            write_valid_q <= message_last_q;
        end
    end

    always_ff @(posedge clk) begin
        write_node_q <= message_node_q;
    end

    assign sum_write = write_valid_q;
    assign sum_node = write_node_q;
    assign sum_data = sum_q;
    assign order = order_q;
    assign gather_done = done_q;

endmodule
