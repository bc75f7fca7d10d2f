`timescale 1ps / 1ps

module xprop_tb;

    localparam int CORE_HALF_PS = 499;
    localparam int FAB_HALF_PS = 2000;
    localparam int FAB_PHASE_PS = 730;
    localparam int CORE_RESET_PS = 16000;
    localparam int FAB_RESET_PS = 12000;
    localparam int SAMPLE_PS = 10;
    localparam int RUN_CYCLES = 300;
    localparam int MOST_REPORTS = 20;

    logic         core_clk;
    logic         fab_clk;
    logic         core_rst_n;
    logic         fab_rst_n;
    logic         stub_barrel_valid;
    logic         stub_barrel_last;
    logic [31:0]  stub_barrel_data;
    logic         stub_endcap_valid;
    logic         stub_endcap_last;
    logic [31:0]  stub_endcap_data;
    logic         candidate0_valid;
    logic [63:0]  candidate0_data;
    logic         candidate1_valid;
    logic [63:0]  candidate1_data;
    logic         candidate2_valid;
    logic [63:0]  candidate2_data;
    logic         ahb_hsel;
    logic [12:0]  ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic [2:0]   ahb_hsize;
    logic [2:0]   ahb_hburst;
    logic [3:0]   ahb_hprot;
    logic         ahb_hmastlock;
    logic [31:0]  ahb_hwdata;
    logic         ahb_hready;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic         scan_en;
    logic         scan_mode;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    gnf_engine dut (.*);

    // inputs at their idle values
    assign stub_barrel_valid = 1'b0;
    assign stub_barrel_last = 1'b0;
    assign stub_barrel_data = 32'd0;
    assign stub_endcap_valid = 1'b0;
    assign stub_endcap_last = 1'b0;
    assign stub_endcap_data = 32'd0;
    assign ahb_hsel = 1'b0;
    assign ahb_haddr = 13'd0;
    assign ahb_htrans = 2'b00;
    assign ahb_hwrite = 1'b0;
    assign ahb_hsize = 3'd2;
    assign ahb_hburst = 3'd0;
    assign ahb_hprot = 4'b0011;
    assign ahb_hmastlock = 1'b0;
    assign ahb_hwdata = 32'd0;
    assign ahb_hready = 1'b1;
    assign scan_en = 1'b0;
    assign scan_mode = 1'b0;
    assign scan_in = 16'd0;

    // clocks
    initial begin
        core_clk = 1'b0;
        forever #(CORE_HALF_PS) core_clk = ~core_clk;
    end

    initial begin
        fab_clk = 1'b0;
        #(FAB_PHASE_PS);
        forever #(FAB_HALF_PS) fab_clk = ~fab_clk;
    end

    // Checking starts at the second rising edge after a reset pin falls, when
    // the domain's registers have taken their reset values, and never stops.
    logic core_armed = 1'b0;
    logic fab_armed = 1'b0;
    int   core_samples = 0;
    int   fab_samples = 0;
    int   core_resets = 0;
    int   fab_resets = 0;
    int   unknown_count = 0;

    always @(negedge core_rst_n) begin
        core_resets++;
        repeat (2) @(posedge core_clk);
        core_armed = 1'b1;
    end

    always @(negedge fab_rst_n) begin
        fab_resets++;
        repeat (2) @(posedge fab_clk);
        fab_armed = 1'b1;
    end

    task automatic report_unknown(string name, string value, string clock_name);
        unknown_count++;
        if (unknown_count <= MOST_REPORTS) begin
            $display("XPROP unknown %s = %s at %0t ps (%s edge, core_rst_n %b, fab_rst_n %b)",
                     name, value, $time, clock_name, core_rst_n, fab_rst_n);
        end
    endtask

    // values launched by each edge, sampled just after it
    always @(posedge core_clk) begin
        #(SAMPLE_PS);
        if (core_armed) begin
            core_samples++;
            if ($isunknown(candidate0_valid)) report_unknown("candidate0_valid", $sformatf("%b", candidate0_valid), "core_clk");
            if ($isunknown(candidate1_valid)) report_unknown("candidate1_valid", $sformatf("%b", candidate1_valid), "core_clk");
            if ($isunknown(candidate2_valid)) report_unknown("candidate2_valid", $sformatf("%b", candidate2_valid), "core_clk");
            if ($isunknown(scan_out[14:0])) report_unknown("scan_out[14:0]", $sformatf("%b", scan_out[14:0]), "core_clk");
        end
    end

    always @(posedge fab_clk) begin
        #(SAMPLE_PS);
        if (fab_armed) begin
            fab_samples++;
            if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout), "fab_clk");
            if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", $sformatf("%b", ahb_hresp), "fab_clk");
            if ($isunknown(scan_out[15])) report_unknown("scan_out[15]", $sformatf("%b", scan_out[15]), "fab_clk");
        end
    end

    // Power up with both pins high and every register unknown, then pulse
    // both resets at their minimum lengths, then each alone. The pins move
    // off the clock edges.
    initial begin
        core_rst_n = 1'b1;
        fab_rst_n = 1'b1;
        #(20 * 2 * CORE_HALF_PS + 137);

        fork
            begin
                fab_rst_n = 1'b0;
                #(FAB_RESET_PS);
                fab_rst_n = 1'b1;
            end
            begin
                #(1310);
                core_rst_n = 1'b0;
                #(CORE_RESET_PS);
                core_rst_n = 1'b1;
            end
        join
        repeat (RUN_CYCLES) @(posedge core_clk);

        #(251);
        core_rst_n = 1'b0;
        #(CORE_RESET_PS);
        core_rst_n = 1'b1;
        repeat (RUN_CYCLES) @(posedge core_clk);

        #(613);
        fab_rst_n = 1'b0;
        #(FAB_RESET_PS);
        fab_rst_n = 1'b1;
        repeat (RUN_CYCLES) @(posedge core_clk);
        #(4 * FAB_HALF_PS);

        if (core_resets != 2 || fab_resets != 2 || core_samples < RUN_CYCLES || fab_samples < RUN_CYCLES / 4) begin
            $display("XPROP FAIL: the check did not run (%0d core and %0d fabric resets, %0d core and %0d fabric samples)",
                     core_resets, fab_resets, core_samples, fab_samples);
            $fatal(1);
        end
        if (unknown_count != 0) begin
            $display("XPROP FAIL: %0d samples of a control output were X or Z after reset", unknown_count);
            $fatal(1);
        end
        $display("XPROP PASS: no control output X or Z in %0d core_clk and %0d fab_clk samples after reset",
                 core_samples, fab_samples);
        $finish;
    end

endmodule
