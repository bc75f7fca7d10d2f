module gnf_engine (
    input  logic         core_clk,
    input  logic         fab_clk,
    input  logic         core_rst_n,
    input  logic         fab_rst_n,

    input  logic         stub_barrel_valid,
    input  logic         stub_barrel_last,
    input  logic [31:0]  stub_barrel_data,
    input  logic         stub_endcap_valid,
    input  logic         stub_endcap_last,
    input  logic [31:0]  stub_endcap_data,

    output logic         candidate0_valid,
    output logic [63:0]  candidate0_data,
    output logic         candidate1_valid,
    output logic [63:0]  candidate1_data,
    output logic         candidate2_valid,
    output logic [63:0]  candidate2_data,

    input  logic         ahb_hsel,
    input  logic [12:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [2:0]   ahb_hburst,
    input  logic [3:0]   ahb_hprot,
    input  logic         ahb_hmastlock,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    logic                core_reset;
    logic                fab_reset;

    logic                address_load;
    logic                request_write;
    logic [10:0]         request_address;
    logic                request_start;
    logic [31:0]         request_write_data;
    logic                request_idle;
    logic                response_valid;
    logic                response_abandon;
    logic                response_error;
    logic [31:0]         response_read_data;
    logic                core_ready;

    logic                access_start;
    logic                access_write;
    logic [10:0]         access_address;
    logic [31:0]         access_write_data;
    logic                access_done;
    logic                access_error;
    logic [31:0]         access_read_data;

    logic                enable;
    logic [1:0]          weight_set;
    logic [127:0]        shift_a;
    logic [15:0]         shift_b;
    logic [3:0]          held;
    logic                front_busy;
    logic                compute_busy;
    logic                sorter_busy;
    logic [1:0]          count_unpaired;
    logic [1:0]          count_stub_drop;
    logic                count_edge_drop;
    logic                count_event;

    logic                template_request;
    logic                template_write;
    logic [8:0]          template_address;
    logic [31:0]         template_write_data;
    logic                template_acknowledge;
    logic [31:0]         template_read_data;
    logic                weight_request;
    logic                weight_write;
    logic [9:0]          weight_address;
    logic [31:0]         weight_write_data;
    logic                weight_acknowledge;
    logic [31:0]         weight_read_data;

    logic [1:0]          queue_valid;
    logic [1:0]          queue_stub;
    logic [1:0]          queue_last;
    logic [1:0]          queue_abort;
    logic [1:0][31:0]    queue_word;
    logic [1:0]          queue_pop;
    logic [1:0]          last_arrival;
    logic [1:0]          event_abort;
    logic [1:0]          stream_busy;

    logic                event_valid;
    logic                event_ready;
    logic [1023:0]       event_features;
    logic [15:0]         event_present;
    logic [7:0]          event_number;
    logic [4:0]          event_slot_barrel;
    logic [4:0]          event_slot_endcap;

    logic                nodes_complete;
    logic                nodes_sent;
    logic [15:0][3:0]    node_layer;
    logic [15:0][11:0]   node_phi;
    logic [15:0][9:0]    node_eta;
    logic                adjacency_done;
    logic                finder_busy;

    logic                adjacency_valid;
    logic                adjacency_ready;
    logic [255:0]        adjacency;

    logic                readback_barrel_request;
    logic [7:0]          readback_barrel_address;
    logic                readback_barrel_valid;
    logic [31:0]         readback_barrel_data;
    logic                readback_endcap_request;
    logic [7:0]          readback_endcap_address;
    logic                readback_endcap_valid;
    logic [31:0]         readback_endcap_data;

    logic                node_load;
    logic                read_head;
    logic [1:0]          read_group;
    logic [4:0]          read_step;
    logic [3:0]          sum_shift;
    logic                write_h;
    logic                write_p;
    logic [1:0]          write_group;
    logic [127:0]        operand;
    logic [255:0]        lane_value;
    logic [1023:0]       projection;

    logic                adjacency_load;
    logic                gather_start;
    logic [3:0]          projection_ready;
    logic [7:0]          order;
    logic [3:0]          sum_ready;
    logic                gather_done;
    logic                sum_write;
    logic [3:0]          sum_node;
    logic [95:0]         sum_data;

    logic                fetch;
    logic [5:0]          fetch_address;
    logic                fetch_head;
    logic [255:0]        weight_north;
    logic [255:0]        weight_south;
    logic                weight_busy;

    logic                step_valid;
    logic                step_first;
    logic                step_last;
    logic [2:0]          step_select;
    logic [3:0]          step_shift;
    logic [3:0]          step_pt_shift;
    logic                step_relu;
    logic                step_head;

    logic                result_valid;
    logic                result_ready;
    logic [127:0]        result_score;
    logic [143:0]        result_pt;
    logic [15:0]         result_present;
    logic [7:0]          result_number;
    logic [4:0]          result_slot_barrel;
    logic [4:0]          result_slot_endcap;

    logic                unused_inputs;

    // resets
    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .scan_mode (scan_mode),
        .reset     (core_reset)
    );

    reset_sync u_fab_reset (
        .clk       (fab_clk),
        .rst_n     (fab_rst_n),
        .scan_mode (scan_mode),
        .reset     (fab_reset)
    );

    // AHB port and crossing
    ahb_slave u_ahb_slave (
        .clk                (fab_clk),
        .reset              (fab_reset),
        .scan_en            (scan_en),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans_active  (ahb_htrans[1]),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hresp          (ahb_hresp),
        .address_load       (address_load),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_start      (request_start),
        .request_write_data (request_write_data),
        .request_idle       (request_idle),
        .response_valid     (response_valid),
        .response_abandon   (response_abandon),
        .response_error     (response_error),
        .response_read_data (response_read_data),
        .core_ready         (core_ready)
    );

    ahb_bridge u_ahb_bridge (
        .fab_clk            (fab_clk),
        .fab_reset          (fab_reset),
        .core_clk           (core_clk),
        .core_reset         (core_reset),
        .scan_en            (scan_en),
        .address_load       (address_load),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_start      (request_start),
        .request_write_data (request_write_data),
        .request_idle       (request_idle),
        .response_valid     (response_valid),
        .response_abandon   (response_abandon),
        .response_error     (response_error),
        .response_read_data (response_read_data),
        .core_ready         (core_ready),
        .access_start       (access_start),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .access_done        (access_done),
        .access_error       (access_error),
        .access_read_data   (access_read_data)
    );

    config_regs u_config (
        .clk                  (core_clk),
        .reset                (core_reset),
        .scan_en              (scan_en),
        .access_start         (access_start),
        .access_write         (access_write),
        .access_address       (access_address),
        .access_write_data    (access_write_data),
        .access_done          (access_done),
        .access_error         (access_error),
        .access_read_data     (access_read_data),
        .enable               (enable),
        .weight_set           (weight_set),
        .shift_a              (shift_a),
        .shift_b              (shift_b),
        .held                 (held),
        .front_busy           (front_busy),
        .compute_busy         (compute_busy),
        .sorter_busy          (sorter_busy),
        .count_unpaired       (count_unpaired),
        .count_stub_drop      (count_stub_drop),
        .count_edge_drop      (count_edge_drop),
        .count_event          (count_event),
        .template_request     (template_request),
        .template_write       (template_write),
        .template_address     (template_address),
        .template_write_data  (template_write_data),
        .template_acknowledge (template_acknowledge),
        .template_read_data   (template_read_data),
        .weight_request       (weight_request),
        .weight_write         (weight_write),
        .weight_address       (weight_address),
        .weight_write_data    (weight_write_data),
        .weight_acknowledge   (weight_acknowledge),
        .weight_read_data     (weight_read_data)
    );

    // front end
    stub_input u_stub_input_barrel (
        .clk             (core_clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .enable          (enable),
        .stub_valid      (stub_barrel_valid),
        .stub_last       (stub_barrel_last),
        .stub_data       (stub_barrel_data),
        .queue_valid     (queue_valid[0]),
        .queue_stub      (queue_stub[0]),
        .queue_last      (queue_last[0]),
        .queue_abort     (queue_abort[0]),
        .queue_word      (queue_word[0]),
        .queue_pop       (queue_pop[0]),
        .last_arrival    (last_arrival[0]),
        .event_abort     (event_abort[0]),
        .count_stub_drop (count_stub_drop[0]),
        .stream_busy     (stream_busy[0])
    );

    stub_input u_stub_input_endcap (
        .clk             (core_clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .enable          (enable),
        .stub_valid      (stub_endcap_valid),
        .stub_last       (stub_endcap_last),
        .stub_data       (stub_endcap_data),
        .queue_valid     (queue_valid[1]),
        .queue_stub      (queue_stub[1]),
        .queue_last      (queue_last[1]),
        .queue_abort     (queue_abort[1]),
        .queue_word      (queue_word[1]),
        .queue_pop       (queue_pop[1]),
        .last_arrival    (last_arrival[1]),
        .event_abort     (event_abort[1]),
        .count_stub_drop (count_stub_drop[1]),
        .stream_busy     (stream_busy[1])
    );

    node_builder u_node_builder (
        .clk                     (core_clk),
        .reset                   (core_reset),
        .scan_en                 (scan_en),
        .queue_valid             (queue_valid),
        .queue_stub              (queue_stub),
        .queue_last              (queue_last),
        .queue_abort             (queue_abort),
        .queue_word              (queue_word),
        .queue_pop               (queue_pop),
        .last_arrival            (last_arrival),
        .event_abort             (event_abort),
        .stream_busy             (stream_busy),
        .event_valid             (event_valid),
        .event_ready             (event_ready),
        .event_features          (event_features),
        .event_present           (event_present),
        .event_number            (event_number),
        .event_slot_barrel       (event_slot_barrel),
        .event_slot_endcap       (event_slot_endcap),
        .nodes_complete          (nodes_complete),
        .nodes_sent              (nodes_sent),
        .node_layer              (node_layer),
        .node_phi                (node_phi),
        .node_eta                (node_eta),
        .adjacency_done          (adjacency_done),
        .finder_busy             (finder_busy),
        .readback_barrel_request (readback_barrel_request),
        .readback_barrel_address (readback_barrel_address),
        .readback_barrel_valid   (readback_barrel_valid),
        .readback_barrel_data    (readback_barrel_data),
        .readback_endcap_request (readback_endcap_request),
        .readback_endcap_address (readback_endcap_address),
        .readback_endcap_valid   (readback_endcap_valid),
        .readback_endcap_data    (readback_endcap_data),
        .count_unpaired          (count_unpaired),
        .front_busy              (front_busy)
    );

    edge_finder u_edge_finder (
        .clk                  (core_clk),
        .reset                (core_reset),
        .scan_en              (scan_en),
        .nodes_complete       (nodes_complete),
        .nodes_sent           (nodes_sent),
        .node_present         (event_present),
        .node_layer           (node_layer),
        .node_phi             (node_phi),
        .node_eta             (node_eta),
        .adjacency_valid      (adjacency_valid),
        .adjacency_ready      (adjacency_ready),
        .adjacency            (adjacency),
        .adjacency_done       (adjacency_done),
        .count_edge_drop      (count_edge_drop),
        .finder_busy          (finder_busy),
        .template_request     (template_request),
        .template_write       (template_write),
        .template_address     (template_address),
        .template_write_data  (template_write_data),
        .template_acknowledge (template_acknowledge),
        .template_read_data   (template_read_data)
    );

    // compute
    sequencer u_sequencer (
        .clk                (core_clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .event_valid        (event_valid),
        .event_ready        (event_ready),
        .event_present      (event_present),
        .event_number       (event_number),
        .event_slot_barrel  (event_slot_barrel),
        .event_slot_endcap  (event_slot_endcap),
        .adjacency_valid    (adjacency_valid),
        .adjacency_ready    (adjacency_ready),
        .weight_set         (weight_set),
        .shift_a            (shift_a),
        .shift_b            (shift_b),
        .weight_busy        (weight_busy),
        .held               (held),
        .compute_busy       (compute_busy),
        .result_valid       (result_valid),
        .result_ready       (result_ready),
        .result_present     (result_present),
        .result_number      (result_number),
        .result_slot_barrel (result_slot_barrel),
        .result_slot_endcap (result_slot_endcap),
        .node_load          (node_load),
        .read_head          (read_head),
        .read_group         (read_group),
        .read_step          (read_step),
        .sum_shift          (sum_shift),
        .write_h            (write_h),
        .write_p            (write_p),
        .write_group        (write_group),
        .adjacency_load     (adjacency_load),
        .gather_start       (gather_start),
        .projection_ready   (projection_ready),
        .order              (order),
        .sum_ready          (sum_ready),
        .gather_done        (gather_done),
        .fetch              (fetch),
        .fetch_address      (fetch_address),
        .fetch_head         (fetch_head),
        .step_valid         (step_valid),
        .step_first         (step_first),
        .step_last          (step_last),
        .step_select        (step_select),
        .step_shift         (step_shift),
        .step_pt_shift      (step_pt_shift),
        .step_relu          (step_relu),
        .step_head          (step_head)
    );

    node_file u_node_file (
        .clk            (core_clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .load           (node_load),
        .event_features (event_features),
        .read_head      (read_head),
        .read_group     (read_group),
        .read_step      (read_step),
        .sum_shift      (sum_shift),
        .operand        (operand),
        .write_h        (write_h),
        .write_p        (write_p),
        .write_group    (write_group),
        .lane_value     (lane_value),
        .sum_write      (sum_write),
        .sum_node       (sum_node),
        .sum_data       (sum_data),
        .projection     (projection)
    );

    edge_gather u_edge_gather (
        .clk              (core_clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .adjacency_load   (adjacency_load),
        .adjacency        (adjacency),
        .gather_start     (gather_start),
        .projection_ready (projection_ready),
        .projection       (projection),
        .order            (order),
        .sum_ready        (sum_ready),
        .gather_done      (gather_done),
        .sum_write        (sum_write),
        .sum_node         (sum_node),
        .sum_data         (sum_data)
    );

    weight_fetch u_weight_fetch (
        .clk                (core_clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .fetch              (fetch),
        .fetch_address      (fetch_address),
        .fetch_head         (fetch_head),
        .weight_north       (weight_north),
        .weight_south       (weight_south),
        .weight_request     (weight_request),
        .weight_write       (weight_write),
        .weight_address     (weight_address),
        .weight_write_data  (weight_write_data),
        .weight_acknowledge (weight_acknowledge),
        .weight_read_data   (weight_read_data),
        .weight_busy        (weight_busy)
    );

    mac_array u_mac_array (
        .clk           (core_clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .step_valid    (step_valid),
        .step_first    (step_first),
        .step_last     (step_last),
        .step_select   (step_select),
        .step_shift    (step_shift),
        .step_pt_shift (step_pt_shift),
        .step_relu     (step_relu),
        .step_head     (step_head),
        .operand       (operand),
        .weight_north  (weight_north),
        .weight_south  (weight_south),
        .lane_value    (lane_value),
        .result_score  (result_score),
        .result_pt     (result_pt)
    );

    // output
    candidate_sorter u_sorter (
        .clk                     (core_clk),
        .reset                   (core_reset),
        .scan_en                 (scan_en),
        .result_valid            (result_valid),
        .result_ready            (result_ready),
        .result_score            (result_score),
        .result_pt               (result_pt),
        .result_present          (result_present),
        .result_number           (result_number),
        .result_slot_barrel      (result_slot_barrel),
        .result_slot_endcap      (result_slot_endcap),
        .readback_barrel_request (readback_barrel_request),
        .readback_barrel_address (readback_barrel_address),
        .readback_barrel_valid   (readback_barrel_valid),
        .readback_barrel_data    (readback_barrel_data),
        .readback_endcap_request (readback_endcap_request),
        .readback_endcap_address (readback_endcap_address),
        .readback_endcap_valid   (readback_endcap_valid),
        .readback_endcap_data    (readback_endcap_data),
        .candidate0_valid        (candidate0_valid),
        .candidate0_data         (candidate0_data),
        .candidate1_valid        (candidate1_valid),
        .candidate1_data         (candidate1_data),
        .candidate2_valid        (candidate2_valid),
        .candidate2_data         (candidate2_data),
        .count_event             (count_event),
        .sorter_busy             (sorter_busy)
    );

    // test
    assign scan_out = 16'd0;

    // the burst, protection and lock qualifiers are ignored, and scan_in waits for chain stitching
    assign unused_inputs = ^{ahb_htrans[0], ahb_hburst, ahb_hprot, ahb_hmastlock, scan_in};

endmodule
