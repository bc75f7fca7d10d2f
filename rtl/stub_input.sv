module stub_input (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        enable,

    input  logic        stub_valid,
    input  logic        stub_last,
    input  logic [31:0] stub_data,

    output logic        queue_valid,
    output logic        queue_stub,
    output logic        queue_last,
    output logic        queue_abort,
    output logic [31:0] queue_word,
    input  logic        queue_pop,

    output logic        last_arrival,
    output logic        event_abort,
    output logic        count_stub_drop,
    output logic        stream_busy
);

    localparam int DEPTH = 9;

    logic        valid_q;
    logic        last_q;
    logic [31:0] data_q;
    logic        enable_q;

    logic        drop_q;
    logic        open_q;
    logic        has_entries_q;
    logic [3:0]  kept_count_q;

    logic [3:0]  used_q;
    logic [8:0]  write_select_q;
    logic [8:0]  next_select_q;
    logic [2:0]  entry_kind [DEPTH];
    logic [31:0] entry_word [DEPTH];
    logic [2:0]  head_kind_q;
    logic [31:0] head_word_q;
    logic        bypass;
    logic        head_load;
    logic        head_clk;
    logic [2:0]  head_kind;
    logic [31:0] head_word;

    logic        accepting;
    logic        stub_word;
    logic        kept;
    logic        closing;
    logic        overflow;
    logic        cut;
    logic        write_entry;
    logic        write_abort;
    logic        write;
    logic [2:0]  write_kind;
    logic [1:0]  write_weight;
    logic [1:0]  pop_weight;

    // port registers
    always_ff @(posedge clk) begin
        if (reset) begin
            valid_q <= 1'b0;
            enable_q <= 1'b0;
        end else begin
            valid_q <= stub_valid;
            enable_q <= enable;
        end
    end

    always_ff @(posedge clk) begin
        last_q <= stub_last;
        data_q <= stub_data;
    end

    // framing
    assign accepting = valid_q & enable_q & ~drop_q;
    assign stub_word = data_q[2:0] != 3'd0;
    assign kept = accepting & stub_word & ~kept_count_q[3];
    assign closing = accepting & last_q;

    // a kept stub needs two free entries, so the abort marker always finds one
    assign overflow = (kept & (used_q > 4'd7)) | (closing & ~kept & (used_q > 4'd8));
    assign cut = ~enable_q & open_q;

    assign write_entry = (kept | closing) & ~overflow;
    assign write_abort = (overflow | cut) & has_entries_q;
    assign write = write_entry | write_abort;
    assign write_kind = write_abort ? 3'b100 : {1'b0, closing, kept};
    assign write_weight = write_abort ? 2'd1 : 2'(kept) + 2'(closing);

    always_ff @(posedge clk) begin
        if (reset || !enable_q) begin
            drop_q <= 1'b1;
        end else if (drop_q && valid_q && last_q) begin
            drop_q <= 1'b0;
        end else if (overflow && !last_q) begin
            drop_q <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || !enable_q) begin
            open_q <= 1'b0;
            has_entries_q <= 1'b0;
            kept_count_q <= 4'd0;
        end else if (accepting) begin
            if (last_q || overflow) begin
                open_q <= 1'b0;
                has_entries_q <= 1'b0;
                kept_count_q <= 4'd0;
            end else begin
                open_q <= 1'b1;
                has_entries_q <= has_entries_q | kept;
                kept_count_q <= kept_count_q + 4'(kept);
            end
        end
    end

    assign last_arrival = closing & ~overflow;
    assign event_abort = overflow | cut;
    assign count_stub_drop = accepting & stub_word & kept_count_q[3];

    // queue occupancy, a stub with its last marker counts twice
    assign pop_weight = queue_pop ? 2'(queue_stub) + 2'(queue_last | queue_abort) : 2'd0;

    // one-hot pointers, with the read pointer one past the head
    always_ff @(posedge clk) begin
        if (reset) begin
            used_q <= 4'd0;
            write_select_q <= DEPTH'(1);
            next_select_q <= DEPTH'(2);
        end else begin
            used_q <= used_q + 4'(write_weight & {2{write}}) - 4'(pop_weight);
            if (write) begin
                write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
            end
            if (queue_pop) begin
                next_select_q <= {next_select_q[DEPTH-2:0], next_select_q[DEPTH-1]};
            end
        end
    end

    // queue entries
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic        entry_clk;
        logic [2:0]  kind_q;
        logic [31:0] word_q;

        clock_gate u_gate (
            .clk         (clk),
            .enable      ((write && write_select_q[entry]) || reset),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            kind_q <= write_kind;
            word_q <= data_q;
        end

        assign entry_kind[entry] = kind_q;
        assign entry_word[entry] = word_q;
    end

    // head copy, so the pop decision never waits for the entry multiplexer
    assign bypass = write && (write_select_q & next_select_q) != '0;
    assign head_load = queue_pop || (used_q == 4'd0 && write);

    always_comb begin
        head_kind = '0;
        head_word = '0;
        if (!queue_pop || bypass) begin
            head_kind = write_kind;
            head_word = data_q;
        end else begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                head_kind = head_kind | (entry_kind[entry] & {3{next_select_q[entry]}});
                head_word = head_word | (entry_word[entry] & {32{next_select_q[entry]}});
            end
        end
    end

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load || reset),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_kind_q <= head_kind;
        head_word_q <= head_word;
    end

    assign queue_valid = used_q != 4'd0;
    assign queue_stub = head_kind_q[0];
    assign queue_last = head_kind_q[1];
    assign queue_abort = head_kind_q[2];
    assign queue_word = head_word_q;

    assign stream_busy = queue_valid | open_q;

endmodule
