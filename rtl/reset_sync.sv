module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic reset
);

    logic stage1_q;
    logic stage2_q;
    logic distribute_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // a plain flip-flop drives the domain, so reset also asserts on a clock edge
    always_ff @(posedge clk) begin
        distribute_q <= ~stage2_q;
    end

    assign reset = scan_mode ? ~rst_n : distribute_q;

endmodule
