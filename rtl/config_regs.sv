module config_regs (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         access_start,
    input  logic         access_write,
    input  logic [10:0]  access_address,
    input  logic [31:0]  access_write_data,
    output logic         access_done,
    output logic         access_error,
    output logic [31:0]  access_read_data,

    output logic         enable,
    output logic [1:0]   weight_set,
    output logic [127:0] shift_a,
    output logic [15:0]  shift_b,
    input  logic [3:0]   held,
    input  logic         front_busy,
    input  logic         compute_busy,
    input  logic         sorter_busy,

    input  logic [1:0]   count_unpaired,
    input  logic [1:0]   count_stub_drop,
    input  logic         count_edge_drop,
    input  logic         count_event,

    output logic         template_request,
    output logic         template_write,
    output logic [8:0]   template_address,
    output logic [31:0]  template_write_data,
    input  logic         template_acknowledge,
    input  logic [31:0]  template_read_data,

    output logic         weight_request,
    output logic         weight_write,
    output logic [9:0]   weight_address,
    output logic [31:0]  weight_write_data,
    input  logic         weight_acknowledge,
    input  logic [31:0]  weight_read_data
);

    localparam logic [31:0] IDENTIFICATION = 32'h474E_4601;

    logic        enable_q;
    logic [1:0]  weight_set_q;
    logic [31:0] shift_a_value [4];
    logic [3:0]  shift_b_q [4];
    logic [15:0] event_count_q;
    logic [15:0] unpaired_count_q;
    logic [15:0] stub_drop_count_q;
    logic [15:0] edge_drop_count_q;
    logic        template_request_q;
    logic        weight_request_q;

    logic        busy;
    logic [5:0]  index;
    logic [1:0]  shift_set;
    logic        register_space;
    logic        template_space;
    logic        weight_space;
    logic        shift_register;
    logic        read_only;
    logic        mapped;
    logic        refused;
    logic        register_access;
    logic        control_write;
    logic [31:0] register_read_data;
    logic [31:0] status;

    assign busy = front_busy | compute_busy | sorter_busy;
    assign status = {24'd0, held, 3'd0, busy};

    // address decode, on the word address
    assign index = access_address[5:0];
    assign shift_set = index[2:1];
    assign register_space = access_address[10:6] == 5'd0;
    assign template_space = access_address[10:9] == 2'b01;
    assign weight_space = access_address[10];
    assign shift_register = register_space & (index[5:3] == 3'b010);
    assign read_only = register_space & ((index == 6'd0) | (index == 6'd2) | (index[5:2] == 4'd1));
    assign mapped = template_space | weight_space | shift_register | read_only | (register_space & (index == 6'd1));

    // refusals
    always_comb begin
        refused = ~mapped;
        if (access_write && read_only) begin
            refused = 1'b1;
        end
        if (template_space && (enable_q || busy)) begin
            refused = 1'b1;
        end
        if (access_write && weight_space && held[access_address[8:7]]) begin
            refused = 1'b1;
        end
        if (access_write && shift_register && held[shift_set]) begin
            refused = 1'b1;
        end
    end

    assign register_access = access_start & ~refused & register_space;
    assign control_write = register_access & access_write & (index == 6'd1);

    // register read
    always_comb begin
        register_read_data = 32'd0;
        case (index)
            6'd0: register_read_data = IDENTIFICATION;
            6'd1: register_read_data = {26'd0, weight_set_q, 3'd0, enable_q};
            6'd2: register_read_data = status;
            6'd4: register_read_data = {16'd0, event_count_q};
            6'd5: register_read_data = {16'd0, unpaired_count_q};
            6'd6: register_read_data = {16'd0, stub_drop_count_q};
            6'd7: register_read_data = {16'd0, edge_drop_count_q};
            default: begin
                if (shift_register && index[0]) begin
                    register_read_data = {28'd0, shift_b_q[shift_set]};
                end else if (shift_register) begin
                    register_read_data = shift_a_value[shift_set];
                end
            end
        endcase
    end

    // control
    always_ff @(posedge clk) begin
        if (reset) begin
            enable_q <= 1'b0;
            weight_set_q <= 2'd0;
        end else if (control_write) begin
            enable_q <= access_write_data[0];
            weight_set_q <= access_write_data[5:4];
        end
    end

    // shifts per weight set
    for (genvar set = 0; set < 4; set++) begin : g_set
        logic [31:0] shift_a_q;
        logic        shift_a_write;
        logic        shift_b_write;
        logic        shift_clk;

        assign shift_a_write = register_access & access_write & shift_register & (shift_set == 2'(set)) & ~index[0];
        assign shift_b_write = register_access & access_write & shift_register & (shift_set == 2'(set)) & index[0];

        clock_gate u_shift_gate (
            .clk         (clk),
            .enable      (shift_a_write | reset),
            .test_enable (scan_en),
            .gated_clk   (shift_clk)
        );

        always_ff @(posedge shift_clk) begin
            shift_a_q <= reset ? 32'd0 : access_write_data;
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                shift_b_q[set] <= 4'd0;
            end else if (shift_b_write) begin
                shift_b_q[set] <= access_write_data[3:0];
            end
        end

        assign shift_a_value[set] = shift_a_q;
        assign shift_a[32 * set +: 32] = shift_a_q;
        assign shift_b[4 * set +: 4] = shift_b_q[set];
    end

    // counters
    always_ff @(posedge clk) begin
        if (reset) begin
            event_count_q <= 16'd0;
            unpaired_count_q <= 16'd0;
            stub_drop_count_q <= 16'd0;
            edge_drop_count_q <= 16'd0;
        end else begin
            event_count_q <= event_count_q + 16'(count_event);
            unpaired_count_q <= unpaired_count_q + 16'(count_unpaired[0]) + 16'(count_unpaired[1]);
            stub_drop_count_q <= stub_drop_count_q + 16'(count_stub_drop[0]) + 16'(count_stub_drop[1]);
            edge_drop_count_q <= edge_drop_count_q + 16'(count_edge_drop);
        end
    end

    // memory requests, held until acknowledged
    always_ff @(posedge clk) begin
        if (reset) begin
            template_request_q <= 1'b0;
            weight_request_q <= 1'b0;
        end else begin
            if (access_start && !refused && template_space) begin
                template_request_q <= 1'b1;
            end else if (template_acknowledge) begin
                template_request_q <= 1'b0;
            end

            if (access_start && !refused && weight_space) begin
                weight_request_q <= 1'b1;
            end else if (weight_acknowledge) begin
                weight_request_q <= 1'b0;
            end
        end
    end

    assign template_request = template_request_q;
    assign template_write = access_write;
    assign template_address = access_address[8:0];
    assign template_write_data = access_write_data;

    assign weight_request = weight_request_q;
    assign weight_write = access_write;
    assign weight_address = access_address[9:0];
    assign weight_write_data = access_write_data;

    // response
    always_comb begin
        access_done = 1'b0;
        access_error = 1'b0;
        access_read_data = register_read_data;
        if (access_start && (refused || register_space)) begin
            access_done = 1'b1;
            access_error = refused;
        end else if (template_request_q && template_acknowledge) begin
            access_done = 1'b1;
            access_read_data = template_read_data;
        end else if (weight_request_q && weight_acknowledge) begin
            access_done = 1'b1;
            access_read_data = weight_read_data;
        end
    end

    assign enable = enable_q;
    assign weight_set = weight_set_q;

endmodule
