module ahb_slave (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        ahb_hsel,
    input  logic [12:0] ahb_haddr,
    input  logic        ahb_htrans_active,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    output logic        address_load,
    output logic        request_write,
    output logic [10:0] request_address,
    output logic        request_start,
    output logic [31:0] request_write_data,
    input  logic        request_idle,
    input  logic        response_valid,
    input  logic        response_abandon,
    input  logic        response_error,
    input  logic [31:0] response_read_data,
    input  logic        core_ready
);

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] DATA = 3'd1;
    localparam logic [2:0] START = 3'd2;
    localparam logic [2:0] WAIT = 3'd3;
    localparam logic [2:0] ERROR_FIRST = 3'd4;
    localparam logic [2:0] ERROR_SECOND = 3'd5;

    logic [2:0]  state_q;
    logic [2:0]  state_next;
    logic [3:0]  ready_wait_q;
    logic        hreadyout_q;
    logic        hresp_q;
    logic [31:0] hrdata_q;
    logic        taken;
    logic        start;
    logic        aligned;
    logic        read_data_clk;

    // address phase, sampled only while no data phase of this slave is open
    assign taken = ahb_hsel & ahb_hready & ahb_htrans_active & hreadyout_q;
    assign aligned = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);

    always_comb begin
        state_next = state_q;
        start = 1'b0;
        case (state_q)
            IDLE, ERROR_SECOND: begin
                if (!taken) begin
                    state_next = IDLE;
                end else if (aligned) begin
                    state_next = DATA;
                end else begin
                    state_next = ERROR_FIRST;
                end
            end
            // The core's ready flag reaches this side two or three cycles late, so a transfer that
            // finds the core out of service waits up to sixteen cycles before it is refused. A
            // transfer just after a core reset ends is then served.
            DATA, START: begin
                if (!core_ready && ready_wait_q == 4'd15) begin
                    state_next = ERROR_FIRST;
                end else if (!core_ready) begin
                    state_next = START;
                end else if (request_idle) begin
                    start = 1'b1;
                    state_next = WAIT;
                end else begin
                    state_next = START;
                end
            end
            WAIT: begin
                if (response_valid) begin
                    state_next = response_error ? ERROR_FIRST : IDLE;
                end else if (response_abandon) begin
                    state_next = ERROR_FIRST;
                end
            end
            ERROR_FIRST: begin
                state_next = ERROR_SECOND;
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if ((state_q == DATA || state_q == START) && !core_ready) begin
            ready_wait_q <= ready_wait_q + 4'd1;
        end else begin
            ready_wait_q <= 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            state_q <= IDLE;
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b0;
        end else begin
            state_q <= state_next;
            hreadyout_q <= (state_next == IDLE) | (state_next == ERROR_SECOND);
            hresp_q <= (state_next == ERROR_FIRST) | (state_next == ERROR_SECOND);
        end
    end

    // the handshake registers hold through a fabric reset
    assign address_load = taken & aligned & ~reset;
    assign request_start = start & ~reset;
    assign request_write = ahb_hwrite;
    assign request_address = ahb_haddr[12:2];
    assign request_write_data = ahb_hwdata;

    // read data
    clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (response_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
        hrdata_q <= response_read_data;
    end

    assign ahb_hrdata = hrdata_q;
    assign ahb_hreadyout = hreadyout_q;
    assign ahb_hresp = hresp_q;

endmodule
