module ahb_bridge (
    input  logic        fab_clk,
    input  logic        fab_reset,
    input  logic        core_clk,
    input  logic        core_reset,
    input  logic        scan_en,

    input  logic        address_load,
    input  logic        request_write,
    input  logic [10:0] request_address,
    input  logic        request_start,
    input  logic [31:0] request_write_data,
    output logic        request_idle,
    output logic        response_valid,
    output logic        response_abandon,
    output logic        response_error,
    output logic [31:0] response_read_data,
    output logic        core_ready,

    output logic        access_start,
    output logic        access_write,
    output logic [10:0] access_address,
    output logic [31:0] access_write_data,
    input  logic        access_done,
    input  logic        access_error,
    input  logic [31:0] access_read_data
);

    logic        request_q;
    logic        fabric_write_q;
    logic [10:0] fabric_address_q;
    logic [31:0] fabric_write_data_q;
    logic        acknowledge_synced;
    logic        active_synced;
    logic        ready_synced;

    logic        request_synced;
    logic        ready_q;
    logic        armed_q;
    logic        active_q;
    logic        acknowledge_q;
    logic        start_q;
    logic        take;
    logic        core_write_q;
    logic [10:0] core_address_q;
    logic [31:0] core_write_data_q;
    logic        core_error_q;
    logic [31:0] core_read_data_q;
    logic        capture_clk;

    // fabric side request
    always_ff @(posedge fab_clk) begin
        if (fab_reset) begin
            request_q <= 1'b0;
        end else if (request_start) begin
            request_q <= 1'b1;
        end else if (acknowledge_synced || !ready_synced) begin
            request_q <= 1'b0;
        end
    end

    // These have no reset, because the core side can still capture a request for a few cycles
    // after a fabric reset has dropped it.
    always_ff @(posedge fab_clk) begin
        if (address_load) begin
            fabric_write_q <= request_write;
            fabric_address_q <= request_address;
        end
        if (request_start) begin
            fabric_write_data_q <= request_write_data;
        end
    end

    sync_cell u_acknowledge_sync (
        .clk      (fab_clk),
        .data_in  (acknowledge_q),
        .data_out (acknowledge_synced)
    );

    sync_cell u_active_sync (
        .clk      (fab_clk),
        .data_in  (active_q),
        .data_out (active_synced)
    );

    sync_cell u_ready_sync (
        .clk      (fab_clk),
        .data_in  (ready_q),
        .data_out (ready_synced)
    );

    // A fabric reset drops the request without waiting for the core, so a new request waits
    // until the core has finished the one it took.
    assign request_idle = ~request_q & ~acknowledge_synced & ~active_synced;
    assign response_valid = request_q & acknowledge_synced;
    assign response_abandon = request_q & ~acknowledge_synced & ~ready_synced;
    assign response_error = core_error_q;
    assign response_read_data = core_read_data_q;
    assign core_ready = ready_synced;

    // core side handshake
    sync_cell u_request_sync (
        .clk      (core_clk),
        .data_in  (request_q),
        .data_out (request_synced)
    );

    // After a core reset nothing is taken until the request has been seen low, so a request
    // left from before the reset never runs. An access whose request was withdrawn by a fabric
    // reset ends without an acknowledge.
    assign take = armed_q & request_synced & ~active_q;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            ready_q <= 1'b0;
            armed_q <= 1'b0;
            active_q <= 1'b0;
            acknowledge_q <= 1'b0;
            start_q <= 1'b0;
        end else begin
            ready_q <= 1'b1;
            start_q <= take;

            if (!request_synced) begin
                armed_q <= 1'b1;
            end

            if (take) begin
                active_q <= 1'b1;
            end else if (acknowledge_q && !request_synced) begin
                active_q <= 1'b0;
            end else if (access_done && !request_synced) begin
                active_q <= 1'b0;
            end

            if (access_done && request_synced) begin
                acknowledge_q <= 1'b1;
            end else if (!request_synced) begin
                acknowledge_q <= 1'b0;
            end
        end
    end

    // request fields, captured once the synchronized request is seen
    clock_gate u_capture_gate (
        .clk         (core_clk),
        .enable      (take | core_reset),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        core_write_q <= fabric_write_q;
        core_address_q <= fabric_address_q;
        core_write_data_q <= fabric_write_data_q;
    end

    assign access_start = start_q;
    assign access_write = core_write_q;
    assign access_address = core_address_q;
    assign access_write_data = core_write_data_q;

    // Load these without a clock gate, because a gate forced on by a core reset would change
    // them under an acknowledge that the fabric side is still sampling.
    always_ff @(posedge core_clk) begin
        if (access_done) begin
            core_error_q <= access_error;
            core_read_data_q <= access_read_data;
        end
    end

endmodule
