module node_builder (
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,

    // stream queues, barrel at index 0 and endcap at index 1
    input  logic [1:0]          queue_valid,
    input  logic [1:0]          queue_stub,
    input  logic [1:0]          queue_last,
    input  logic [1:0]          queue_abort,
    input  logic [1:0][31:0]    queue_word,
    output logic [1:0]          queue_pop,
    input  logic [1:0]          last_arrival,
    input  logic [1:0]          event_abort,
    input  logic [1:0]          stream_busy,

    output logic                event_valid,
    input  logic                event_ready,
    output logic [1023:0]       event_features,
    output logic [15:0]         event_present,
    output logic [7:0]          event_number,
    output logic [4:0]          event_slot_barrel,
    output logic [4:0]          event_slot_endcap,

    output logic                nodes_complete,
    output logic                nodes_sent,
    output logic [15:0][3:0]    node_layer,
    output logic [15:0][11:0]   node_phi,
    output logic [15:0][9:0]    node_eta,
    input  logic                adjacency_done,
    input  logic                finder_busy,

    input  logic                readback_barrel_request,
    input  logic [7:0]          readback_barrel_address,
    output logic                readback_barrel_valid,
    output logic [31:0]         readback_barrel_data,
    input  logic                readback_endcap_request,
    input  logic [7:0]          readback_endcap_address,
    output logic                readback_endcap_valid,
    output logic [31:0]         readback_endcap_data,

    output logic [1:0]          count_unpaired,
    output logic                front_busy
);

    logic [1:0]       verdict_valid;
    logic [1:0]       verdict_paired;
    logic [1:0]       verdict_pop;
    logic             pairing_busy;

    logic [1:0]       readback_request;
    logic [1:0][7:0]  readback_address;
    logic [1:0]       readback_valid;
    logic [1:0][31:0] buffer_read_data;
    logic [1:0]       buffer_ce;
    logic [1:0]       buffer_we;
    logic [1:0][7:0]  buffer_address;
    logic [1:0][31:0] buffer_write_data;

    logic [1:0]       complete;
    logic [1:0][4:0]  slot;
    logic [1:0]       write_valid;
    logic [1:0][2:0]  write_index;
    logic [1:0]       clear;
    logic [1:0][11:0] phi;
    logic [1:0][9:0]  eta;
    logic             free;

    logic             sent_q;
    logic [7:0]       event_number_q;
    logic [15:0]      present;

    logic             event_complete;

    // pairing
    pairing_unit u_pairing (
        .clk            (clk),
        .reset          (reset),
        .last_arrival   (last_arrival),
        .event_abort    (event_abort),
        .verdict_pop    (verdict_pop),
        .verdict_valid  (verdict_valid),
        .verdict_paired (verdict_paired),
        .count_unpaired (count_unpaired),
        .pairing_busy   (pairing_busy)
    );

    assign readback_request = {readback_endcap_request, readback_barrel_request};
    assign readback_address = {readback_endcap_address, readback_barrel_address};

    assign free = adjacency_done;

    for (genvar stream = 0; stream < 2; stream++) begin : g_stream
        logic        pop_stub;
        logic        take_last;
        logic        decide;
        logic        pop_paired;
        logic        pop_dropped;
        logic        waiting_q;
        logic [2:0]  index_q;
        logic [4:0]  slot_q;
        logic        complete_q;
        logic        buffer_ce_q;
        logic        buffer_we_q;
        logic [7:0]  buffer_address_q;
        logic [31:0] buffer_write_data_q;
        logic        readback_pending_q;
        logic        readback_valid_q;
        logic        write_valid_q;
        logic [2:0]  write_index_q;
        logic        clear_q;
        logic [2:0]  station;
        logic [4:0]  chamber;
        logic [7:0]  local_phi_coarse;
        logic [6:0]  local_eta;

        // A read-back holds back a stub write. A last leaves the queue at once
        // and waits for its verdict in waiting_q, so the queue keeps its room
        // for the next event; nothing more leaves the queue until the verdict.
        assign queue_pop[stream] = queue_valid[stream]
                                 & ~complete_q
                                 & ~waiting_q
                                 & ~(queue_stub[stream] & readback_request[stream]);
        assign pop_stub = queue_pop[stream] & queue_stub[stream];
        assign take_last = queue_pop[stream] & queue_last[stream];
        assign decide = (take_last | waiting_q) & verdict_valid[stream];
        assign verdict_pop[stream] = decide;
        assign pop_paired = decide & verdict_paired[stream];
        assign pop_dropped = (queue_pop[stream] & queue_abort[stream]) | (decide & ~verdict_paired[stream]);

        always_ff @(posedge clk) begin
            if (reset) begin
                waiting_q <= 1'b0;
            end else if (take_last && !verdict_valid[stream]) begin
                waiting_q <= 1'b1;
            end else if (decide) begin
                waiting_q <= 1'b0;
            end
        end

        // stream event position
        always_ff @(posedge clk) begin
            if (reset) begin
                index_q <= 3'd0;
                slot_q <= 5'd0;
                complete_q <= 1'b0;
            end else begin
                if (pop_paired || pop_dropped) begin
                    index_q <= 3'd0;
                end else if (pop_stub) begin
                    index_q <= index_q + 3'd1;
                end
                if (pop_dropped || free) begin
                    slot_q <= slot_q + 5'd1;
                end
                if (free) begin
                    complete_q <= 1'b0;
                end else if (pop_paired) begin
                    complete_q <= 1'b1;
                end
            end
        end

        // stub buffer inputs, read-back first
        always_ff @(posedge clk) begin
            if (reset) begin
                buffer_ce_q <= 1'b0;
                buffer_we_q <= 1'b0;
                readback_pending_q <= 1'b0;
                readback_valid_q <= 1'b0;
            end else begin
                buffer_ce_q <= readback_request[stream] | pop_stub;
                buffer_we_q <= pop_stub;
                readback_pending_q <= readback_request[stream];
                readback_valid_q <= readback_pending_q;
            end
        end

        always_ff @(posedge clk) begin
            buffer_address_q <= readback_request[stream] ? readback_address[stream] : {slot_q, index_q};
            buffer_write_data_q <= queue_word[stream];
        end

        // node write stage
        always_ff @(posedge clk) begin
            if (reset) begin
                write_valid_q <= 1'b0;
                clear_q <= 1'b0;
            end else begin
                write_valid_q <= pop_stub;
                clear_q <= pop_dropped;
            end
        end

        always_ff @(posedge clk) begin
            write_index_q <= index_q;
        end

        // sector coordinates
        assign station = buffer_write_data_q[31:29];
        assign chamber = buffer_write_data_q[28:24];
        assign local_phi_coarse = buffer_write_data_q[23:16];
        assign local_eta = buffer_write_data_q[12:6];

        if (stream == 0) begin : g_barrel
            assign phi[stream] = 12'(chamber) * 12'd96 + 12'(local_phi_coarse);
            assign eta[stream] = 10'(local_eta) * 10'd3 + 10'({station, 4'b0000});
        end else begin : g_endcap
            assign phi[stream] = 12'(chamber) * 12'd96 + 12'(local_phi_coarse) + 12'd48;
            assign eta[stream] = 10'd1000 - 10'({local_eta, 2'b00}) - 10'({station, 4'b0000});
        end

        assign complete[stream] = complete_q;
        assign slot[stream] = slot_q;
        assign buffer_ce[stream] = buffer_ce_q;
        assign buffer_we[stream] = buffer_we_q;
        assign buffer_address[stream] = buffer_address_q;
        assign buffer_write_data[stream] = buffer_write_data_q;
        assign readback_valid[stream] = readback_valid_q;
        assign write_valid[stream] = write_valid_q;
        assign write_index[stream] = write_index_q;
        assign clear[stream] = clear_q;
    end

    sram_256x32 u_stub_barrel (
        .clk   (clk),
        .ce    (buffer_ce[0]),
        .we    (buffer_we[0]),
        .addr  (buffer_address[0]),
        .wdata (buffer_write_data[0]),
        .rdata (buffer_read_data[0])
    );

    sram_256x32 u_stub_endcap (
        .clk   (clk),
        .ce    (buffer_ce[1]),
        .we    (buffer_we[1]),
        .addr  (buffer_address[1]),
        .wdata (buffer_write_data[1]),
        .rdata (buffer_read_data[1])
    );

    // read data comes straight from the macro, so the reader registers it first
    assign readback_barrel_valid = readback_valid[0];
    assign readback_barrel_data = buffer_read_data[0];
    assign readback_endcap_valid = readback_valid[1];
    assign readback_endcap_data = buffer_read_data[1];

    // building copy of the node records
    for (genvar node = 0; node < 16; node++) begin : g_node
        localparam int STREAM = node / 8;

        logic        node_write;
        logic        node_clk;
        logic        present_q;
        logic [11:0] phi_q;
        logic [9:0]  eta_q;
        logic [2:0]  station_q;
        logic [2:0]  bend_q;
        logic [2:0]  quality_q;
        logic [2:0]  phi_remainder_q;
        logic [3:0]  eta_remainder_q;
        logic [7:0]  feature [8];

        assign node_write = write_valid[STREAM] && write_index[STREAM] == 3'(node % 8);

        clock_gate u_gate (
            .clk         (clk),
            .enable      (node_write || reset),
            .test_enable (scan_en),
            .gated_clk   (node_clk)
        );

        always_ff @(posedge node_clk) begin
            phi_q <= phi[STREAM];
            eta_q <= eta[STREAM];
            station_q <= buffer_write_data[STREAM][31:29];
            bend_q <= buffer_write_data[STREAM][5:3];
            quality_q <= buffer_write_data[STREAM][2:0];
            phi_remainder_q <= buffer_write_data[STREAM][15:13];
            eta_remainder_q <= buffer_write_data[STREAM][9:6];
        end

        // a drop of the same stream event in this cycle wins over its last stub
        always_ff @(posedge clk) begin
            if (reset || free || clear[STREAM]) begin
                present_q <= 1'b0;
            end else if (node_write) begin
                present_q <= 1'b1;
            end
        end

        assign present[node] = present_q;

        // features
        assign feature[0] = 8'(phi_q[11:5]) - 8'd64;
        assign feature[1] = 8'(eta_q[9:3]) - 8'd64;
        assign feature[2] = {bend_q[2], bend_q, 4'b0000};
        assign feature[3] = {1'b0, quality_q, 4'b0000} - 8'd64;
        assign feature[4] = {1'b0, station_q, 4'b0000} - 8'd56;
        assign feature[5] = (STREAM == 1) ? 8'd64 : 8'd192;
        assign feature[6] = {1'b0, phi_remainder_q, 4'b0000} - 8'd56;
        assign feature[7] = {1'b0, eta_remainder_q, 3'b000} - 8'd60;

        for (genvar index = 0; index < 8; index++) begin : g_feature
            assign event_features[64 * node + 8 * index +: 8] = feature[index] & {8{present_q}};
        end

        assign node_layer[node] = {1'(STREAM), station_q};
        assign node_phi[node] = phi_q;
        assign node_eta[node] = eta_q;
    end

    // event transfer
    assign event_complete = (&complete) & ~(|write_valid) & ~(|clear);

    always_ff @(posedge clk) begin
        if (reset || free) begin
            sent_q <= 1'b0;
        end else if (event_valid && event_ready) begin
            sent_q <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            event_number_q <= 8'd0;
        end else if (free) begin
            event_number_q <= event_number_q + 8'd1;
        end
    end

    assign event_valid = event_complete & ~sent_q;
    assign event_present = present;
    assign event_number = event_number_q;
    assign event_slot_barrel = slot[0];
    assign event_slot_endcap = slot[1];

    assign nodes_complete = event_complete;
    assign nodes_sent = sent_q;

    assign front_busy = (|stream_busy) | pairing_busy | finder_busy
                      | (|complete) | (|present) | (|write_valid) | (|clear);

endmodule
