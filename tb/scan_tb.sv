`timescale 1ns / 1ps

module scan_tb;

    localparam int Chains = 16;

    logic core_clk = 1'b0;
    logic fab_clk = 1'b0;
    logic [Chains-1:0] scan_in = '0;
    wire [Chains-1:0] scan_out;

    // shift clocks at 10 ns, in phase
    always #5 core_clk = ~core_clk;
    always #5 fab_clk = ~fab_clk;

    // Both reset pins stay high, because scan_mode bypasses the reset
    // synchronizers and a low pin would hold the domain in reset.
    gnf_engine dut (
        .core_clk(core_clk),
        .fab_clk(fab_clk),
        .core_rst_n(1'b1),
        .fab_rst_n(1'b1),
        .scan_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .stub_barrel_valid(1'b0),
        .stub_barrel_last(1'b0),
        .stub_barrel_data(32'd0),
        .stub_endcap_valid(1'b0),
        .stub_endcap_last(1'b0),
        .stub_endcap_data(32'd0),
        .candidate0_valid(),
        .candidate0_data(),
        .candidate1_valid(),
        .candidate1_data(),
        .candidate2_valid(),
        .candidate2_data(),
        .ahb_hsel(1'b0),
        .ahb_hwrite(1'b0),
        .ahb_hmastlock(1'b0),
        .ahb_hready(1'b1),
        .ahb_haddr(13'd0),
        .ahb_htrans(2'd0),
        .ahb_hsize(3'd0),
        .ahb_hburst(3'd0),
        .ahb_hprot(4'd0),
        .ahb_hwdata(32'd0),
        .ahb_hrdata(),
        .ahb_hreadyout(),
        .ahb_hresp()
    );

    int lengths [Chains];
    logic [Chains-1:0] pattern [$];
    int mismatches [Chains];
    int checked [Chains];
    int first_mismatch [Chains];

    initial begin
        string lengths_file;
        string pattern_file;
        string trace_file;
        int handle;
        int trace;
        int longest;
        logic [Chains-1:0] word;

        if (!$value$plusargs("lengths=%s", lengths_file) ||
            !$value$plusargs("pattern=%s", pattern_file) ||
            !$value$plusargs("trace=%s", trace_file)) begin
            $display("SCAN ERROR +lengths, +pattern and +trace are required");
            $finish;
        end

        // chain lengths, one decimal line per chain
        handle = $fopen(lengths_file, "r");
        if (handle == 0) begin
            $display("SCAN ERROR cannot open %s", lengths_file);
            $finish;
        end
        longest = 0;
        for (int chain = 0; chain < Chains; chain++) begin
            if ($fscanf(handle, "%d\n", lengths[chain]) != 1 || lengths[chain] < 1) begin
                $display("SCAN ERROR no length for chain %0d in %s", chain, lengths_file);
                $finish;
            end
            longest = lengths[chain] > longest ? lengths[chain] : longest;
        end
        $fclose(handle);

        // one hexadecimal word per shift cycle, bit n for chain n
        handle = $fopen(pattern_file, "r");
        if (handle == 0) begin
            $display("SCAN ERROR cannot open %s", pattern_file);
            $finish;
        end
        while ($fscanf(handle, "%h\n", word) == 1) begin
            pattern.push_back(word);
        end
        $fclose(handle);
        if (pattern.size() < 2 * longest) begin
            $display("SCAN ERROR the pattern has %0d words, under twice the longest chain", pattern.size());
            $finish;
        end

        trace = $fopen(trace_file, "w");
        if (trace == 0) begin
            $display("SCAN ERROR cannot open %s", trace_file);
            $finish;
        end

        // Each cycle the output is sampled and the next input bit driven at
        // the falling edge. The bit driven in cycle m leaves a chain of n
        // flip-flops in cycle m + n, inverted when n is odd, because every
        // stage has only QN.
        for (int cycle = 0; cycle < pattern.size() + longest; cycle++) begin
            @(negedge core_clk);
            for (int chain = 0; chain < Chains; chain++) begin
                int source;
                source = cycle - lengths[chain];
                if (source >= 0 && source < pattern.size()) begin
                    checked[chain]++;
                    if (scan_out[chain] !== (pattern[source][chain] ^ lengths[chain][0])) begin
                        if (mismatches[chain] == 0) begin
                            first_mismatch[chain] = cycle;
                        end
                        mismatches[chain]++;
                    end
                end
            end
            $fwrite(trace, "%h\n", scan_out);
            scan_in = cycle < pattern.size() ? pattern[cycle] : '0;
        end
        $fclose(trace);

        for (int chain = 0; chain < Chains; chain++) begin
            $display("SCAN chain %0d length %0d checked %0d mismatches %0d first %0d",
                     chain, lengths[chain], checked[chain], mismatches[chain],
                     mismatches[chain] ? first_mismatch[chain] : -1);
        end
        $display("SCAN END cycles %0d", pattern.size() + longest);
        $finish;
    end

endmodule
