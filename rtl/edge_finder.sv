module edge_finder (
    input  logic              clk,
    input  logic              reset,
    input  logic              scan_en,

    input  logic              nodes_complete,
    input  logic              nodes_sent,
    input  logic [15:0]       node_present,
    input  logic [15:0][3:0]  node_layer,
    input  logic [15:0][11:0] node_phi,
    input  logic [15:0][9:0]  node_eta,

    output logic              adjacency_valid,
    input  logic              adjacency_ready,
    output logic [255:0]      adjacency,
    output logic              adjacency_done,

    output logic              count_edge_drop,
    output logic              finder_busy,

    input  logic              template_request,
    input  logic              template_write,
    input  logic [8:0]        template_address,
    input  logic [31:0]       template_write_data,
    output logic              template_acknowledge,
    output logic [31:0]       template_read_data
);

    localparam int EDGE_LIMIT = 64;

    typedef enum logic [1:0] {
        ACCESS_IDLE,
        ACCESS_READ,
        ACCESS_CAPTURE,
        ACCESS_REPLY
    } access_state_t;

    logic             walking_q;
    logic             finished_q;
    logic [3:0]       first_q;
    logic [3:0]       second_q;
    logic             start;
    logic             active;
    logic             last_pair;
    logic             pipeline_busy;

    logic             walk_macro;
    logic [6:0]       walk_address;

    access_state_t    access_state_q;
    logic             access_macro;
    logic [6:0]       access_address;
    logic             access_start;
    logic [63:0]      access_word;
    logic [63:0]      merged_word;
    logic             write_back;
    logic             write_clk;

    logic [1:0]       template_ce_q;
    logic             template_we_q;
    logic [6:0]       template_sram_address_q;
    logic [63:0]      template_sram_data_q;
    logic [1:0][63:0] template_read;
    logic [63:0]      template_word_q [2];
    logic             capture;
    logic             capture_clk;

    logic             address_valid_q;
    logic             address_last_q;
    logic [3:0]       address_first_q;
    logic [3:0]       address_second_q;
    logic             address_macro_q;
    logic             address_same_q;

    logic             template_valid_q;
    logic             template_last_q;
    logic [3:0]       template_first_q;
    logic [3:0]       template_second_q;
    logic             template_macro_q;
    logic             template_same_q;

    logic             test_valid_q;
    logic             test_last_q;
    logic [3:0]       test_first_q;
    logic [3:0]       test_second_q;
    logic             test_macro_q;
    logic             test_same_q;
    logic             test_present_q;
    logic [12:0]      dphi_forward_q;
    logic [12:0]      dphi_backward_q;
    logic [10:0]      deta_forward_q;
    logic [10:0]      deta_backward_q;

    logic             keep_valid_q;
    logic             keep_last_q;
    logic [3:0]       keep_first_q;
    logic [3:0]       keep_second_q;
    logic             forward_edge_q;
    logic             backward_edge_q;

    logic [63:0]      forward_template;
    logic [63:0]      backward_template;
    logic [15:0]      dphi_forward;
    logic [15:0]      dphi_backward;
    logic [15:0]      deta_forward;
    logic [15:0]      deta_backward;
    logic             forward_edge;
    logic             backward_edge;

    logic [6:0]       edge_count_q;
    logic             forward_keep;
    logic             backward_keep;
    logic             forward_drop;
    logic             backward_drop;
    logic [7:0]       drop_backlog_q;
    logic [8:0]       drop_total;
    logic             clear;

    // pair walk
    assign pipeline_busy = address_valid_q | template_valid_q | test_valid_q | keep_valid_q;
    assign start = nodes_complete & ~walking_q & ~finished_q & ~pipeline_busy & (access_state_q == ACCESS_IDLE);
    assign active = walking_q | start;
    assign last_pair = first_q == 4'd14;

    always_ff @(posedge clk) begin
        if (reset) begin
            walking_q <= 1'b0;
            first_q <= 4'd0;
            second_q <= 4'd1;
        end else if (active) begin
            if (last_pair) begin
                walking_q <= 1'b0;
                first_q <= 4'd0;
                second_q <= 4'd1;
            end else begin
                walking_q <= 1'b1;
                if (second_q == 4'd15) begin
                    first_q <= first_q + 4'd1;
                    second_q <= first_q + 4'd2;
                end else begin
                    second_q <= second_q + 4'd1;
                end
            end
        end
    end

    template_fold u_walk_fold (
        .source_layer      (node_layer[first_q]),
        .destination_layer (node_layer[second_q]),
        .macro             (walk_macro),
        .address           (walk_address)
    );

    // template access from the configuration side
    template_fold u_access_fold (
        .source_layer      (template_address[8:5]),
        .destination_layer (template_address[4:1]),
        .macro             (access_macro),
        .address           (access_address)
    );

    assign access_start = template_request & ~nodes_complete & ~walking_q & ~finished_q & ~pipeline_busy;

    always_ff @(posedge clk) begin
        if (reset) begin
            access_state_q <= ACCESS_IDLE;
        end else begin
            case (access_state_q)
                ACCESS_IDLE: begin
                    if (access_start) begin
                        access_state_q <= ACCESS_READ;
                    end
                end
                ACCESS_READ: begin
                    access_state_q <= ACCESS_CAPTURE;
                end
                ACCESS_CAPTURE: begin
                    access_state_q <= ACCESS_REPLY;
                end
                default: begin
                    access_state_q <= ACCESS_IDLE;
                end
            endcase
        end
    end

    assign access_word = template_word_q[access_macro];
    assign merged_word = template_address[0] ? {template_write_data, access_word[31:0]}
                                             : {access_word[63:32], template_write_data};

    assign template_acknowledge = access_state_q == ACCESS_REPLY;
    assign write_back = template_acknowledge & template_write;
    assign template_read_data = template_address[0] ? access_word[63:32] : access_word[31:0];

    // template macro inputs
    always_ff @(posedge clk) begin
        if (reset) begin
            template_ce_q <= 2'b00;
            template_we_q <= 1'b0;
        end else if (active) begin
            template_ce_q <= 2'b11;
            template_we_q <= 1'b0;
        end else if (access_state_q == ACCESS_IDLE && access_start) begin
            template_ce_q <= access_macro ? 2'b10 : 2'b01;
            template_we_q <= 1'b0;
        end else if (write_back) begin
            template_ce_q <= access_macro ? 2'b10 : 2'b01;
            template_we_q <= 1'b1;
        end else begin
            template_ce_q <= 2'b00;
            template_we_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        template_sram_address_q <= active ? walk_address : access_address;
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_back || reset),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        template_sram_data_q <= merged_word;
    end

    sram_128x64 u_template0 (
        .clk   (clk),
        .ce    (template_ce_q[0]),
        .we    (template_we_q),
        .addr  (template_sram_address_q),
        .wdata (template_sram_data_q),
        .rdata (template_read[0])
    );

    sram_128x64 u_template1 (
        .clk   (clk),
        .ce    (template_ce_q[1]),
        .we    (template_we_q),
        .addr  (template_sram_address_q),
        .wdata (template_sram_data_q),
        .rdata (template_read[1])
    );

    // template word registers
    assign capture = template_valid_q | (access_state_q == ACCESS_CAPTURE);

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture || reset),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        template_word_q[0] <= template_read[0];
        template_word_q[1] <= template_read[1];
    end

    // pipeline control
    always_ff @(posedge clk) begin
        if (reset) begin
            address_valid_q <= 1'b0;
            template_valid_q <= 1'b0;
            test_valid_q <= 1'b0;
            keep_valid_q <= 1'b0;
        end else begin
            address_valid_q <= active;
            template_valid_q <= address_valid_q;
            test_valid_q <= template_valid_q;
            keep_valid_q <= test_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        address_last_q <= last_pair;
        address_first_q <= first_q;
        address_second_q <= second_q;
        address_macro_q <= walk_macro;
        address_same_q <= node_layer[first_q] == node_layer[second_q];

        template_last_q <= address_last_q;
        template_first_q <= address_first_q;
        template_second_q <= address_second_q;
        template_macro_q <= address_macro_q;
        template_same_q <= address_same_q;

        test_last_q <= template_last_q;
        test_first_q <= template_first_q;
        test_second_q <= template_second_q;
        test_macro_q <= template_macro_q;
        test_same_q <= template_same_q;
        test_present_q <= node_present[template_first_q] & node_present[template_second_q];
        dphi_forward_q <= {1'b0, node_phi[template_second_q]} - {1'b0, node_phi[template_first_q]};
        dphi_backward_q <= {1'b0, node_phi[template_first_q]} - {1'b0, node_phi[template_second_q]};
        deta_forward_q <= {1'b0, node_eta[template_second_q]} - {1'b0, node_eta[template_first_q]};
        deta_backward_q <= {1'b0, node_eta[template_first_q]} - {1'b0, node_eta[template_second_q]};

        keep_last_q <= test_last_q;
        keep_first_q <= test_first_q;
        keep_second_q <= test_second_q;
        forward_edge_q <= forward_edge;
        backward_edge_q <= backward_edge;
    end

    // window test
    assign forward_template = template_word_q[test_macro_q];
    assign backward_template = test_same_q ? forward_template : template_word_q[~test_macro_q];

    assign dphi_forward = 16'($signed(dphi_forward_q));
    assign dphi_backward = 16'($signed(dphi_backward_q));
    assign deta_forward = 16'($signed(deta_forward_q));
    assign deta_backward = 16'($signed(deta_backward_q));

    assign forward_edge = test_present_q
                        & ($signed(dphi_forward) >= $signed(forward_template[15:0]))
                        & ($signed(dphi_forward) <= $signed(forward_template[31:16]))
                        & ($signed(deta_forward) >= $signed(forward_template[47:32]))
                        & ($signed(deta_forward) <= $signed(forward_template[63:48]));

    assign backward_edge = test_present_q
                         & ($signed(dphi_backward) >= $signed(backward_template[15:0]))
                         & ($signed(dphi_backward) <= $signed(backward_template[31:16]))
                         & ($signed(deta_backward) >= $signed(backward_template[47:32]))
                         & ($signed(deta_backward) <= $signed(backward_template[63:48]));

    // edge cap
    assign forward_keep = keep_valid_q & forward_edge_q & (edge_count_q < 7'(EDGE_LIMIT));
    assign backward_keep = keep_valid_q & backward_edge_q
                         & ((edge_count_q + 7'(forward_keep)) < 7'(EDGE_LIMIT));
    assign forward_drop = keep_valid_q & forward_edge_q & ~forward_keep;
    assign backward_drop = keep_valid_q & backward_edge_q & ~backward_keep;

    always_ff @(posedge clk) begin
        if (reset || start) begin
            edge_count_q <= 7'd0;
        end else begin
            edge_count_q <= edge_count_q + 7'(forward_keep) + 7'(backward_keep);
        end
    end

    // one drop pulse per cycle, the rest waits in a backlog
    assign drop_total = 9'(drop_backlog_q) + 9'(forward_drop) + 9'(backward_drop);
    assign count_edge_drop = drop_total != 9'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            drop_backlog_q <= 8'd0;
        end else if (drop_total > 9'd255) begin
            drop_backlog_q <= 8'd255;
        end else if (count_edge_drop) begin
            drop_backlog_q <= 8'(drop_total - 9'd1);
        end
    end

    // adjacency rows, bit s of row d is the edge s to d
    assign clear = start | reset;

    for (genvar row = 0; row < 16; row++) begin : g_row
        logic        forward_hit;
        logic        backward_hit;
        logic        row_clk;
        logic [15:0] row_q;

        assign forward_hit = forward_keep && keep_second_q == 4'(row);
        assign backward_hit = backward_keep && keep_first_q == 4'(row);

        clock_gate u_gate (
            .clk         (clk),
            .enable      (forward_hit || backward_hit || clear),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        always_ff @(posedge row_clk) begin
            if (clear) begin
                row_q <= 16'd0;
            end else begin
                row_q <= row_q
                       | ({15'd0, forward_hit} << keep_first_q)
                       | ({15'd0, backward_hit} << keep_second_q);
            end
        end

        assign adjacency[16 * row +: 16] = row_q;
    end

    // adjacency transfer
    always_ff @(posedge clk) begin
        if (reset || adjacency_done) begin
            finished_q <= 1'b0;
        end else if (keep_valid_q && keep_last_q) begin
            finished_q <= 1'b1;
        end
    end

    assign adjacency_valid = finished_q & nodes_sent;
    assign adjacency_done = adjacency_valid & adjacency_ready;

    assign finder_busy = walking_q | pipeline_busy | finished_q | (drop_backlog_q != 8'd0);

endmodule
