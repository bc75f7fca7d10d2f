module weight_fetch (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         fetch,
    input  logic [5:0]   fetch_address,
    input  logic         fetch_head,
    output logic [255:0] weight_north,
    output logic [255:0] weight_south,

    input  logic         weight_request,
    input  logic         weight_write,
    input  logic [9:0]   weight_address,
    input  logic [31:0]  weight_write_data,
    output logic         weight_acknowledge,
    output logic [31:0]  weight_read_data,
    output logic         weight_busy
);

    typedef enum logic [2:0] {
        IDLE,
        READ,
        CAPTURE,
        MERGE,
        WRITE,
        FINISH
    } access_state_t;

    access_state_t state_q;
    logic          access_macro;
    logic [5:0]    access_word;
    logic [2:0]    access_part;
    logic          access_issue;
    logic [1:0]    chip_enable_q;
    logic [1:0]    write_enable_q;
    logic [1:0]    read_pending_q;
    logic [1:0][5:0] address_q;
    logic [255:0]  read_word [2];
    logic [255:0]  macro_word [2];
    logic [255:0]  cluster_word [2];
    logic [255:0]  write_word_q;
    logic [255:0]  merged_word;
    logic [2:0]    array_read_q;
    logic [2:0]    array_head_q;
    logic          acknowledge_q;
    logic [31:0]   read_data_q;
    logic [1:0]    macro_clock;
    logic [1:0]    cluster_clock;
    logic          write_clock;

    assign access_macro = weight_address[9];
    assign access_word = weight_address[8:3];
    assign access_part = weight_address[2:0];

    // an access waits for a cycle without an array fetch
    assign access_issue = !fetch && ((state_q == IDLE && weight_request) || state_q == WRITE);

    // read the word, then write it back with one part replaced
    always_ff @(posedge clk) begin
        if (reset) begin
            state_q <= IDLE;
            acknowledge_q <= 1'b0;
        end else begin
            acknowledge_q <= 1'b0;
            case (state_q)
                IDLE: begin
                    if (access_issue) begin
                        state_q <= READ;
                    end
                end
                READ: begin
                    state_q <= CAPTURE;
                end
                CAPTURE: begin
                    state_q <= MERGE;
                end
                MERGE: begin
                    if (weight_write) begin
                        state_q <= WRITE;
                    end else begin
                        state_q <= FINISH;
                        acknowledge_q <= 1'b1;
                    end
                end
                WRITE: begin
                    if (access_issue) begin
                        state_q <= FINISH;
                        acknowledge_q <= 1'b1;
                    end
                end
                default: begin
                    // wait for the served request to fall
                    if (!weight_request) begin
                        state_q <= IDLE;
                    end
                end
            endcase
        end
    end

    // macro inputs, all from flip-flops
    always_ff @(posedge clk) begin
        if (reset) begin
            chip_enable_q <= 2'b00;
            write_enable_q <= 2'b00;
            read_pending_q <= 2'b00;
        end else begin
            if (fetch) begin
                chip_enable_q <= 2'b11;
                write_enable_q <= 2'b00;
            end else if (access_issue) begin
                chip_enable_q <= access_macro ? 2'b10 : 2'b01;
                write_enable_q <= (state_q == WRITE) ? (access_macro ? 2'b10 : 2'b01) : 2'b00;
            end else begin
                chip_enable_q <= 2'b00;
                write_enable_q <= 2'b00;
            end
            read_pending_q <= chip_enable_q & ~write_enable_q;
        end
    end

    always_ff @(posedge clk) begin
        if (fetch) begin
            address_q[0] <= fetch_address;
            address_q[1] <= fetch_address;
        end else if (access_issue) begin
            address_q[access_macro] <= access_word;
        end
    end

    sram_64x256 u_weight0 (
        .clk   (clk),
        .ce    (chip_enable_q[0]),
        .we    (write_enable_q[0]),
        .addr  (address_q[0]),
        .wdata (write_word_q),
        .rdata (read_word[0])
    );

    sram_64x256 u_weight1 (
        .clk   (clk),
        .ce    (chip_enable_q[1]),
        .we    (write_enable_q[1]),
        .addr  (address_q[1]),
        .wdata (write_word_q),
        .rdata (read_word[1])
    );

    // array fetch pipeline: macro read, word register, cluster register
    always_ff @(posedge clk) begin
        if (reset) begin
            array_read_q <= 3'd0;
        end else begin
            array_read_q <= {array_read_q[1:0], fetch};
        end
    end

    always_ff @(posedge clk) begin
        array_head_q <= {array_head_q[1:0], fetch_head};
    end

    for (genvar m = 0; m < 2; m++) begin : g_macro

        clock_gate u_word_gate (
            .clk         (clk),
            .enable      (read_pending_q[m] | reset),
            .test_enable (scan_en),
            .gated_clk   (macro_clock[m])
        );

        logic [255:0] word_q;
        logic [255:0] cluster_q;

        always_ff @(posedge macro_clock[m]) begin
            word_q <= read_word[m];
        end

        assign macro_word[m] = word_q;

        clock_gate u_cluster_gate (
            .clk         (clk),
            .enable      (array_read_q[2] | reset),
            .test_enable (scan_en),
            .gated_clk   (cluster_clock[m])
        );

        // lanes of rows 2 and 3 take a copy of the head output rows 0 and 1
        always_ff @(posedge cluster_clock[m]) begin
            cluster_q[127:0] <= word_q[127:0];
            if (array_head_q[2]) begin
                cluster_q[255:128] <= word_q[127:0];
            end else begin
                cluster_q[255:128] <= word_q[255:128];
            end
        end

        assign cluster_word[m] = cluster_q;

    end

    assign weight_north = cluster_word[0];
    assign weight_south = cluster_word[1];

    // read data and write-back word
    // each part has its own mux because Yosys writes an indexed write as a
    // part-select with a negative base, which Verilator reads wrongly
    for (genvar n = 0; n < 8; n++) begin : g_part
        assign merged_word[32 * n +: 32] = (access_part == 3'(n)) ? weight_write_data
                                         : macro_word[access_macro][32 * n +: 32];
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      ((state_q == MERGE && weight_write) | reset),
        .test_enable (scan_en),
        .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
        write_word_q <= merged_word;
    end

    always_ff @(posedge clk) begin
        if (state_q == MERGE && !weight_write) begin
            read_data_q <= macro_word[access_macro][32 * access_part +: 32];
        end
    end

    assign weight_acknowledge = acknowledge_q;
    assign weight_read_data = read_data_q;
    assign weight_busy = weight_request && weight_write && state_q != FINISH;

endmodule
