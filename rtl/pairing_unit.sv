module pairing_unit (
    input  logic       clk,
    input  logic       reset,

    input  logic [1:0] last_arrival,
    input  logic [1:0] event_abort,

    input  logic [1:0] verdict_pop,
    output logic [1:0] verdict_valid,
    output logic [1:0] verdict_paired,

    output logic [1:0] count_unpaired,
    output logic       pairing_busy
);

    localparam int WINDOW = 64;
    localparam int DEPTH = 9;

    logic [1:0] pending;
    logic [1:0] busy;

    for (genvar stream = 0; stream < 2; stream++) begin : g_stream
        localparam int OTHER = 1 - stream;

        logic             pending_q;
        logic [6:0]       age_q;
        logic [DEPTH-1:0] verdict_q;
        logic [3:0]       verdict_count_q;
        logic [1:0]       unpaired_backlog_q;

        logic             displaced;
        logic             expired;
        logic             old_paired;
        logic             new_paired;
        logic             new_pending;
        logic             dropped;
        logic             verdict_push;
        logic [DEPTH-1:0] verdicts;
        logic [3:0]       count;
        logic [2:0]       unpaired_total;

        // a waiting last pairs before a new last on its own stream can replace it
        assign old_paired = pending_q & last_arrival[OTHER];
        assign new_paired = last_arrival[stream] & (pending[OTHER] | (last_arrival[OTHER] & ~pending_q));
        assign new_pending = last_arrival[stream] & ~new_paired;
        assign displaced = pending_q & ~old_paired & new_pending;
        assign expired = pending_q & ~last_arrival[stream] & ~last_arrival[OTHER] & (age_q == 7'(WINDOW));
        assign dropped = displaced | expired;

        always_ff @(posedge clk) begin
            if (reset) begin
                pending_q <= 1'b0;
                age_q <= 7'd0;
            end else if (new_pending) begin
                pending_q <= 1'b1;
                age_q <= 7'd1;
            end else if (dropped || old_paired) begin
                pending_q <= 1'b0;
            end else if (pending_q) begin
                age_q <= age_q + 7'd1;
            end
        end

        // verdicts in order of the lasts, at most one a cycle
        assign verdict_push = dropped | old_paired | new_paired;

        always_comb begin
            verdicts = verdict_q;
            count = verdict_count_q;
            if (verdict_pop[stream]) begin
                verdicts = verdicts >> 1;
                count = count - 4'd1;
            end
            if (verdict_push) begin
                verdicts[count] = old_paired | new_paired;
                count = count + 4'd1;
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                verdict_count_q <= 4'd0;
            end else begin
                verdict_count_q <= count;
            end
        end

        always_ff @(posedge clk) begin
            verdict_q <= verdicts;
        end

        // one unpaired pulse per cycle, the rest waits in a backlog
        assign unpaired_total = 3'(unpaired_backlog_q) + 3'(dropped) + 3'(event_abort[stream]);

        always_ff @(posedge clk) begin
            if (reset) begin
                unpaired_backlog_q <= 2'd0;
            end else if (unpaired_total > 3'd3) begin
                unpaired_backlog_q <= 2'd3;
            end else if (unpaired_total != 3'd0) begin
                unpaired_backlog_q <= 2'(unpaired_total - 3'd1);
            end
        end

        assign pending[stream] = pending_q;
        assign verdict_valid[stream] = verdict_count_q != 4'd0;
        assign verdict_paired[stream] = verdict_q[0];
        assign count_unpaired[stream] = unpaired_total != 3'd0;
        assign busy[stream] = pending_q | (verdict_count_q != 4'd0) | (unpaired_backlog_q != 2'd0);
    end

    assign pairing_busy = |busy;

endmodule
