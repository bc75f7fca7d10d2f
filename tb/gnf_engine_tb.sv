`timescale 1ns/1ps

module gnf_engine_tb;

  localparam int LATENCY_LIMIT = 400;
  localparam int SLOT_CYCLES = 350;
  localparam int MOST_ERRORS = 30;

  localparam logic [12:0] ID_ADDRESS = 13'h000;
  localparam logic [12:0] CONTROL_ADDRESS = 13'h004;
  localparam logic [12:0] STATUS_ADDRESS = 13'h008;
  localparam logic [12:0] EVENT_COUNT_ADDRESS = 13'h010;
  localparam logic [12:0] UNPAIRED_COUNT_ADDRESS = 13'h014;
  localparam logic [12:0] STUB_DROP_COUNT_ADDRESS = 13'h018;
  localparam logic [12:0] EDGE_DROP_COUNT_ADDRESS = 13'h01C;
  localparam logic [31:0] ID_VALUE = 32'h474E_4601;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ = 2'd3;
  localparam logic [2:0] SINGLE = 3'd0;
  localparam logic [2:0] INCR = 3'd1;
  localparam logic [2:0] WORD = 3'd2;

  // ports of the design
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  logic stub_barrel_valid;
  logic stub_barrel_last;
  logic [31:0] stub_barrel_data;
  logic stub_endcap_valid;
  logic stub_endcap_last;
  logic [31:0] stub_endcap_data;
  logic candidate0_valid;
  logic candidate1_valid;
  logic candidate2_valid;
  logic [63:0] candidate0_data;
  logic [63:0] candidate1_data;
  logic [63:0] candidate2_data;
  logic ahb_hsel;
  logic [12:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  gnf_engine dut (.*);

  // run settings
  string test_name;
  real core_period;
  real fab_period;
  real fab_phase;
  real core_skew;
  real fab_skew;
  real fab_margin;
  real fab_last_rise;
  real watchdog_ns;
  int unsigned random_state;

  // bookkeeping
  int error_count;
  longint core_cycle;
  bit monitors_on;
  event fab_pre_rise;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // Failures are queued and printed by one process, which keeps the code that Verilator expands
  // at each call small.
  string failures[$];

  function automatic void fail(string message);
    failures.push_back($sformatf("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message));
  endfunction

  function automatic void finish_run();
    while (failures.size() != 0) begin
      error_count++;
      if (error_count <= MOST_ERRORS) $display("%s", failures.pop_front());
      else void'(failures.pop_front());
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endfunction

  initial begin
    forever begin
      wait (failures.size() != 0);
      error_count++;
      $display("%s", failures.pop_front());
      if (error_count >= MOST_ERRORS) begin
        $display("too many errors, the run stops");
        finish_run();
      end
    end
  end

  function automatic string pick(bit condition, string when_true, string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  function automatic string response_name(bit error);
    return pick(error, "ERROR", "OKAY");
  endfunction

  // clocks
  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  // The fabric clock raises fab_pre_rise just before each rising edge, where the bench samples the
  // AHB outputs, so that no sample races with the edge.
  task automatic run_fab_clock();
    #(fab_phase);
    forever begin
      #(fab_period / 2.0 - fab_margin);
      ->fab_pre_rise;
      #(fab_margin);
      fab_last_rise = $realtime;
      fab_clk = 1'b1;
      #(fab_period / 2.0);
      fab_clk = 1'b0;
    end
  endtask

  // Clocks, watchdog and monitors start once the main process has read the run settings.
  bit settings_read = 1'b0;

  initial begin
    wait (settings_read);
    run_core_clock();
  end

  initial begin
    wait (settings_read);
    run_fab_clock();
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  task automatic core_tick();
    @(posedge core_clk);
    #(core_skew);
  endtask

  task automatic core_ticks(int count);
    repeat (count) core_tick();
  endtask

  task automatic fab_tick();
    @(posedge fab_clk);
    #(fab_skew);
  endtask

  task automatic fab_ticks(int count);
    repeat (count) fab_tick();
  endtask

  initial begin
    wait (settings_read);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // reset windows
  // A domain is in reset from the second rising edge after its pin falls until the third rising
  // edge after it rises, so its outputs hold reset values until the fourth.
  int core_low_edges;
  int core_high_edges;
  bit core_reset_took;
  int fab_low_edges;
  int fab_high_edges;
  bit fab_reset_took;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
      if (core_low_edges >= 1) core_reset_took <= 1'b1;
    end else begin
      core_low_edges <= 0;
      core_high_edges <= core_high_edges + 1;
      if (core_high_edges >= 3) core_reset_took <= 1'b0;
    end
  end

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_low_edges <= fab_low_edges + 1;
      fab_high_edges <= 0;
      if (fab_low_edges >= 1) fab_reset_took <= 1'b1;
    end else begin
      fab_low_edges <= 0;
      fab_high_edges <= fab_high_edges + 1;
      if (fab_high_edges >= 3) fab_reset_took <= 1'b0;
    end
  end

  function automatic bit core_in_reset();
    return core_reset_took && (!core_rst_n || core_high_edges <= 3);
  endfunction

  function automatic bit fab_in_reset();
    return fab_reset_took && (!fab_rst_n || fab_high_edges <= 3);
  endfunction

  // waits for the rising edge that ends a reset, the third after the pin rises
  task automatic core_reset_end();
    while (!core_rst_n) @(posedge core_clk);
    repeat (3) @(posedge core_clk);
  endtask

  task automatic fab_reset_end();
    while (!fab_rst_n) @(posedge fab_clk);
    repeat (3) @(posedge fab_clk);
  endtask

  // The fabric side sees the core leave reset through a synchronizer, so a transfer that needs the
  // core is served from the fourth rising edge of fab_clk after the core reset ends. This returns
  // on the third, where the next address phase can be driven.
  task automatic core_served();
    core_reset_end();
    repeat (3) @(posedge fab_clk);
  endtask

  // candidate scoreboard
  typedef struct {
    string origin;
    int index;
    int number;
    int last_stim;
    longint last_real;
    bit optional;
    bit unbounded;
    logic [2:0][63:0] main;
    logic [2:0][63:0] alt;
  } expected_t;

  expected_t expected_q[$];
  longint case_stim_real[];
  int stim_applied;
  bit alt_mode;
  bit head_late;
  longint previous_output;
  longint longest_interval;
  longint longest_latency;
  int outputs_seen;
  int events_since_reset;
  int event_number;
  int stub_drops;

  function automatic string describe_word(logic [63:0] word);
    return $sformatf("%016h (present %0d node %0d event %0d pt %0d score %0d stub %08h)",
                     word, word[63], word[62:59], word[58:51], word[50:42], $signed(word[41:34]),
                     word[31:0]);
  endfunction

  function automatic longint last_cycle_of(expected_t entry);
    if (entry.last_stim < 0) return entry.last_real;
    if (entry.last_stim < stim_applied) return case_stim_real[entry.last_stim];
    return -1;
  endfunction

  function automatic void take_output();
    logic [2:0][63:0] seen;
    expected_t entry;
    bit matched;
    longint last_real;
    longint now_real;
    now_real = core_cycle + 1;
    seen = {candidate2_data, candidate1_data, candidate0_data};
    outputs_seen++;
    events_since_reset++;
    if (previous_output >= 0 && now_real - previous_output > longest_interval) begin
      longest_interval = now_real - previous_output;
    end
    previous_output = now_real;
    if (expected_q.size() == 0) begin
      string message;
      message = $sformatf("unexpected candidate output, event %0d", seen[0][58:51]);
      for (int stream = 0; stream < 3; stream++) begin
        message = {message, $sformatf("\n  candidate%0d seen %s", stream, describe_word(seen[stream]))};
      end
      fail(message);
      return;
    end
    entry = expected_q.pop_front();
    head_late = 1'b0;
    if (alt_mode) begin
      matched = seen == entry.alt;
    end else if (seen == entry.main) begin
      matched = 1'b1;
    end else if (seen == entry.alt) begin
      matched = 1'b1;
      alt_mode = 1'b1;
    end else begin
      matched = 1'b0;
    end
    if (!matched) begin
      string message;
      message = $sformatf("%s event %0d (engine event %0d): candidate words differ%s", entry.origin, entry.index,
                          entry.number, pick(alt_mode, ", alternative set in force", ""));
      for (int stream = 0; stream < 3; stream++) begin
        message = {message, $sformatf("\n  candidate%0d expected  %s", stream, describe_word(entry.main[stream]))};
        if (entry.alt[stream] != entry.main[stream]) begin
          message = {message, $sformatf("\n  candidate%0d alternate %s", stream, describe_word(entry.alt[stream]))};
        end
        message = {message, $sformatf("\n  candidate%0d seen      %s", stream, describe_word(seen[stream]))};
      end
      fail(message);
    end
    last_real = last_cycle_of(entry);
    if (last_real < 0) begin
      fail($sformatf("%s event %0d: candidates came out before its last stub was applied", entry.origin, entry.index));
    end else if (!entry.unbounded) begin
      if (now_real - last_real > longest_latency) longest_latency = now_real - last_real;
      if (now_real - last_real > LATENCY_LIMIT) begin
        fail($sformatf("%s event %0d: latency %0d cycles, over %0d (last stub at cycle %0d, candidates at %0d)",
                       entry.origin, entry.index, now_real - last_real, LATENCY_LIMIT, last_real, now_real));
      end
    end
  endfunction

  // candidate port assertions, sampled in the middle of each cycle
  always @(negedge core_clk) begin
    if (monitors_on) begin
      logic [2:0] valid;
      valid = {candidate2_valid, candidate1_valid, candidate0_valid};
      valids_known: assert (!$isunknown(valid))
        else fail($sformatf("candidate valids unknown: %b", valid));
      valids_together: assert (valid == 3'b000 || valid == 3'b111)
        else fail($sformatf("candidate valids not together: %b", valid));
      valids_low_in_reset: assert (!core_in_reset() || valid == 3'b000)
        else fail($sformatf("candidate valids %b during core reset", valid));
      words_known: assert (valid != 3'b111 || !$isunknown({candidate2_data, candidate1_data, candidate0_data}))
        else fail("candidate words unknown");
      if (core_in_reset()) begin
        events_since_reset = 0;
        event_number = 0;
        stub_drops = 0;
        // events of a case that the reset may have caught in flight
        for (int index = expected_q.size() - 1; index >= 0; index--) begin
          if (expected_q[index].optional && last_cycle_of(expected_q[index]) >= 0) begin
            expected_q.delete(index);
            if (index == 0) head_late = 1'b0;
          end
        end
      end else if (valid == 3'b111) begin
        take_output();
      end
      if (expected_q.size() > 0 && !head_late && !expected_q[0].unbounded) begin
        longint last_real;
        last_real = last_cycle_of(expected_q[0]);
        if (last_real >= 0 && core_cycle + 1 - last_real > LATENCY_LIMIT) begin
          head_late = 1'b1;
          fail($sformatf("%s event %0d (engine event %0d): no candidates within %0d cycles of its last stub at cycle %0d",
                         expected_q[0].origin, expected_q[0].index, expected_q[0].number, LATENCY_LIMIT, last_real));
        end
      end
    end
  end

  task automatic begin_segment();
    if (expected_q.size() != 0) fail($sformatf("%0d expected events left over", expected_q.size()));
    expected_q.delete();
    alt_mode = 1'b0;
    head_late = 1'b0;
    previous_output = -1;
    longest_interval = 0;
  endtask

  // waits until every expected event has come out, or fails on the ones still missing
  task automatic drain(int cycles);
    longint deadline;
    deadline = core_cycle + cycles;
    while (expected_q.size() != 0 && core_cycle < deadline) core_tick();
    if (expected_q.size() != 0) begin
      fail($sformatf("%0d expected events never came out, first %s event %0d (engine event %0d)",
                     expected_q.size(), expected_q[0].origin, expected_q[0].index, expected_q[0].number));
      expected_q.delete();
    end
  endtask

  // AHB port checks, sampled just before each rising edge of fab_clk
  bit ahb_data_phase;
  bit ahb_data_read;
  bit ahb_error_first;
  int ahb_waits;

  always @(fab_pre_rise) begin
    if (monitors_on) begin
      if (fab_in_reset()) begin
        idle_in_reset: assert (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)
          else fail($sformatf("during fabric reset hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
        ahb_data_phase = 1'b0;
        ahb_error_first = 1'b0;
        // the fourth edge after the pin rises already takes a transfer
        if (fab_rst_n && fab_high_edges == 3 && ahb_hsel && ahb_hready && ahb_htrans[1]) begin
          ahb_data_phase = 1'b1;
          ahb_data_read = !ahb_hwrite;
          ahb_waits = 0;
        end
      end else if (!fab_rst_n) begin
        // asserted, not yet in effect: the transfer is abandoned
        ahb_data_phase = 1'b0;
        ahb_error_first = 1'b0;
      end else begin
        response_known: assert (!$isunknown({ahb_hreadyout, ahb_hresp}))
          else fail($sformatf("hreadyout %b hresp %b unknown", ahb_hreadyout, ahb_hresp));
        error_second_cycle: assert (!ahb_error_first || (ahb_hresp && ahb_hreadyout))
          else fail($sformatf("second cycle of an ERROR response has hresp %b hreadyout %b", ahb_hresp, ahb_hreadyout));
        error_first_cycle: assert (ahb_error_first || !(ahb_hresp && ahb_hreadyout))
          else fail("hresp and hreadyout high without the first ERROR cycle");
        idle_outside_transfer: assert (ahb_data_phase || (ahb_hreadyout && !ahb_hresp))
          else fail($sformatf("hreadyout %b hresp %b outside the data phase of a transfer", ahb_hreadyout, ahb_hresp));
        read_data_known: assert (!(ahb_data_phase && ahb_hreadyout && ahb_data_read && !ahb_hresp) || !$isunknown(ahb_hrdata))
          else fail("hrdata unknown at the end of a read");
        ahb_error_first = ahb_data_phase && ahb_hresp && !ahb_hreadyout;
        if (ahb_data_phase) begin
          if (ahb_hreadyout) begin
            ahb_data_phase = 1'b0;
          end else begin
            ahb_waits++;
            if (ahb_waits > 2000) begin
              fail("hreadyout low for 2000 cycles");
              finish_run();
            end
          end
        end
        if (ahb_hsel && ahb_hready && ahb_htrans[1]) begin
          ahb_data_phase = 1'b1;
          ahb_data_read = !ahb_hwrite;
          ahb_waits = 0;
        end
      end
    end
  end

  // AHB-Lite master
  typedef struct {
    bit select;
    bit [1:0] trans;
    bit write;
    bit [12:0] address;
    bit [2:0] size;
    bit [2:0] burst;
    bit [31:0] data;
    bit check;
    bit expect_error;
    string what;
  } ahb_request_t;

  typedef struct {
    bit done;
    bit error;
    bit [31:0] data;
    int waits;
  } ahb_result_t;

  ahb_request_t ahb_requests[$];
  ahb_result_t ahb_results[$];
  int ahb_next_ticket;
  int ahb_serving;
  event ahb_address_taken;

  // processes take turns at the master in the order they asked
  task automatic ahb_acquire();
    int ticket;
    ticket = ahb_next_ticket;
    ahb_next_ticket++;
    wait (ahb_serving == ticket);
  endtask

  task automatic ahb_release();
    ahb_serving++;
  endtask

  // inputs may change at any time but close to a rising edge of fab_clk
  task automatic ahb_align();
    if ($realtime - fab_last_rise < 0.05 || fab_last_rise + fab_period - $realtime < 3.0 * fab_margin) fab_tick();
  endtask

  task automatic ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_haddr = 13'(random_next());
    ahb_hsize = WORD;
    ahb_hburst = SINGLE;
    ahb_hprot = 4'(random_next());
    ahb_hmastlock = 1'b0;
  endtask

  task automatic ahb_drive_address(int index);
    if (index < ahb_requests.size()) begin
      ahb_hsel = ahb_requests[index].select;
      ahb_htrans = ahb_requests[index].trans;
      ahb_hwrite = ahb_requests[index].write;
      ahb_haddr = ahb_requests[index].address;
      ahb_hsize = ahb_requests[index].size;
      ahb_hburst = ahb_requests[index].burst;
      ahb_hprot = 4'(random_next());
      ahb_hmastlock = 1'(random_next());
    end else begin
      ahb_drive_idle();
    end
  endtask

  // Runs ahb_requests as back-to-back transfers. With abort_step at or above 0, fab_rst_n is
  // pulled low at that drive point (0 is with the first address phase) and the sequence ends there,
  // with the bus left as driven for the caller to idle.
  task automatic ahb_execute(int abort_step = -1);
    int issue;
    int in_data;
    int step;
    int waits;
    bit ready;
    ahb_results.delete();
    foreach (ahb_requests[index]) ahb_results.push_back('{done: 1'b0, error: 1'b0, data: 32'h0, waits: 0});
    ahb_align();
    issue = 0;
    in_data = -1;
    step = 0;
    waits = 0;
    ahb_drive_address(0);
    if (abort_step == 0) begin
      fab_rst_n = 1'b0;
      return;
    end
    forever begin
      @(fab_pre_rise);
      ready = ahb_hready;
      if (in_data >= 0) begin
        if (ready) begin
          ahb_results[in_data].done = 1'b1;
          ahb_results[in_data].error = ahb_hresp;
          ahb_results[in_data].data = ahb_hrdata;
          ahb_results[in_data].waits = waits;
          in_data = -1;
        end else begin
          waits++;
          if (waits > 3000) begin
            fail($sformatf("AHB transfer at %04h has had no response for 3000 cycles", ahb_requests[in_data].address));
            finish_run();
          end
        end
      end
      if (ready && issue < ahb_requests.size()) begin
        in_data = issue;
        issue++;
        waits = 0;
        ->ahb_address_taken;
      end
      if (in_data < 0 && issue >= ahb_requests.size()) break;
      fab_tick();
      step++;
      if (ready) begin
        ahb_hwdata = (in_data >= 0 && ahb_requests[in_data].write) ? ahb_requests[in_data].data : random_next();
        ahb_drive_address(issue);
      end
      if (step == abort_step) begin
        fab_rst_n = 1'b0;
        return;
      end
    end
  endtask

  // Every sequence runs in this one process, so that Verilator expands the master once.
  bit ahb_pending;
  int ahb_abort_step;

  // response and read data checks
  initial begin
    ahb_pending = 1'b0;
    forever begin
      wait (ahb_pending);
      ahb_execute(ahb_abort_step);
      foreach (ahb_requests[index]) begin
        if (ahb_requests[index].check) begin
          if (!ahb_results[index].done) begin
            fail($sformatf("%s: transfer at %04h did not end", ahb_requests[index].what, ahb_requests[index].address));
          end else if (ahb_results[index].error != ahb_requests[index].expect_error) begin
            fail($sformatf("%s: %s of %04h got %s, expected %s", ahb_requests[index].what,
                           pick(ahb_requests[index].write, "write", "read"), ahb_requests[index].address,
                           response_name(ahb_results[index].error), response_name(ahb_requests[index].expect_error)));
          end else if (!ahb_results[index].error && !ahb_requests[index].write &&
                       ahb_results[index].data !== ahb_requests[index].data) begin
            fail($sformatf("%s: read of %04h gave %08h, expected %08h", ahb_requests[index].what,
                           ahb_requests[index].address, ahb_results[index].data, ahb_requests[index].data));
          end
        end
      end
      ahb_pending = 1'b0;
    end
  end

  task automatic ahb_launch(int abort_step = -1);
    ahb_abort_step = abort_step;
    ahb_pending = 1'b1;
  endtask

  task automatic ahb_land();
    wait (!ahb_pending);
  endtask

  task automatic ahb_run(int abort_step = -1);
    ahb_launch(abort_step);
    ahb_land();
  endtask

  function automatic ahb_request_t ahb_request(bit write, logic [12:0] address, logic [31:0] data,
                                               logic [2:0] size = WORD, bit check = 1'b0, bit expect_error = 1'b0,
                                               string what = "");
    return '{select: 1'b1, trans: NONSEQ, write: write, address: address, size: size, burst: SINGLE, data: data,
             check: check, expect_error: expect_error, what: what};
  endfunction

  function automatic ahb_request_t bus_request(bit select, logic [1:0] trans, bit write, logic [12:0] address,
                                               logic [31:0] data);
    return '{select: select, trans: trans, write: write, address: address, size: WORD, burst: INCR, data: data,
             check: 1'b1, expect_error: 1'b0, what: "bus sequence"};
  endfunction

  task automatic ahb_single(ahb_request_t request);
    ahb_acquire();
    ahb_requests.delete();
    ahb_requests.push_back(request);
    ahb_run();
    ahb_release();
  endtask

  task automatic ahb_access(bit write, logic [12:0] address, logic [31:0] data, output bit error,
                            output logic [31:0] read_data, input logic [2:0] size = WORD);
    ahb_single(ahb_request(write, address, data, size));
    error = ahb_results[0].error;
    read_data = ahb_results[0].data;
  endtask

  task automatic ahb_write_check(logic [12:0] address, logic [31:0] data, bit expect_error, string what,
                                 input logic [2:0] size = WORD);
    ahb_single(ahb_request(1'b1, address, data, size, 1'b1, expect_error, what));
  endtask

  task automatic ahb_read_check(logic [12:0] address, logic [31:0] expected, bit expect_error, string what,
                                input logic [2:0] size = WORD);
    ahb_single(ahb_request(1'b0, address, expected, size, 1'b1, expect_error, what));
  endtask

  task automatic ahb_read(logic [12:0] address, output logic [31:0] read_data, output bit error);
    ahb_access(1'b0, address, 32'h0, error, read_data);
  endtask

  // queued transfers, run back to back; every one must get OKAY and reads must match
  ahb_request_t batch_requests[$];

  task automatic batch_flush();
    if (batch_requests.size() == 0) return;
    ahb_acquire();
    ahb_requests = batch_requests;
    ahb_run();
    ahb_release();
    batch_requests.delete();
  endtask

  task automatic batch_add(bit write, logic [12:0] address, logic [31:0] data, string what);
    batch_requests.push_back(ahb_request(write, address, data, WORD, 1'b1, 1'b0, what));
    if (batch_requests.size() >= 16) batch_flush();
  endtask

  // images of what the bench wrote
  logic [31:0] weight_image[2][64][8];
  logic [31:0] template_image[256][2];
  logic [31:0] shift_a_image[4];
  logic [31:0] shift_b_image[4];
  // predictions per weight set; slot 4 holds that of a set about to change
  int set_score[5];
  int set_pt[5];

  function automatic logic [12:0] weight_address(int macro, int set, int word, int part);
    return 13'h1000 + 13'(macro * 'h800 + set * 'h200 + word * 'h20 + part * 4);
  endfunction

  function automatic logic [12:0] template_address(int index, int half);
    return 13'h0800 + 13'(8 * index + 4 * half);
  endfunction

  function automatic logic [12:0] shift_address(int set, int which);
    return 13'h040 + 13'(8 * set + 4 * which);
  endfunction

  // Directed traffic uses networks whose result is the same for every node: the first layer sees
  // no feature and no projection, so every sum is 0 and h is its bias term. Score and pt then
  // depend only on the weight set, and the candidates are the present nodes of lowest index.
  logic [31:0] network_word[4][2][16][8];
  logic [31:0] network_shift_a[4];
  logic [31:0] network_shift_b[4];

  function automatic int weight_of(int set, int word, int feature, int input_index);
    logic [31:0] part;
    int byte_index;
    byte_index = 8 * (feature % 4) + input_index;
    part = network_word[set][feature / 4][word][byte_index / 4];
    return int'($signed(part[8 * (byte_index % 4) +: 8]));
  endfunction

  function automatic int head_weight(int set, int byte_index);
    logic [31:0] part;
    part = network_word[set][0][9][byte_index / 4];
    return int'($signed(part[8 * (byte_index % 4) +: 8]));
  endfunction

  function automatic longint requantize(longint value, int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic int saturate(longint value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return int'(value);
  endfunction

  function automatic void predict_set(int set);
    int h1[8];
    int h2[8];
    int hidden[8];
    longint sum;
    logic [31:0] shifts;
    shifts = network_shift_a[set];
    for (int output_index = 0; output_index < 8; output_index++) begin
      h1[output_index] = saturate(requantize(64 * weight_of(set, 3, output_index, 0), shifts[11:8]), 0, 127);
    end
    for (int output_index = 0; output_index < 8; output_index++) begin
      sum = 64 * weight_of(set, 7, output_index, 0);
      for (int input_index = 0; input_index < 8; input_index++) sum += weight_of(set, 5, output_index, input_index) * h1[input_index];
      h2[output_index] = saturate(requantize(sum, shifts[23:20]), 0, 127);
    end
    for (int output_index = 0; output_index < 8; output_index++) begin
      sum = 0;
      for (int input_index = 0; input_index < 8; input_index++) sum += weight_of(set, 8, output_index, input_index) * h2[input_index];
      hidden[output_index] = saturate(requantize(sum, shifts[27:24]), 0, 127);
    end
    sum = 0;
    for (int input_index = 0; input_index < 8; input_index++) sum += head_weight(set, input_index) * hidden[input_index];
    set_score[set] = saturate(requantize(sum, shifts[31:28]), -128, 127);
    sum = 0;
    for (int input_index = 0; input_index < 8; input_index++) sum += head_weight(set, 8 + input_index) * hidden[input_index];
    set_pt[set] = saturate(requantize(sum, network_shift_b[set][3:0]), 0, 511);
  endfunction

  // one network per set, results distinct and off their limits
  function automatic void make_networks();
    for (int set = 0; set < 4; set++) begin
      int attempt;
      for (attempt = 0; attempt < 200; attempt++) begin
        bit usable;
        for (int index = 0; index < 256; index++) begin
          int macro;
          int word;
          int part;
          logic [31:0] value;
          macro = index / 128;
          word = (index / 8) % 16;
          part = index % 8;
          for (int lane = 0; lane < 4; lane++) value[8 * lane +: 8] = 8'(random_range(-9, 9));
          if (word == 0 || word == 1) value = 32'h0;
          if (word == 9 && macro == 1 && part < 4) value = network_word[set][0][9][part];
          if ((word == 3 || word == 7) && part % 2 == 0) value[7:0] = 8'(random_range(-20, 40));
          network_word[set][macro][word][part] = value;
        end
        network_shift_a[set] = {4'(random_range(1, 4)), 4'(random_range(2, 5)), 4'(random_range(2, 6)),
                                4'(random_range(0, 15)), 4'(random_range(0, 15)), 4'(random_range(1, 6)),
                                4'(random_range(0, 15)), 4'(random_range(0, 15))};
        network_shift_b[set] = 32'(random_range(0, 4));
        predict_set(set);
        usable = set_score[set] > -128 && set_score[set] < 127 && set_score[set] != 0 && set_pt[set] > 0 && set_pt[set] < 511;
        for (int other = 0; other < set; other++) begin
          if (set_score[other] == set_score[set] && set_pt[other] == set_pt[set]) usable = 1'b0;
        end
        if (usable) break;
      end
      if (attempt == 200) fail($sformatf("no usable network found for weight set %0d", set));
    end
  endfunction

  // loads the network of a set, words 0 to 9 and both shift registers
  task automatic write_network(int set, string what);
    for (int index = 0; index < 160; index++) begin
      int macro;
      int word;
      int part;
      macro = index / 80;
      word = (index / 8) % 10;
      part = index % 8;
      weight_image[macro][16 * set + word][part] = network_word[set][macro][word][part];
      batch_add(1'b1, weight_address(macro, set, word, part), network_word[set][macro][word][part], what);
    end
    batch_flush();
    shift_a_image[set] = network_shift_a[set];
    shift_b_image[set] = network_shift_b[set];
    write_shifts(set, what);
  endtask

  task automatic write_shifts(int set, string what);
    batch_add(1'b1, shift_address(set, 0), shift_a_image[set], what);
    batch_add(1'b1, shift_address(set, 1), shift_b_image[set], what);
    batch_flush();
  endtask

  // stub traffic

  function automatic logic [31:0] random_stub();
    logic [31:0] word;
    word = random_next();
    if (word[2:0] == 3'd0) word[2:0] = 3'(random_range(1, 7));
    return word;
  endfunction

  function automatic logic [31:0] random_null();
    logic [31:0] word;
    word = random_next();
    word[2:0] = 3'd0;
    return word;
  endfunction

  task automatic streams_idle();
    stub_barrel_valid = 1'b0;
    stub_barrel_last = 1'b0;
    stub_barrel_data = random_next();
    stub_endcap_valid = 1'b0;
    stub_endcap_last = 1'b0;
    stub_endcap_data = random_next();
  endtask

  function automatic logic [63:0] candidate_word(int node, int number, int pt, int score, logic [31:0] stub);
    return {1'b1, 4'(node), 8'(number), 9'(pt), 8'(score), 2'b00, stub};
  endfunction

  function automatic logic [63:0] absent_word(int number);
    return {1'b0, 4'd0, 8'(number), 51'd0};
  endfunction

  // Under the directed networks every present node has the score and pt of the set, so the
  // candidates are the three present nodes of lowest index.
  function automatic expected_t uniform_entry(logic [31:0] barrel_kept[$], logic [31:0] endcap_kept[$], int set_main,
                                              int set_alt, string origin);
    expected_t entry;
    int present[$];
    logic [31:0] present_stub[$];
    foreach (barrel_kept[index]) begin
      present.push_back(index);
      present_stub.push_back(barrel_kept[index]);
    end
    foreach (endcap_kept[index]) begin
      present.push_back(8 + index);
      present_stub.push_back(endcap_kept[index]);
    end
    entry.origin = origin;
    entry.index = outputs_seen + expected_q.size();
    entry.number = event_number % 256;
    entry.last_stim = -1;
    entry.last_real = -1;
    entry.optional = 1'b0;
    entry.unbounded = 1'b0;
    for (int stream = 0; stream < 3; stream++) begin
      if (stream < present.size()) begin
        entry.main[stream] = candidate_word(present[stream], entry.number, set_pt[set_main], set_score[set_main], present_stub[stream]);
        entry.alt[stream] = candidate_word(present[stream], entry.number, set_pt[set_alt], set_score[set_alt], present_stub[stream]);
      end else begin
        entry.main[stream] = absent_word(entry.number);
        entry.alt[stream] = absent_word(entry.number);
      end
    end
    return entry;
  endfunction

  // one null word with last on each stream, dropped by the resynchronization after enable or reset
  task automatic send_resync();
    core_tick();
    stub_barrel_valid = 1'b1;
    stub_barrel_last = 1'b1;
    stub_barrel_data = random_null();
    stub_endcap_valid = 1'b1;
    stub_endcap_last = 1'b1;
    stub_endcap_data = random_null();
    core_tick();
    streams_idle();
    core_ticks(4);
  endtask

  // one crossing per slot, its later last in the slot's final late_window cycles
  task automatic send_event(int barrel_stubs, int endcap_stubs, int set_main, int set_alt, string origin,
                            int slot_cycles = SLOT_CYCLES, int late_window = 64, bit expect_output = 1'b1,
                            int gap_low = 1, int gap_high = 3);
    logic [31:0] words[2][$];
    int positions[2][$];
    logic [31:0] kept[2][$];
    int last_position[2];
    int later;
    int stubs[2];
    expected_t entry;
    stubs[0] = barrel_stubs;
    stubs[1] = endcap_stubs;
    later = random_range(0, 1);
    last_position[later] = slot_cycles - 1 - random_range(0, late_window - 1);
    last_position[1 - later] = last_position[later] - random_range(0, 40);
    for (int stream = 0; stream < 2; stream++) begin
      int nulls;
      int position;
      nulls = random_range(0, 2);
      if (stubs[stream] == 0 && nulls == 0) nulls = 1;
      for (int count = 0; count < stubs[stream] + nulls; count++) words[stream].push_back(32'h0);
      for (int count = 0; count < stubs[stream]; count++) begin
        int slot;
        do slot = random_range(0, words[stream].size() - 1); while (words[stream][slot] != 32'h0);
        words[stream][slot] = random_stub();
      end
      foreach (words[stream][index]) begin
        if (words[stream][index] == 32'h0) begin
          words[stream][index] = random_null();
        end else if (kept[stream].size() < 8) begin
          kept[stream].push_back(words[stream][index]);
        end else if (expect_output) begin
          stub_drops++;
        end
      end
      position = last_position[stream];
      for (int index = words[stream].size() - 1; index >= 0; index--) begin
        positions[stream].push_front(position);
        position -= random_range(gap_low, gap_high);
      end
    end
    entry = uniform_entry(kept[0], kept[1], set_main, set_alt, origin);
    for (int cycle = 0; cycle < slot_cycles; cycle++) begin
      core_tick();
      streams_idle();
      if (positions[0].size() != 0 && positions[0][0] == cycle) begin
        stub_barrel_valid = 1'b1;
        stub_barrel_data = words[0].pop_front();
        stub_barrel_last = words[0].size() == 0;
        void'(positions[0].pop_front());
      end
      if (positions[1].size() != 0 && positions[1][0] == cycle) begin
        stub_endcap_valid = 1'b1;
        stub_endcap_data = words[1].pop_front();
        stub_endcap_last = words[1].size() == 0;
        void'(positions[1].pop_front());
      end
      if (cycle == last_position[later] && expect_output) begin
        entry.last_real = core_cycle + 1;
        expected_q.push_back(entry);
        event_number++;
      end
    end
    core_tick();
    streams_idle();
  endtask

  task automatic send_events(int count, int set_main, int set_alt, string origin, int slot_cycles = SLOT_CYCLES);
    for (int index = 0; index < count; index++) begin
      int barrel;
      int endcap;
      barrel = random_range(0, 10);
      endcap = random_range(0, 10);
      if (index % 5 == 3) begin
        barrel = 0;
        endcap = 0;
      end
      send_event(barrel, endcap, set_main, set_alt, origin, slot_cycles);
    end
  endtask

  // enables the engine on a set, after the shifts that a core reset cleared are written again
  task automatic start_engine(int set, string what);
    for (int index = 0; index < 4; index++) write_shifts(index, what);
    ahb_write_check(CONTROL_ADDRESS, 32'(16 * set + 1), 1'b0, what);
    send_resync();
  endtask

  task automatic check_counters(int events, int unpaired, int stubs, int edges, string what);
    ahb_read_check(EVENT_COUNT_ADDRESS, 32'(events % 65536), 1'b0, {what, ", EVENT_COUNT"});
    if (unpaired >= 0) ahb_read_check(UNPAIRED_COUNT_ADDRESS, 32'(unpaired % 65536), 1'b0, {what, ", UNPAIRED_COUNT"});
    if (stubs >= 0) ahb_read_check(STUB_DROP_COUNT_ADDRESS, 32'(stubs % 65536), 1'b0, {what, ", STUB_DROP_COUNT"});
    if (edges >= 0) ahb_read_check(EDGE_DROP_COUNT_ADDRESS, 32'(edges % 65536), 1'b0, {what, ", EDGE_DROP_COUNT"});
  endtask

  // both domains through a reset longer than either minimum
  task automatic normal_reset();
    core_tick();
    streams_idle();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #40.0;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    // the third edge of each clock after the pins rise, as core_reset_end and fab_reset_end
    wait (core_high_edges >= 3 && fab_high_edges >= 3);
    fab_ticks(8);
    event_number = 0;
    stub_drops = 0;
    events_since_reset = 0;
  endtask

  // case player
  typedef struct {
    int cycle;
    logic [12:0] address;
    logic [31:0] data;
  } case_write_t;

  typedef struct {
    logic barrel_valid;
    logic barrel_last;
    logic [31:0] barrel_data;
    logic endcap_valid;
    logic endcap_last;
    logic [31:0] endcap_data;
    logic reset_n;
  } case_stim_t;

  case_write_t case_writes[$];
  case_stim_t case_stim[$];
  expected_t case_expected[$];
  longint case_counts[4];
  string case_name;

  function automatic int open_case_file(string name, string file);
    int handle;
    handle = $fopen({"tests/cases/", name, "/", file}, "r");
    if (handle == 0) fail($sformatf("case %s: cannot open %s", name, file));
    return handle;
  endfunction

  function automatic bit load_case(string name);
    int handle;
    int line_number;
    int fields;
    string line;
    logic [63:0] value[8];
    case_writes.delete();
    case_stim.delete();
    case_expected.delete();
    handle = open_case_file(name, "ahb.hex");
    if (handle == 0) return 1'b0;
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (line == "\n") continue;
      fields = $sscanf(line, "%h %h %h", value[0], value[1], value[2]);
      if (fields != 3) begin
        fail($sformatf("case %s: ahb.hex line %0d does not hold three fields", name, line_number));
        return 1'b0;
      end
      if (case_writes.size() != 0 && int'(value[0]) < case_writes[$].cycle) begin
        fail($sformatf("case %s: ahb.hex line %0d goes back in time", name, line_number));
        return 1'b0;
      end
      case_writes.push_back('{cycle: int'(value[0]), address: 13'(value[1]), data: 32'(value[2])});
    end
    $fclose(handle);
    handle = open_case_file(name, "stim.hex");
    if (handle == 0) return 1'b0;
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (line == "\n") continue;
      fields = $sscanf(line, "%h %h %h %h %h %h %h", value[0], value[1], value[2], value[3], value[4], value[5], value[6]);
      if (fields != 7 || value[0] > 1 || value[1] > 1 || value[3] > 1 || value[4] > 1 || value[6] > 1) begin
        fail($sformatf("case %s: stim.hex line %0d is not a stimulus cycle", name, line_number));
        return 1'b0;
      end
      case_stim.push_back('{barrel_valid: value[0][0], barrel_last: value[1][0], barrel_data: value[2][31:0],
                            endcap_valid: value[3][0], endcap_last: value[4][0], endcap_data: value[5][31:0],
                            reset_n: value[6][0]});
    end
    $fclose(handle);
    handle = open_case_file(name, "expect.hex");
    if (handle == 0) return 1'b0;
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      expected_t entry;
      line_number++;
      if (line == "\n") continue;
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h", value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]);
      if (fields != 8) begin
        fail($sformatf("case %s: expect.hex line %0d does not hold eight fields", name, line_number));
        return 1'b0;
      end
      entry.origin = {"case ", name};
      entry.index = case_expected.size();
      entry.number = int'(value[0]);
      entry.last_stim = int'(value[1]);
      entry.last_real = -1;
      entry.optional = 1'b0;
      entry.unbounded = 1'b0;
      entry.main = {value[4], value[3], value[2]};
      entry.alt = {value[7], value[6], value[5]};
      if (entry.last_stim >= case_stim.size() ||
          !((case_stim[entry.last_stim].barrel_valid && case_stim[entry.last_stim].barrel_last) ||
            (case_stim[entry.last_stim].endcap_valid && case_stim[entry.last_stim].endcap_last))) begin
        fail($sformatf("case %s: expect.hex line %0d names cycle %0d, which holds no last word", name, line_number,
                       entry.last_stim));
        return 1'b0;
      end
      case_expected.push_back(entry);
    end
    $fclose(handle);
    handle = open_case_file(name, "counts.hex");
    if (handle == 0) return 1'b0;
    if ($fgets(line, handle) <= 0 ||
        $sscanf(line, "%h %h %h %h", case_counts[0], case_counts[1], case_counts[2], case_counts[3]) != 4) begin
      fail($sformatf("case %s: counts.hex does not hold four fields", name));
      return 1'b0;
    end
    $fclose(handle);
    if (case_stim.size() == 0) begin
      fail($sformatf("case %s: stim.hex is empty", name));
      return 1'b0;
    end
    // an event less than 450 cycles before a core reset asserts may be lost in it
    foreach (case_expected[index]) begin
      for (int cycle = case_expected[index].last_stim + 1;
           cycle < case_expected[index].last_stim + 450 && cycle < case_stim.size(); cycle++) begin
        if (!case_stim[cycle].reset_n) case_expected[index].optional = 1'b1;
      end
    end
    return 1'b1;
  endfunction

  bit case_playing;
  bit case_done;

  // Memory words keep their contents through resets, so a write of ahb.hex that repeats what an
  // earlier case of the run left in a template or weight word is skipped. Registers are always
  // written. The writes go out back to back.
  bit template_known[256][2];
  bit weight_known[2][64][8];

  task automatic case_write(int index);
    logic [12:0] address;
    logic [31:0] data;
    bit skip;
    address = case_writes[index].address;
    data = case_writes[index].data;
    skip = 1'b0;
    if (address >= 13'h1000 && address[1:0] == 2'b00) begin
      skip = weight_known[address[11]][{address[10:9], address[8:5]}][address[4:2]] &&
             weight_image[address[11]][{address[10:9], address[8:5]}][address[4:2]] == data;
      weight_image[address[11]][{address[10:9], address[8:5]}][address[4:2]] = data;
      weight_known[address[11]][{address[10:9], address[8:5]}][address[4:2]] = 1'b1;
    end else if (address >= 13'h0800 && address < 13'h1000 && address[1:0] == 2'b00) begin
      skip = template_known[address[10:3]][address[2]] && template_image[address[10:3]][address[2]] == data;
      template_image[address[10:3]][address[2]] = data;
      template_known[address[10:3]][address[2]] = 1'b1;
    end else if (address >= 13'h040 && address < 13'h060) begin
      if (address[2]) shift_b_image[address[4:3]] = data & 32'hF;
      else shift_a_image[address[4:3]] = data;
    end
    if (!skip) batch_add(1'b1, address, data, $sformatf("case %s, ahb.hex line %0d", case_name, index + 1));
  endtask

  // case playback, with the streams idle during writes
  task automatic play_case(string name);
    int write_index;
    case_name = name;
    case_done = 1'b0;
    if (!load_case(name)) begin
      case_done = 1'b1;
      return;
    end
    $display("case %s: %0d writes, %0d cycles, %0d events", name, case_writes.size(), case_stim.size(), case_expected.size());
    normal_reset();
    for (int set = 0; set < 4; set++) begin
      shift_a_image[set] = 32'h0;
      shift_b_image[set] = 32'h0;
    end
    begin_segment();
    case_stim_real = new[case_stim.size()];
    stim_applied = 0;
    foreach (case_expected[index]) expected_q.push_back(case_expected[index]);
    case_playing = 1'b1;
    write_index = 0;
    foreach (case_stim[cycle]) begin
      if (write_index < case_writes.size() && case_writes[write_index].cycle <= cycle) begin
        core_tick();
        streams_idle();
        while (write_index < case_writes.size() && case_writes[write_index].cycle <= cycle) begin
          case_write(write_index);
          write_index++;
        end
        batch_flush();
      end
      core_tick();
      stub_barrel_valid = case_stim[cycle].barrel_valid;
      stub_barrel_last = case_stim[cycle].barrel_last;
      stub_barrel_data = case_stim[cycle].barrel_data;
      stub_endcap_valid = case_stim[cycle].endcap_valid;
      stub_endcap_last = case_stim[cycle].endcap_last;
      stub_endcap_data = case_stim[cycle].endcap_data;
      core_rst_n = case_stim[cycle].reset_n;
      case_stim_real[cycle] = core_cycle + 1;
      stim_applied = cycle + 1;
    end
    core_tick();
    streams_idle();
    core_rst_n = 1'b1;
    while (write_index < case_writes.size()) begin
      case_write(write_index);
      write_index++;
    end
    batch_flush();
    case_playing = 1'b0;
    case_done = 1'b1;
    drain(LATENCY_LIMIT + 100);
    core_ticks(SLOT_CYCLES + 100);
    check_counters(int'(case_counts[0]), int'(case_counts[1]), int'(case_counts[2]), int'(case_counts[3]),
                   $sformatf("case %s", name));
  endtask

  // reads STATUS, for the held and busy checks
  task automatic read_status(output logic [31:0] status, input string what);
    bit error;
    ahb_read(STATUS_ADDRESS, status, error);
    if (error) fail({what, ": STATUS read got ERROR"});
    if ((status & ~32'h0000_00F1) != 32'h0) fail($sformatf("%s: STATUS %08h has unlisted bits set", what, status));
  endtask

  int held_refused;
  int held_taken;

  // Writes an unused word of a set while events may hold it, between two reads of STATUS. A held
  // interval is longer than the three transfers, so a refused write needs the set held in one of
  // the two reads. With strict, events are far enough apart that two reads showing the set held
  // lie in one held interval, and the write between them must be refused.
  task automatic held_write(int set, bit strict, string what);
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] value;
    logic [31:0] read_data;
    bit error;
    bit read_error;
    int macro;
    int word;
    int part;
    macro = random_range(0, 1);
    word = random_range(10, 15);
    part = random_range(0, 7);
    value = random_next();
    read_status(status_before, what);
    ahb_access(1'b1, weight_address(macro, set, word, part), value, error, read_data);
    read_status(status_after, what);
    ahb_read(weight_address(macro, set, word, part), read_data, read_error);
    if (read_error) fail($sformatf("%s: weight read of set %0d got ERROR", what, set));
    if (error) begin
      held_refused++;
      if (!status_before[4 + set] && !status_after[4 + set]) begin
        fail($sformatf("%s: weight write to set %0d refused, but STATUS showed it free before (%08h) and after (%08h)",
                       what, set, status_before, status_after));
      end
      if (read_data !== weight_image[macro][16 * set + word][part]) begin
        fail($sformatf("%s: refused write to set %0d changed the word to %08h", what, set, read_data));
      end
    end else begin
      held_taken++;
      if (strict && status_before[4 + set] && status_after[4 + set]) begin
        fail($sformatf("%s: weight write to set %0d taken while STATUS showed it held before and after", what, set));
      end
      if (read_data !== value) fail($sformatf("%s: write to set %0d gave %08h, expected %08h", what, set, read_data, value));
      weight_image[macro][16 * set + word][part] = value;
    end
  endtask

  // a shift register write of a set in use, with the value it already holds
  task automatic held_shift_write(int set, bit strict, string what);
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] read_data;
    bit error;
    read_status(status_before, what);
    ahb_access(1'b1, shift_address(set, 0), shift_a_image[set], error, read_data);
    read_status(status_after, what);
    if (error && !status_before[4 + set] && !status_after[4 + set]) begin
      fail($sformatf("%s: SHIFT_A write of set %0d refused, but STATUS showed it free before and after", what, set));
    end
    if (!error && strict && status_before[4 + set] && status_after[4 + set]) begin
      fail($sformatf("%s: SHIFT_A write of set %0d taken while STATUS showed it held before and after", what, set));
    end
    if (error) held_refused++;
    ahb_read_check(shift_address(set, 0), shift_a_image[set], 1'b0, what);
  endtask

  // polls STATUS until the held bits match
  task automatic wait_held(logic [3:0] mask, logic [3:0] value, string what);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      read_status(status, what);
      if ((status[7:4] & mask) == value) return;
    end
    fail($sformatf("%s: STATUS.held never reached %b under mask %b", what, value, mask));
  endtask

  function automatic logic [31:0] different(logic [31:0] value);
    logic [31:0] other;
    other = random_next();
    return (other == value) ? ~value : other;
  endfunction

  task automatic check_reset_values(string what);
    ahb_read_check(ID_ADDRESS, ID_VALUE, 1'b0, {what, ", ID"});
    ahb_read_check(CONTROL_ADDRESS, 32'h0, 1'b0, {what, ", CONTROL"});
    ahb_read_check(STATUS_ADDRESS, 32'h0, 1'b0, {what, ", STATUS"});
    check_counters(0, 0, 0, 0, what);
    for (int set = 0; set < 4; set++) begin
      ahb_read_check(shift_address(set, 0), 32'h0, 1'b0, $sformatf("%s, SHIFT_A of set %0d", what, set));
      ahb_read_check(shift_address(set, 1), 32'h0, 1'b0, $sformatf("%s, SHIFT_B of set %0d", what, set));
    end
  endtask

  // IDLE, BUSY and unselected transfers, and an incrementing burst with BUSY cycles inside
  task automatic check_bus_sequences();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    first = random_next();
    second = random_next() & 32'hF;
    third = random_next();
    ahb_acquire();
    ahb_requests.delete();
    ahb_requests.push_back(bus_request(1'b1, IDLE, 1'b1, CONTROL_ADDRESS, 32'h1));
    ahb_requests.push_back(bus_request(1'b1, BUSY, 1'b1, CONTROL_ADDRESS, 32'h1));
    ahb_requests.push_back(bus_request(1'b0, NONSEQ, 1'b1, CONTROL_ADDRESS, 32'h1));
    ahb_requests.push_back(bus_request(1'b1, NONSEQ, 1'b1, shift_address(1, 0), first));
    ahb_requests.push_back(bus_request(1'b1, BUSY, 1'b1, shift_address(1, 1), 32'h0));
    ahb_requests.push_back(bus_request(1'b1, SEQ, 1'b1, shift_address(1, 1), second));
    ahb_requests.push_back(bus_request(1'b1, SEQ, 1'b1, shift_address(2, 0), third));
    ahb_requests.push_back(bus_request(1'b1, NONSEQ, 1'b0, shift_address(1, 0), first));
    ahb_requests.push_back(bus_request(1'b1, SEQ, 1'b0, shift_address(1, 1), second));
    ahb_requests.push_back(bus_request(1'b1, BUSY, 1'b0, shift_address(2, 0), 32'h0));
    ahb_requests.push_back(bus_request(1'b1, SEQ, 1'b0, shift_address(2, 0), third));
    ahb_requests.push_back(bus_request(1'b1, NONSEQ, 1'b0, CONTROL_ADDRESS, 32'h0));
    ahb_requests[9].check = 1'b0;
    ahb_run();
    foreach (ahb_requests[index]) begin
      if (!(ahb_requests[index].select && ahb_requests[index].trans[1]) &&
          (ahb_results[index].waits != 0 || ahb_results[index].error)) begin
        fail($sformatf("bus sequence: IDLE, BUSY or unselected transfer %0d had %0d wait states, %s", index,
                       ahb_results[index].waits, response_name(ahb_results[index].error)));
      end
    end
    ahb_release();
    shift_a_image[1] = first;
    shift_b_image[1] = second;
    shift_a_image[2] = third;
  endtask

  task automatic check_refusals();
    logic [12:0] unmapped[$];
    logic [12:0] read_only[$];
    unmapped = '{13'h00C, 13'h020, 13'h028, 13'h03C, 13'h060, 13'h064, 13'h07C, 13'h080, 13'h0FC, 13'h100, 13'h200,
                 13'h400, 13'h7FC};
    for (int count = 0; count < 6; count++) unmapped.push_back(13'(random_range('h018, 'h1FF)) * 4);
    read_only = '{ID_ADDRESS, STATUS_ADDRESS, EVENT_COUNT_ADDRESS, UNPAIRED_COUNT_ADDRESS, STUB_DROP_COUNT_ADDRESS,
                  EDGE_DROP_COUNT_ADDRESS};
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_read_check(ID_ADDRESS, 32'h0, 1'b1, $sformatf("ID read with hsize %0d", size), 3'(size));
      ahb_write_check(CONTROL_ADDRESS, 32'h31, 1'b1, $sformatf("CONTROL write with hsize %0d", size), 3'(size));
      ahb_write_check(weight_address(0, 2, 4, 1), 32'h1234_5678, 1'b1, $sformatf("weight write with hsize %0d", size), 3'(size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_read_check(ID_ADDRESS + 13'(offset), 32'h0, 1'b1, $sformatf("misaligned ID read +%0d", offset));
      ahb_write_check(CONTROL_ADDRESS + 13'(offset), 32'h31, 1'b1, $sformatf("misaligned CONTROL write +%0d", offset));
      ahb_write_check(shift_address(3, 0) + 13'(offset), 32'hFFFF_FFFF, 1'b1, $sformatf("misaligned SHIFT_A write +%0d", offset));
      ahb_read_check(template_address(17, 1) + 13'(offset), 32'h0, 1'b1, $sformatf("misaligned template read +%0d", offset));
      ahb_write_check(weight_address(1, 0, 2, 7) + 13'(offset), 32'h1, 1'b1, $sformatf("misaligned weight write +%0d", offset));
    end
    foreach (unmapped[index]) begin
      ahb_read_check(unmapped[index], 32'h0, 1'b1, $sformatf("unmapped read at %04h", unmapped[index]));
      ahb_write_check(unmapped[index], 32'hFFFF_FFFF, 1'b1, $sformatf("unmapped write at %04h", unmapped[index]));
    end
    foreach (read_only[index]) begin
      ahb_write_check(read_only[index], 32'hFFFF_FFFF, 1'b1, $sformatf("write to read-only %04h", read_only[index]));
    end
    check_reset_values("after refused transfers");
  endtask

  task automatic check_unlisted_bits();
    ahb_write_check(CONTROL_ADDRESS, 32'hFFFF_FFCE, 1'b0, "CONTROL write with unlisted bits");
    ahb_read_check(CONTROL_ADDRESS, 32'h0000_0000, 1'b0, "CONTROL unlisted bits");
    ahb_write_check(CONTROL_ADDRESS, 32'hFFFF_FFFE, 1'b0, "CONTROL write of weight_set 3");
    ahb_read_check(CONTROL_ADDRESS, 32'h0000_0030, 1'b0, "CONTROL weight_set 3");
    ahb_write_check(CONTROL_ADDRESS, 32'h0, 1'b0, "CONTROL clear");
    ahb_write_check(shift_address(2, 1), 32'hFFFF_FFF5, 1'b0, "SHIFT_B write with unlisted bits");
    ahb_read_check(shift_address(2, 1), 32'h5, 1'b0, "SHIFT_B unlisted bits");
    shift_b_image[2] = 32'h5;
  endtask

  task automatic check_templates();
    for (int index = 0; index < 512; index++) begin
      template_image[index / 2][index % 2] = random_next();
      batch_add(1'b1, template_address(index / 2, index % 2), template_image[index / 2][index % 2], "template load");
    end
    batch_flush();
    for (int index = 0; index < 512; index++) begin
      batch_add(1'b0, template_address(index / 2, index % 2), template_image[index / 2][index % 2], "template read-back");
    end
    batch_flush();
  endtask

  task automatic check_weights();
    for (int index = 0; index < 1024; index++) begin
      weight_image[index / 512][(index / 8) % 64][index % 8] = random_next();
      batch_add(1'b1, weight_address(index / 512, (index / 128) % 4, (index / 8) % 16, index % 8),
                weight_image[index / 512][(index / 8) % 64][index % 8], "weight load");
    end
    batch_flush();
    for (int index = 0; index < 1024; index++) begin
      batch_add(1'b0, weight_address(index / 512, (index / 128) % 4, (index / 8) % 16, index % 8),
                weight_image[index / 512][(index / 8) % 64][index % 8], "weight read-back");
    end
    batch_flush();
  endtask

  task automatic check_shift_registers();
    logic [31:0] written_b[4];
    for (int set = 0; set < 4; set++) begin
      shift_a_image[set] = random_next();
      written_b[set] = random_next();
      shift_b_image[set] = written_b[set] & 32'hF;
      batch_add(1'b1, shift_address(set, 0), shift_a_image[set], "shift load");
      batch_add(1'b1, shift_address(set, 1), written_b[set], "shift load");
    end
    batch_flush();
    for (int set = 0; set < 4; set++) begin
      batch_add(1'b0, shift_address(set, 0), shift_a_image[set], "shift read-back");
      batch_add(1'b0, shift_address(set, 1), shift_b_image[set], "shift read-back");
    end
    batch_flush();
  endtask

  // One isolated event with a write timed offset cycles from its later last: kind 0 writes a
  // weight word of the set in use, kind 1 its SHIFT_A, kind 2 switches CONTROL.weight_set. The
  // event must show the old or the new contents, and a weight or shift write must have been
  // refused exactly when the event shows the old ones.
  int sweep_set;
  int sweep_taken;
  int sweep_refused;

  task automatic timed_write_event(int kind, int offset, string what);
    logic [12:0] address;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] read_data;
    bit error;
    bit before_last;
    int macro;
    int word;
    int part;
    int new_set;
    expected_t entry;
    longint start;
    new_set = 1 - sweep_set;
    old_value = network_shift_a[sweep_set];
    set_score[4] = set_score[sweep_set];
    set_pt[4] = set_pt[sweep_set];
    for (int attempt = 0; attempt < 50 && set_score[4] == set_score[sweep_set] && set_pt[4] == set_pt[sweep_set]; attempt++) begin
      if (kind == 0) begin
        if (attempt > 0) network_word[sweep_set][macro][word][part] = old_value;
        macro = random_range(0, 1);
        case (random_range(0, 3))
          0: word = 3;
          1: word = 5;
          2: word = 7;
          default: word = 8;
        endcase
        part = random_range(0, 7);
        old_value = network_word[sweep_set][macro][word][part];
        for (int lane = 0; lane < 4; lane++) value[8 * lane +: 8] = 8'(random_range(-20, 20));
        network_word[sweep_set][macro][word][part] = value;
        address = weight_address(macro, sweep_set, word, part);
      end else if (kind == 1) begin
        value = {4'(random_range(1, 4)), 4'(random_range(2, 5)), old_value[23:0]};
        network_shift_a[sweep_set] = value;
        address = shift_address(sweep_set, 0);
      end else begin
        old_value = 32'(16 * sweep_set + 1);
        value = 32'(16 * new_set + 1);
        address = CONTROL_ADDRESS;
      end
      if (kind == 2) begin
        set_score[4] = set_score[new_set];
        set_pt[4] = set_pt[new_set];
      end else begin
        int score;
        int pt;
        score = set_score[sweep_set];
        pt = set_pt[sweep_set];
        predict_set(sweep_set);
        set_score[4] = set_score[sweep_set];
        set_pt[4] = set_pt[sweep_set];
        set_score[sweep_set] = score;
        set_pt[sweep_set] = pt;
      end
    end
    if (set_score[4] == set_score[sweep_set] && set_pt[4] == set_pt[sweep_set]) fail({what, ": no change of the result found"});

    begin_segment();
    start = core_cycle;
    side_event(random_range(0, 10), random_range(0, 10), sweep_set, 4, what, 120, 1);
    while (core_cycle < start + 120 + offset) @(posedge core_clk);
    ahb_access(1'b1, address, value, error, read_data);
    before_last = core_cycle < start + 120;
    side_join();
    entry = expected_q.pop_back();
    entry.origin = $sformatf("%s at offset %0d, %s of %08h over %08h, old result score %0d pt %0d, new %0d %0d,", what, offset,
                             response_name(error), value, old_value, set_score[sweep_set], set_pt[sweep_set], set_score[4],
                             set_pt[4]);
    if (kind == 2) begin
      if (error) fail($sformatf("%s at offset %0d: CONTROL write got ERROR", what, offset));
      sweep_set = new_set;
    end else if (error) begin
      sweep_refused++;
      if (before_last) fail($sformatf("%s at offset %0d: write refused before the event arrived", what, offset));
      entry.alt = entry.main;
      if (kind == 0) network_word[sweep_set][macro][word][part] = old_value;
      else network_shift_a[sweep_set] = old_value;
    end else begin
      sweep_taken++;
      entry.main = entry.alt;
      set_score[sweep_set] = set_score[4];
      set_pt[sweep_set] = set_pt[4];
      if (kind == 0) weight_image[macro][16 * sweep_set + word][part] = value;
      else shift_a_image[sweep_set] = value;
    end
    expected_q.push_back(entry);
    if (kind == 0) begin
      ahb_read_check(address, weight_image[macro][16 * sweep_set + word][part], 1'b0,
                     $sformatf("%s at offset %0d, read-back after %s", what, offset, response_name(error)));
    end else if (kind == 1) begin
      ahb_read_check(address, shift_a_image[sweep_set], 1'b0,
                     $sformatf("%s at offset %0d, read-back after %s", what, offset, response_name(error)));
    end
    if (kind != 2) begin
      value = random_next();
      ahb_write_check(weight_address(macro, new_set, 12, part), value, 1'b0, {what, ", write to the free set"});
      weight_image[macro][16 * new_set + 12][part] = value;
    end
    drain(LATENCY_LIMIT + 100);
    if (kind == 2 && alt_mode) sweep_taken++;
    if (kind == 2 && !alt_mode) sweep_refused++;
  endtask

  task automatic sweep(int kind, string what);
    sweep_taken = 0;
    sweep_refused = 0;
    for (int offset = -16; offset <= 20; offset++) timed_write_event(kind, offset, what);
    $display("%s: %0d events with the new contents, %0d with the old", what, sweep_taken, sweep_refused);
    if (sweep_taken == 0 || sweep_refused == 0) fail({what, ": the sweep did not cross the start of compute"});
  endtask

  task automatic test_ahb();
    logic [31:0] status;
    logic [31:0] value;

    check_reset_values("after reset");
    check_refusals();
    check_bus_sequences();
    check_unlisted_bits();
    check_templates();
    check_weights();
    check_shift_registers();

    // set 0 in use, far-apart events
    write_network(0, "network of set 0");
    start_engine(0, "enable on set 0");
    begin_segment();
    side_traffic(0, 0, "set 0 traffic", 2 * SLOT_CYCLES, 1'b0, 6);
    ahb_read_check(template_address(5, 0), 32'h0, 1'b1, "template read while enabled");
    ahb_write_check(template_address(5, 1), ~template_image[5][1], 1'b1, "template write while enabled");
    for (int count = 0; count < 3; count++) begin
      wait_held(4'b1111, 4'b0001, "set 0 held");
      held_write(0, 1'b1, "weight write to held set 0");
      wait_held(4'b1111, 4'b0001, "set 0 held");
      held_shift_write(0, 1'b1, "shift write to held set 0");
      wait_held(4'b1111, 4'b0001, "set 0 held");
      ahb_read_check(weight_address(1, 0, 8, 3), weight_image[1][8][3], 1'b0, "weight read of held set 0");
      held_write(2, 1'b1, "weight write to free set 2");
      value = different(shift_a_image[3]);
      ahb_write_check(shift_address(3, 0), value, 1'b0, "SHIFT_A write to free set 3");
      shift_a_image[3] = value;
      ahb_read_check(shift_address(3, 0), value, 1'b0, "SHIFT_A read of set 3");
    end
    if (held_refused == 0) fail("no write to held set 0 was refused");

    // weight reads of every set while the lanes read the macros
    while (side_busy) begin
      for (int count = 0; count < 8; count++) begin
        int macro;
        int set;
        int word;
        int part;
        macro = random_range(0, 1);
        set = random_range(0, 3);
        word = random_range(0, 15);
        part = random_range(0, 7);
        batch_add(1'b0, weight_address(macro, set, word, part), weight_image[macro][16 * set + word][part],
                  "weight read beside the lanes");
      end
      batch_flush();
    end
    side_join();
    drain(LATENCY_LIMIT + 100);

    // set 1 loaded while set 0 runs, then selected
    begin_segment();
    side_traffic(0, 1, "weight set switch", SLOT_CYCLES, 1'b1, 3);
    write_network(1, "network of set 1 while set 0 runs");
    ahb_write_check(CONTROL_ADDRESS, 32'h11, 1'b0, "switch to set 1");
    wait_held(4'b0011, 4'b0010, "set 1 held after the switch");
    held_write(1, 1'b0, "weight write to held set 1");
    wait_held(4'b0001, 4'b0000, "set 0 free after the switch");
    held_write(0, 1'b0, "weight write to set 0 after the switch");
    side_stop = 1'b1;
    side_join();
    drain(LATENCY_LIMIT + 100);
    if (!alt_mode) fail("no event after the weight set switch used set 1");

    // engine disabled with an event in flight
    begin_segment();
    send_event(8, 8, 1, 1, "disable in flight", SLOT_CYCLES, 1);
    ahb_write_check(CONTROL_ADDRESS, 32'h10, 1'b0, "disable with an event in flight");
    read_status(status, "busy after disable");
    if (!status[0]) fail("STATUS.busy is 0 with an event in flight");
    ahb_read_check(template_address(9, 0), 32'h0, 1'b1, "template read while busy");
    ahb_write_check(template_address(9, 0), ~template_image[9][0], 1'b1, "template write while busy");
    drain(LATENCY_LIMIT + 100);
    for (int poll = 0; poll < 50 && status[0]; poll++) read_status(status, "busy after the event");
    if (status != 32'h0) fail($sformatf("STATUS %08h once the engine is idle", status));
    ahb_read_check(template_address(5, 1), template_image[5][1], 1'b0, "template read once idle");
    ahb_read_check(template_address(9, 0), template_image[9][0], 1'b0, "template read once idle");
    value = different(template_image[9][0]);
    ahb_write_check(template_address(9, 0), value, 1'b0, "template write once idle");
    template_image[9][0] = value;
    ahb_read_check(template_address(9, 0), value, 1'b0, "template read-back once idle");
    check_counters(events_since_reset, 0, stub_drops, -1, "after traffic");

    // writes timed around the start of compute, on the set in use and on the free one
    ahb_write_check(CONTROL_ADDRESS, 32'h11, 1'b0, "enable for the sweeps");
    send_resync();
    sweep_set = 1;
    sweep(0, "weight write around compute start");
    sweep(1, "shift write around compute start");
    sweep(2, "set switch around compute start");

    // engine event numbers wrap at 256
    begin_segment();
    while (event_number < 260) send_event(random_range(0, 10), random_range(0, 10), sweep_set, sweep_set, "numbers past 255", 300);
    drain(LATENCY_LIMIT + 100);
    check_counters(events_since_reset, 0, stub_drops, -1, "after 260 events");

    // enable cleared in mid-event: the open event is dropped and counted, and the engine idles
    core_tick();
    for (int count = 0; count < 3; count++) begin
      stub_barrel_valid = 1'b1;
      stub_barrel_data = random_stub();
      core_tick();
    end
    streams_idle();
    read_status(status, "open stream event");
    if (!status[0]) fail($sformatf("STATUS %08h with a stream event open", status));
    ahb_write_check(CONTROL_ADDRESS, 32'h0, 1'b0, "disable in mid-event");
    read_status(status, "busy after disable in mid-event");
    for (int poll = 0; poll < 50 && status[0]; poll++) read_status(status, "busy after disable in mid-event");
    if (status != 32'h0) fail($sformatf("STATUS %08h after disable in mid-event", status));
    value = different(template_image[10][1]);
    ahb_write_check(template_address(10, 1), value, 1'b0, "template write after disable in mid-event");
    template_image[10][1] = value;
    ahb_read_check(template_address(10, 1), value, 1'b0, "template read after disable in mid-event");
    check_counters(events_since_reset, 1, stub_drops, -1, "after disable in mid-event");

    // core in reset
    value = different(weight_image[1][16 * 3 + 13][5]);
    ahb_write_check(weight_address(1, 3, 13, 5), value, 1'b0, "weight write before core reset");
    weight_image[1][16 * 3 + 13][5] = value;
    core_tick();
    core_rst_n = 1'b0;
    fab_ticks(6);
    ahb_read_check(ID_ADDRESS, 32'h0, 1'b1, "ID read in core reset");
    ahb_write_check(CONTROL_ADDRESS, 32'h1, 1'b1, "CONTROL write in core reset");
    ahb_write_check(weight_address(1, 3, 13, 5), ~value, 1'b1, "weight write in core reset");
    ahb_read_check(weight_address(1, 3, 13, 5), 32'h0, 1'b1, "weight read in core reset");
    ahb_write_check(template_address(200, 1), 32'h0, 1'b1, "template write in core reset");
    core_tick();
    core_rst_n = 1'b1;
    core_reset_end();
    fab_ticks(8);
    ahb_read_check(weight_address(1, 3, 13, 5), value, 1'b0, "weight word kept through core reset");
    ahb_read_check(template_address(200, 1), template_image[200][1], 1'b0, "template kept through core reset");
    check_reset_values("after core reset");

    // weight set switch of the model
    held_refused = 0;
    held_taken = 0;
    case_done = 1'b0;
    side_start(SIDE_HELD_WRITES);
    play_case("ahb_set_switch");
    side_join();
    if (held_refused == 0 || held_taken == 0) begin
      fail($sformatf("writes around the set switch: %0d refused, %0d taken; both outcomes were expected", held_refused, held_taken));
    end
  endtask

  // cycle-exact stream traffic
  typedef struct {
    bit valid;
    bit last;
    logic [31:0] data;
  } beat_t;

  beat_t beats[2][$];
  int beat_last[2];
  expected_t beat_expected[$];

  function automatic void beats_clear();
    beats[0].delete();
    beats[1].delete();
    beat_last[0] = -1;
    beat_last[1] = -1;
    beat_expected.delete();
  endfunction

  function automatic void beats_idle(int stream, int count);
    repeat (count) beats[stream].push_back('{valid: 1'b0, last: 1'b0, data: random_next()});
  endfunction

  // words on consecutive cycles, with last on the final one when close is set
  function automatic void beats_words(int stream, logic [31:0] words[$], bit close);
    foreach (words[index]) begin
      beats[stream].push_back('{valid: 1'b1, last: close && index == words.size() - 1, data: words[index]});
    end
    if (close) beat_last[stream] = beats[stream].size() - 1;
  endfunction

  function automatic void beats_align();
    while (beats[0].size() < beats[1].size()) beats_idle(0, 1);
    while (beats[1].size() < beats[0].size()) beats_idle(1, 1);
  endfunction

  // the event that the latest last words of the two streams close, under the network of set 0
  function automatic void beats_expect(logic [31:0] barrel_kept[$], logic [31:0] endcap_kept[$], string origin,
                                       bit unbounded);
    expected_t entry;
    entry = uniform_entry(barrel_kept, endcap_kept, 0, 0, origin);
    entry.index += beat_expected.size();
    entry.last_stim = (beat_last[0] > beat_last[1]) ? beat_last[0] : beat_last[1];
    entry.unbounded = unbounded;
    beat_expected.push_back(entry);
    event_number++;
  endfunction

  task automatic beats_play();
    beats_align();
    for (int cycle = 0; cycle < beats[0].size(); cycle++) begin
      core_tick();
      stub_barrel_valid = beats[0][cycle].valid;
      stub_barrel_last = beats[0][cycle].last;
      stub_barrel_data = beats[0][cycle].data;
      stub_endcap_valid = beats[1][cycle].valid;
      stub_endcap_last = beats[1][cycle].last;
      stub_endcap_data = beats[1][cycle].data;
      while (beat_expected.size() != 0 && beat_expected[0].last_stim == cycle) begin
        expected_t entry;
        entry = beat_expected.pop_front();
        entry.last_stim = -1;
        entry.last_real = core_cycle + 1;
        expected_q.push_back(entry);
      end
    end
    core_tick();
    streams_idle();
    beats_clear();
  endtask

  // Applies the keep and pairing rules of the specification to the beats, cycle by cycle, and
  // queues the engine events that they give. Returns the stream events dropped unpaired.
  function automatic int beats_pair(string origin);
    logic [31:0] open_kept[2][$];
    logic [31:0] waiting_kept[2][$];
    logic [31:0] arrived_kept[2][$];
    bit waiting[2];
    bit arrived[2];
    int waiting_cycle[2];
    int unpaired;
    unpaired = 0;
    waiting[0] = 1'b0;
    waiting[1] = 1'b0;
    beats_align();
    for (int cycle = 0; cycle < beats[0].size(); cycle++) begin
      for (int stream = 0; stream < 2; stream++) begin
        arrived[stream] = 1'b0;
        if (waiting[stream] && cycle - waiting_cycle[stream] > 64) begin
          waiting[stream] = 1'b0;
          unpaired++;
        end
        if (beats[stream][cycle].valid) begin
          if (beats[stream][cycle].data[2:0] != 3'd0) begin
            if (open_kept[stream].size() < 8) open_kept[stream].push_back(beats[stream][cycle].data);
            else stub_drops++;
          end
          if (beats[stream][cycle].last) begin
            arrived[stream] = 1'b1;
            arrived_kept[stream] = open_kept[stream];
            open_kept[stream].delete();
          end
        end
      end

      // an arriving last takes the other stream's waiting one first
      for (int stream = 0; stream < 2; stream++) begin
        if (arrived[stream] && waiting[1 - stream]) begin
          beat_last[stream] = cycle;
          beat_last[1 - stream] = cycle;
          if (stream == 0) beats_expect(arrived_kept[0], waiting_kept[1], origin, 1'b0);
          else beats_expect(waiting_kept[0], arrived_kept[1], origin, 1'b0);
          arrived[stream] = 1'b0;
          waiting[1 - stream] = 1'b0;
        end
      end
      if (arrived[0] && arrived[1]) begin
        beat_last[0] = cycle;
        beat_last[1] = cycle;
        beats_expect(arrived_kept[0], arrived_kept[1], origin, 1'b0);
        arrived[0] = 1'b0;
        arrived[1] = 1'b0;
      end
      for (int stream = 0; stream < 2; stream++) begin
        if (arrived[stream]) begin
          if (waiting[stream]) unpaired++;
          waiting[stream] = 1'b1;
          waiting_cycle[stream] = cycle;
          waiting_kept[stream] = arrived_kept[stream];
        end
      end
    end
    for (int stream = 0; stream < 2; stream++) begin
      if (waiting[stream]) unpaired++;
    end
    return unpaired;
  endfunction

  // one crossing of random stream events inside the link rules; a stream may send nothing, end
  // without last, send only null words, or send more than eight stubs
  function automatic void beats_crossing();
    int later;
    int last_position[2];
    later = random_range(0, 1);
    last_position[later] = SLOT_CYCLES - 1 - random_range(0, 63);
    last_position[1 - later] = last_position[later] - random_range(0, 40);
    for (int stream = 0; stream < 2; stream++) begin
      logic [31:0] words[$];
      int kind;
      int gap;
      int start;
      kind = random_range(0, 19);
      if (kind == 0) begin
        beats_idle(stream, SLOT_CYCLES);
        continue;
      end
      if (kind <= 3) begin
        repeat (random_range(1, 3)) words.push_back(random_null());
      end else begin
        repeat (random_range(0, 12)) words.push_back(random_stub());
        repeat (random_range(0, 3)) words.insert(random_range(0, words.size()), random_null());
        if (words.size() == 0) words.push_back(random_null());
      end
      gap = random_range(0, 3);
      start = last_position[stream] - (words.size() - 1) * (gap + 1);
      beats_idle(stream, start);
      foreach (words[index]) begin
        beats[stream].push_back('{valid: 1'b1, last: kind != 4 && index == words.size() - 1, data: words[index]});
        if (index != words.size() - 1) beats_idle(stream, gap);
      end
      beats_idle(stream, SLOT_CYCLES - 1 - last_position[stream]);
    end
  endfunction

  function automatic void stub_list(output logic [31:0] words[$], input int count);
    words.delete();
    repeat (count) words.push_back(random_stub());
  endfunction

  // Stream events past the link rules: an event whose endcap entries fill the queue while the
  // building copy still holds the one before, then an endcap event that overflows it. The queued
  // event is late but must be exact. Each round starts the queue at another position, and from
  // round 9 the overflow comes after two stubs of the event were queued.
  task automatic stream_overflow(int round, int unpaired_before, output int unpaired_after);
    logic [31:0] barrel[$];
    logic [31:0] endcap[$];
    logic [31:0] words[$];
    int full_stubs;
    full_stubs = (round < 9) ? 8 : 5;
    beats_clear();

    stub_list(barrel, 3);
    beats_words(0, {barrel, random_null()}, 1'b1);
    beats_words(1, {random_null()}, 1'b1);
    beats_expect(barrel, endcap, $sformatf("overflow round %0d, filler", round), 1'b0);
    beats_align();
    beats_idle(0, SLOT_CYCLES);
    beats_idle(1, SLOT_CYCLES);

    stub_list(barrel, 2);
    stub_list(endcap, 8);
    beats_words(0, {barrel, random_null()}, 1'b1);
    beats_words(1, {endcap, random_null()}, 1'b1);
    beats_expect(barrel, endcap, $sformatf("overflow round %0d, first event", round), 1'b0);
    beats_align();
    beats_idle(0, 5);
    beats_idle(1, 5);

    stub_list(barrel, 1);
    stub_list(endcap, full_stubs);
    beats_words(0, {barrel, random_null()}, 1'b1);
    beats_words(1, {endcap, random_null()}, 1'b1);
    beats_expect(barrel, endcap, $sformatf("overflow round %0d, event with %0d endcap stubs queued", round, full_stubs), 1'b1);
    beats_align();
    beats_idle(0, 20);
    beats_idle(1, 20);

    // overflow: the stub that finds fewer than two entries free is the one counted
    stub_list(barrel, 2);
    stub_list(words, 4);
    beats_words(0, {barrel, random_null()}, 1'b1);
    beats_words(1, {random_null(), words, random_null()}, 1'b1);
    unpaired_after = unpaired_before + 2;
    beats_align();
    beats_idle(0, 2 * SLOT_CYCLES);
    beats_idle(1, 2 * SLOT_CYCLES);
    beats_play();
  endtask

  // reference of the node records, edges and network, for directed events
  // Its loops are kept as loops, because unrolled they give Verilator tens of megabytes of C++.
  typedef struct {
    bit present;
    int layer;
    int phi;
    int eta;
    int feature[8];
  } node_t;

  function automatic node_t node_of(logic [31:0] stub, bit endcap);
    node_t node;
    int layer;
    int local_phi;
    int local_eta;
    layer = int'(stub[31:29]);
    local_phi = int'(stub[23:13]);
    local_eta = int'(stub[12:6]);
    node.present = 1'b1;
    node.layer = 8 * int'(endcap) + layer;
    node.phi = 96 * int'(stub[28:24]) + local_phi / 8 + (endcap ? 48 : 0);
    node.eta = endcap ? 1000 - 4 * local_eta - 16 * layer : 3 * local_eta + 16 * layer;
    node.feature[0] = node.phi / 32 - 64;
    node.feature[1] = node.eta / 8 - 64;
    node.feature[2] = 16 * int'($signed(stub[5:3]));
    node.feature[3] = 16 * int'(stub[2:0]) - 64;
    node.feature[4] = 16 * layer - 56;
    node.feature[5] = endcap ? 64 : -64;
    node.feature[6] = 16 * (local_phi % 8) - 56;
    node.feature[7] = 8 * (local_eta % 16) - 60;
    return node;
  endfunction

  function automatic bit edge_allowed(node_t source, node_t destination);
    logic [31:0] phi_window;
    logic [31:0] eta_window;
    int phi_difference;
    int eta_difference;
    phi_window = template_image[16 * source.layer + destination.layer][0];
    eta_window = template_image[16 * source.layer + destination.layer][1];
    phi_difference = destination.phi - source.phi;
    eta_difference = destination.eta - source.eta;
    return phi_difference >= int'($signed(phi_window[15:0])) && phi_difference <= int'($signed(phi_window[31:16])) &&
           eta_difference >= int'($signed(eta_window[15:0])) && eta_difference <= int'($signed(eta_window[31:16]));
  endfunction

  // bit s of row d is the edge from s to d; the first 64 edges of the walk are kept
  function automatic void find_edges(node_t nodes[16], output logic [15:0] adjacency[16], output int dropped);
    int kept;
    kept = 0;
    dropped = 0;
    /*verilator unroll_disable*/
    for (int node = 0; node < 16; node++) adjacency[node] = 16'h0;
    /*verilator unroll_disable*/
    for (int first = 0; first < 15; first++) begin
      /*verilator unroll_disable*/
      for (int second = first + 1; second < 16; second++) begin
        if (!nodes[first].present || !nodes[second].present) continue;
        if (edge_allowed(nodes[first], nodes[second])) begin
          if (kept < 64) adjacency[second][first] = 1'b1;
          else dropped++;
          kept++;
        end
        if (edge_allowed(nodes[second], nodes[first])) begin
          if (kept < 64) adjacency[first][second] = 1'b1;
          else dropped++;
          kept++;
        end
      end
    end
  endfunction

  function automatic void run_network(int set, node_t nodes[16], logic [15:0] adjacency[16], output int score[16],
                                      output int pt[16]);
    int h[16][8];
    int projection[16][8];
    int sum[16][8];
    int next[16][8];
    int hidden[16][8];
    logic [31:0] shifts;
    longint total;
    shifts = network_shift_a[set];
    /*verilator unroll_disable*/
    for (int node = 0; node < 16; node++) begin
      /*verilator unroll_disable*/
      for (int feature = 0; feature < 8; feature++) h[node][feature] = nodes[node].present ? nodes[node].feature[feature] : 0;
    end
    /*verilator unroll_disable*/
    for (int layer = 0; layer < 2; layer++) begin
      /*verilator unroll_disable*/
      for (int node = 0; node < 16; node++) begin
        /*verilator unroll_disable*/
        for (int output_index = 0; output_index < 8; output_index++) begin
          total = 0;
          /*verilator unroll_disable*/
          for (int input_index = 0; input_index < 8; input_index++) begin
            total += weight_of(set, 4 * layer, output_index, input_index) * h[node][input_index];
          end
          projection[node][output_index] = saturate(requantize(total, int'(shifts[12 * layer +: 4])), -128, 127);
        end
      end
      /*verilator unroll_disable*/
      for (int node = 0; node < 16; node++) begin
        /*verilator unroll_disable*/
        for (int output_index = 0; output_index < 8; output_index++) begin
          sum[node][output_index] = 0;
          /*verilator unroll_disable*/
          for (int source = 0; source < 16; source++) begin
            if (adjacency[node][source]) begin
              sum[node][output_index] = saturate(longint'(sum[node][output_index] + projection[source][output_index] -
                                                          projection[node][output_index]), -2048, 2047);
            end
          end
          sum[node][output_index] = saturate(requantize(sum[node][output_index], int'(shifts[12 * layer + 4 +: 4])), -128, 127);
        end
      end
      /*verilator unroll_disable*/
      for (int node = 0; node < 16; node++) begin
        /*verilator unroll_disable*/
        for (int output_index = 0; output_index < 8; output_index++) begin
          total = 64 * weight_of(set, 4 * layer + 3, output_index, 0);
          /*verilator unroll_disable*/
          for (int input_index = 0; input_index < 8; input_index++) begin
            total += weight_of(set, 4 * layer + 1, output_index, input_index) * h[node][input_index];
            total += weight_of(set, 4 * layer + 2, output_index, input_index) * sum[node][input_index];
          end
          next[node][output_index] = saturate(requantize(total, int'(shifts[12 * layer + 8 +: 4])), 0, 127);
        end
      end
      h = next;
    end
    /*verilator unroll_disable*/
    for (int node = 0; node < 16; node++) begin
      /*verilator unroll_disable*/
      for (int output_index = 0; output_index < 8; output_index++) begin
        total = 0;
        /*verilator unroll_disable*/
        for (int input_index = 0; input_index < 8; input_index++) total += weight_of(set, 8, output_index, input_index) * h[node][input_index];
        hidden[node][output_index] = saturate(requantize(total, int'(shifts[27:24])), 0, 127);
      end
      total = 0;
      /*verilator unroll_disable*/
      for (int input_index = 0; input_index < 8; input_index++) total += head_weight(set, input_index) * hidden[node][input_index];
      score[node] = saturate(requantize(total, int'(shifts[31:28])), -128, 127);
      total = 0;
      /*verilator unroll_disable*/
      for (int input_index = 0; input_index < 8; input_index++) total += head_weight(set, 8 + input_index) * hidden[node][input_index];
      pt[node] = saturate(requantize(total, int'(network_shift_b[set][3:0])), 0, 511);
    end
  endfunction

  // one event of a barrel and an endcap stream whose candidates come from the network model
  task automatic play_network_event(logic [31:0] barrel[$], logic [31:0] endcap[$], node_t nodes[16],
                                    logic [31:0] stubs[16], int score[16], int pt[16], string what);
    expected_t entry;
    beats_clear();
    beats_words(0, {barrel, random_null()}, 1'b1);
    beats_words(1, {endcap, random_null()}, 1'b1);
    entry = network_entry(nodes, stubs, score, pt, what);
    entry.last_stim = beats[0].size() - 1;
    beat_expected.push_back(entry);
    event_number++;
    beats_play();
    drain(LATENCY_LIMIT + 100);
  endtask

  // the three present nodes of highest score, ties to the lower index
  function automatic expected_t network_entry(node_t nodes[16], logic [31:0] stubs[16], int score[16], int pt[16],
                                              string origin);
    expected_t entry;
    bit taken[16];
    entry = uniform_entry('{}, '{}, 0, 0, origin);
    /*verilator unroll_disable*/
    for (int node = 0; node < 16; node++) taken[node] = 1'b0;
    /*verilator unroll_disable*/
    for (int rank = 0; rank < 3; rank++) begin
      int best;
      best = -1;
      /*verilator unroll_disable*/
      for (int node = 0; node < 16; node++) begin
        if (nodes[node].present && !taken[node] && (best < 0 || score[node] > score[best])) best = node;
      end
      if (best >= 0) begin
        taken[best] = 1'b1;
        entry.main[rank] = candidate_word(best, entry.number, pt[best], score[best], stubs[best]);
        entry.alt[rank] = entry.main[rank];
      end
    end
    return entry;
  endfunction

  task automatic write_network_word(int set, int macro, int word, int part, logic [31:0] value, string what);
    network_word[set][macro][word][part] = value;
    weight_image[macro][16 * set + word][part] = value;
    batch_add(1'b1, weight_address(macro, set, word, part), value, what);
  endtask

  // one weight of a set, in both macros where the word is the head output
  task automatic set_weight(int set, int word, int feature, int input_index, int value, string what);
    int byte_index;
    logic [31:0] part;
    byte_index = 8 * (feature % 4) + input_index;
    part = network_word[set][feature / 4][word][byte_index / 4];
    part[8 * (byte_index % 4) +: 8] = 8'(value);
    write_network_word(set, feature / 4, word, byte_index / 4, part, what);
  endtask

  // The templates give edges only into layers 7 and 15, and one barrel node and one endcap node
  // are the only ones on those layers, so each of them gathers from the other 15 nodes. The
  // network passes q of one feature of layer 1 to the score and of another to pt, so the
  // candidates show the sums of the two destinations.
  task automatic test_gather();
    logic [31:0] pass_window;
    logic [31:0] closed_window;
    logic [31:0] status;
    pass_window = 32'h7FFF_8000;
    closed_window = 32'h8000_7FFF;

    normal_reset();
    for (int index = 0; index < 256; index++) begin
      logic [31:0] window;
      window = (index % 16 == 7 || index % 16 == 15) && index / 16 != index % 16 ? pass_window : closed_window;
      for (int half = 0; half < 2; half++) begin
        template_image[index][half] = window;
        template_known[index][half] = 1'b1;
        batch_add(1'b1, template_address(index, half), window, "gather templates");
      end
    end
    batch_flush();
    for (int part = 0; part < 16; part++) begin
      for (int word = 0; word < 10; word++) write_network_word(0, part / 8, word, part % 8, 32'h0, "gather network");
    end
    for (int feature = 0; feature < 2; feature++) begin
      set_weight(0, 5, feature, feature, 1, "gather network");
      set_weight(0, 8, feature, feature, 1, "gather network");
    end
    for (int macro = 0; macro < 2; macro++) begin
      network_word[0][macro][9][0] = 32'h0000_0001;
      network_word[0][macro][9][2] = 32'h0000_0200;
      for (int part = 0; part < 4; part++) write_network_word(0, macro, 9, part, network_word[0][macro][9][part], "gather network");
    end
    batch_flush();
    network_shift_b[0] = 32'h0;
    begin_segment();

    /*verilator unroll_disable*/
    for (int round = 0; round < 24; round++) begin
      logic [31:0] stubs[16];
      logic [31:0] barrel[$];
      logic [31:0] endcap[$];
      node_t nodes[16];
      logic [15:0] adjacency[16];
      int dropped;
      int score[16];
      int pt[16];
      int score_feature;
      int pt_feature;
      int barrel_destination;
      int endcap_destination;
      string what;
      score_feature = (round < 8) ? round % 8 : (round / 2) % 8;
      pt_feature = (score_feature + 4) % 8;
      barrel_destination = random_range(0, 7);
      endcap_destination = (round % 2 == 0) ? 6 : random_range(0, 7);
      if (round >= 8 && round % 2 == 0) endcap_destination = 3;

      // New projection and q weights while the set is free. From round 8 every projection is 2 to
      // 6 times the layer feature (input 4), and the other nodes sit on layers 0 to 2, so every
      // message into a destination is large and negative and the sums pass -2048 at varying
      // points of the two-message cycle. Even rounds give each feature a weight of 2 and the
      // destination node 11.
      for (int part = 0; part < 16; part++) begin
        logic [31:0] value;
        for (int lane = 0; lane < 4; lane++) value[8 * lane +: 8] = 8'(random_range(-3, 3));
        if (round >= 8) value = (part % 2 == 1) ? 32'((round % 2 == 0) ? 2 : 3 + round % 4) : 32'h0;
        write_network_word(0, part / 8, 0, part % 8, value, "gather projection");
      end
      for (int part = 0; part < 4; part++) begin
        write_network_word(0, 0, 2, part, 32'h0, "gather network");
      end
      batch_flush();
      network_shift_a[0] = {24'h0, 4'(random_range(3, 5)), 4'(random_range(1, 4))};
      if (round >= 8) network_shift_a[0] = 32'h0000_0040;

      for (int node = 0; node < 16; node++) begin
        stubs[node] = random_stub();
        stubs[node][31:29] = 3'(random_range(0, round >= 8 ? 2 : 6));
        if (node == barrel_destination || node == 8 + endcap_destination) stubs[node][31:29] = 3'd7;
        nodes[node] = node_of(stubs[node], node >= 8);
        if (node < 8) barrel.push_back(stubs[node]);
        else endcap.push_back(stubs[node]);
      end
      find_edges(nodes, adjacency, dropped);

      // the sign of each q weight that makes the endcap destination's sum show
      /*verilator unroll_disable*/
      for (int which = 0; which < 2; which++) begin
        int feature;
        feature = (which == 0) ? score_feature : pt_feature;
        set_weight(0, 2, which, feature, 1, "gather q weight");
        run_network(0, nodes, adjacency, score, pt);
        if ((which == 0 ? score[8 + endcap_destination] : pt[8 + endcap_destination]) == 0) begin
          set_weight(0, 2, which, feature, -1, "gather q weight");
        end
      end
      batch_flush();
      shift_a_image[0] = network_shift_a[0];
      shift_b_image[0] = network_shift_b[0];
      write_shifts(0, "gather shifts");
      run_network(0, nodes, adjacency, score, pt);
      what = $sformatf("gather round %0d, score from sum %0d of nodes %0d and %0d (%0d, %0d), pt from sum %0d",
                       round, score_feature, barrel_destination, 8 + endcap_destination, score[barrel_destination],
                       score[8 + endcap_destination], pt_feature);
      if (round == 0) start_engine(0, "enable for the gather rounds");
      play_network_event(barrel, endcap, nodes, stubs, score, pt, what);
    end
    check_counters(events_since_reset, 0, stub_drops, 0, "after the gather rounds");
  endtask

  // Group 3 is made the group of fewest gather cycles, so it is gathered first and its update pass
  // starts on its sums with the array idle. The pass then reads the sums of node 15, the last
  // destination, in the first cycle that they are written, and node 15 is the only node with a
  // score, so a pass that starts a cycle early changes the candidates. Node 14 has three in-edges,
  // so the gather cycles of the group rest on rounding up an odd count.
  task automatic test_gather_order();
    logic [31:0] pass_window;
    int station[16];
    int opened[$];

    pass_window = 32'h7FFF_8000;
    // layers 0 and 1 (nodes 1 to 3 and 5 to 7), 6 (node 4), 7 (node 0), 8 (nodes 9 to 11),
    // 9, 10, 13, 14 (nodes 12 to 15) and 15 (node 8)
    station = '{7, 0, 0, 0, 6, 1, 1, 1, 7, 0, 0, 0, 1, 2, 5, 6};

    // the templates of test_gather open every layer into 7 and 15; these add every layer into 6,
    // layer 0 into 13 and layers 1, 7, 8, 9 and 10 into 14
    for (int layer = 0; layer < 16; layer++) if (layer != 6) opened.push_back(16 * layer + 6);
    opened.push_back(16 * 0 + 13);
    opened.push_back(16 * 1 + 14);
    opened.push_back(16 * 7 + 14);
    opened.push_back(16 * 8 + 14);
    opened.push_back(16 * 9 + 14);
    opened.push_back(16 * 10 + 14);
    ahb_write_check(CONTROL_ADDRESS, 32'h0, 1'b0, "stop for the gather order templates");
    foreach (opened[index]) begin
      for (int half = 0; half < 2; half++) begin
        template_image[opened[index]][half] = pass_window;
        template_known[opened[index]][half] = 1'b1;
        batch_add(1'b1, template_address(opened[index], half), pass_window, "gather order templates");
      end
    end
    batch_flush();

    // P of feature 0 is the quality feature, h of feature 0 after layer 1 is q of feature 0, and
    // the score passes it on
    for (int part = 0; part < 16; part++) write_network_word(0, part / 8, 0, part % 8, 32'h0, "gather order network");
    for (int part = 0; part < 4; part++) write_network_word(0, 0, 2, part, 32'h0, "gather order network");
    set_weight(0, 0, 0, 3, 1, "gather order network");
    batch_flush();
    network_shift_a[0] = 32'h0000_0040;
    network_shift_b[0] = 32'h0;
    shift_a_image[0] = network_shift_a[0];
    shift_b_image[0] = network_shift_b[0];
    start_engine(0, "enable for the gather order rounds");

    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      logic [31:0] stubs[16];
      logic [31:0] barrel[$];
      logic [31:0] endcap[$];
      node_t nodes[16];
      logic [15:0] adjacency[16];
      int group_cycles[4];
      int dropped;
      int score[16];
      int pt[16];
      int high;
      int low;
      string what;

      // round 0 gives node 15 a positive sum and round 1 a negative one
      high = (round == 0) ? 7 : 1;
      low = (round == 0) ? 1 : 7;
      set_weight(0, 2, 0, 0, (round == 0) ? 1 : -1, "gather order q weight");
      batch_flush();

      for (int node = 0; node < 16; node++) begin
        stubs[node] = random_stub();
        stubs[node][31:29] = 3'(station[node]);
        stubs[node][2:0] = 3'(high);
        if (node == 15) stubs[node][2:0] = 3'(low);
        if (node == 1 || node == 2 || node == 3) stubs[node][2:0] = 3'(random_range(1, 7));
        nodes[node] = node_of(stubs[node], node >= 8);
        if (node < 8) barrel.push_back(stubs[node]);
        else endcap.push_back(stubs[node]);
      end
      find_edges(nodes, adjacency, dropped);
      run_network(0, nodes, adjacency, score, pt);

      // the event must keep the shape that the test relies on
      for (int group = 0; group < 4; group++) begin
        group_cycles[group] = 0;
        for (int node = 4 * group; node < 4 * group + 4; node++) begin
          group_cycles[group] += ($countones(adjacency[node]) == 0) ? 1 : ($countones(adjacency[node]) + 1) / 2;
        end
      end
      if (dropped != 0 || $countones(adjacency[14]) != 3 || adjacency[14][15:13] != 3'b000 || group_cycles[3] < 9 ||
          group_cycles[3] >= group_cycles[0] || group_cycles[3] >= group_cycles[1] || group_cycles[3] >= group_cycles[2]) begin
        fail($sformatf("gather order round %0d: event has group cycles %0d %0d %0d %0d, %0d in-edges into node 14",
                       round, group_cycles[0], group_cycles[1], group_cycles[2], group_cycles[3],
                       $countones(adjacency[14])));
      end
      for (int node = 0; node < 15; node++) begin
        if (score[node] >= score[15]) fail($sformatf("gather order round %0d: node %0d scores %0d, node 15 %0d",
                                                     round, node, score[node], score[15]));
      end

      what = $sformatf("gather order round %0d, group cycles %0d %0d %0d %0d, node 15 score %0d", round,
                       group_cycles[0], group_cycles[1], group_cycles[2], group_cycles[3], score[15]);
      play_network_event(barrel, endcap, nodes, stubs, score, pt, what);
    end
    check_counters(events_since_reset, 0, stub_drops, 0, "after the gather order rounds");
  endtask

  task automatic test_streams();
    logic [31:0] status;
    logic [31:0] barrel[$];
    logic [31:0] endcap[$];
    int unpaired;

    normal_reset();
    write_network(0, "network of the stream tests");
    start_engine(0, "enable for the stream tests");
    begin_segment();

    // random crossings inside the link rules, then one that closes any open event
    beats_clear();
    /*verilator unroll_disable*/
    for (int crossing = 0; crossing < 30; crossing++) beats_crossing();
    beats_idle(0, 300);
    beats_idle(1, 300);
    beats_words(0, {random_null()}, 1'b1);
    beats_words(1, {random_null()}, 1'b1);
    beats_idle(0, SLOT_CYCLES);
    beats_idle(1, SLOT_CYCLES);
    unpaired = beats_pair("random crossing");
    $display("random crossings: %0d engine events, %0d stream events unpaired, %0d stubs past the eighth",
             beat_expected.size(), unpaired, stub_drops);
    beats_play();
    drain(LATENCY_LIMIT + 100);
    check_counters(events_since_reset, unpaired, stub_drops, -1, "after the random crossings");

    /*verilator unroll_disable*/
    for (int round = 0; round < 12; round++) stream_overflow(round, unpaired, unpaired);
    drain(3 * LATENCY_LIMIT);
    // The interface description counts only stubs past the eighth in STUB_DROP_COUNT, while the
    // specification also counts the stub lost to overflow, so the counter is not compared here.
    check_counters(events_since_reset, unpaired, -1, -1, "after the overflow rounds");

    // an open event keeps the engine busy, and is counted when enable falls
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 4; kind++) begin
      int stream;
      string what;
      stream = kind % 2;
      what = $sformatf("open %s event of %s", pick(stream == 0, "barrel", "endcap"), pick(kind < 2, "null words", "stubs"));
      begin_segment();
      beats_clear();
      if (kind < 2) beats_words(stream, {random_null(), random_null()}, 1'b0);
      else beats_words(stream, {random_stub(), random_stub(), random_stub()}, 1'b0);
      beats_play();
      read_status(status, what);
      if (!status[0]) fail($sformatf("STATUS %08h with an %s", status, what));
      ahb_write_check(CONTROL_ADDRESS, 32'h0, 1'b0, {"disable with an ", what});
      unpaired++;
      check_counters(events_since_reset, unpaired, -1, -1, {"after disable with an ", what});
      start_engine(0, {"enable after an ", what});
      beats_clear();
      stub_list(barrel, 2);
      stub_list(endcap, 2);
      beats_words(0, {barrel, random_null()}, 1'b1);
      beats_words(1, {endcap, random_null()}, 1'b1);
      beats_expect(barrel, endcap, {"event after an ", what}, 1'b0);
      beats_play();
      drain(LATENCY_LIMIT + 100);
      check_counters(events_since_reset, unpaired, -1, -1, {"after the event that follows an ", what});
    end
  endtask

  // resets
  task automatic fab_reset_in_transfer(int step, bit register_target);
    logic [12:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_data;
    bit completed;
    bit read_error;
    real asserted_at;
    int macro;
    int part;
    macro = step % 2;
    part = step % 8;
    address = register_target ? shift_address(3, 0) : weight_address(macro, 3, 14, part);
    old_value = register_target ? shift_a_image[3] : weight_image[macro][16 * 3 + 14][part];
    new_value = different(old_value);
    // the master keeps the new data on the bus, so the slave can sample nothing else
    ahb_acquire();
    ahb_hwdata = new_value;
    ahb_requests.delete();
    ahb_requests.push_back(ahb_request(1'b1, address, new_value));
    ahb_run(step);
    if (fab_rst_n) begin
      fab_tick();
      fab_rst_n = 1'b0;
    end
    asserted_at = $realtime;
    fab_tick();
    ahb_drive_idle();
    completed = ahb_results[0].done;
    if (completed && ahb_results[0].error) fail($sformatf("fabric reset at step %0d: write got ERROR", step));
    if ($realtime - asserted_at < 12.0) #(12.0 - ($realtime - asserted_at));
    fab_rst_n = 1'b1;
    repeat (3) @(posedge fab_clk);
    #(fab_skew);
    ahb_requests.delete();
    ahb_requests.push_back(ahb_request(1'b0, address, 32'h0));
    ahb_run();
    read_data = ahb_results[0].data;
    ahb_release();
    if (ahb_results[0].error) begin
      int retries;
      read_error = 1'b1;
      for (retries = 1; retries < 20 && read_error; retries++) ahb_read(address, read_data, read_error);
      fail($sformatf("fabric reset at step %0d: first read after the reset got ERROR, served at attempt %0d", step, retries));
    end
    if (read_data !== new_value && (completed || read_data !== old_value)) begin
      fail($sformatf("fabric reset at step %0d of a write to %04h: read %08h, old %08h, new %08h%s", step, address,
                     read_data, old_value, new_value, pick(completed, ", write completed", "")));
    end
    if (register_target) begin
      shift_a_image[3] = read_data;
    end else begin
      weight_image[macro][16 * 3 + 14][part] = read_data;
      for (int other = 0; other < 8; other++) begin
        if (other != part) batch_add(1'b0, weight_address(macro, 3, 14, other), weight_image[macro][16 * 3 + 14][other],
                                     $sformatf("rest of the word after fabric reset at step %0d", step));
      end
      batch_flush();
    end
  endtask

  task automatic core_reset_in_transfer(int step);
    logic [12:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_data;
    bit error;
    bit read_error;
    int macro;
    int part;
    macro = step % 2;
    part = (3 * step) % 8;
    address = weight_address(macro, 3, 15, part);
    old_value = weight_image[macro][16 * 3 + 15][part];
    new_value = different(old_value);
    ahb_acquire();
    ahb_requests.delete();
    ahb_requests.push_back(ahb_request(1'b1, address, new_value));
    ahb_launch();
    @(ahb_address_taken);
    @(posedge fab_clk);
    repeat (step) @(posedge core_clk);
    #(core_skew);
    core_rst_n = 1'b0;
    #16.0;
    core_rst_n = 1'b1;
    core_served();
    ahb_land();
    error = ahb_results[0].error;
    ahb_release();
    ahb_read(address, read_data, read_error);
    if (read_error) begin
      int retries;
      for (retries = 1; retries < 20 && read_error; retries++) ahb_read(address, read_data, read_error);
      fail($sformatf("core reset at step %0d: first read after the reset got ERROR, served at attempt %0d", step, retries));
    end
    if (read_data !== new_value && (!error || read_data !== old_value)) begin
      fail($sformatf("core reset at step %0d of a write to %04h: read %08h, old %08h, new %08h, write got %s", step,
                     address, read_data, old_value, new_value, response_name(error)));
    end
    weight_image[macro][16 * 3 + 15][part] = read_data;
    for (int other = 0; other < 8; other++) begin
      if (other != part) batch_add(1'b0, weight_address(macro, 3, 15, other), weight_image[macro][16 * 3 + 15][other],
                                   $sformatf("rest of the word after core reset at step %0d", step));
    end
    batch_flush();
  endtask

  // both resets at minimum length, then the first access
  task automatic both_resets(real core_start, real fab_start, string what);
    core_tick();
    side_delay = fab_start;
    side_start(SIDE_FAB_RESET_PULSE);
    #(core_start);
    core_rst_n = 1'b0;
    #16.0;
    core_rst_n = 1'b1;
    side_join();
    side_start(SIDE_FAB_RESET_END);
    core_served();
    side_join();
    #(fab_skew);
    ahb_read_check(ID_ADDRESS, ID_VALUE, 1'b0, {what, ", first access"});
  endtask

  task automatic test_resets();
    int steps;
    longint start;
    logic [31:0] value;

    // the first access after the resets at minimum length that started the run
    ahb_read_check(CONTROL_ADDRESS, 32'h0, 1'b0, "first access after the starting resets");
    for (int index = 0; index < 256; index++) begin
      weight_image[index / 128][48 + (index / 8) % 16][index % 8] = random_next();
      batch_add(1'b1, weight_address(index / 128, 3, (index / 8) % 16, index % 8),
                weight_image[index / 128][48 + (index / 8) % 16][index % 8], "set 3 load");
    end
    batch_flush();
    write_network(0, "network of set 0");
    start_engine(0, "enable on set 0");

    // core reset in mid-traffic: one event in flight, one arriving
    begin_segment();
    send_events(3, 0, 0, "before core reset");
    drain(LATENCY_LIMIT + 100);
    send_event(6, 6, 0, 0, "in flight at core reset", SLOT_CYCLES, 1, 1'b0);
    side_event(9, 5, 0, 0, "arriving at core reset", SLOT_CYCLES, 1, 1'b0, 25, 40);
    core_ticks(120);
    core_rst_n = 1'b0;
    #16.0;
    core_rst_n = 1'b1;
    side_join();
    check_reset_values("after core reset in mid-traffic");
    start_engine(0, "enable after core reset");
    send_events(4, 0, 0, "after core reset");
    drain(LATENCY_LIMIT + 100);
    check_counters(events_since_reset, 0, stub_drops, -1, "after core reset in mid-traffic");

    // fabric reset in each cycle of a write, with events running
    ahb_acquire();
    ahb_requests.delete();
    ahb_requests.push_back(ahb_request(1'b1, shift_address(3, 0), shift_a_image[3]));
    ahb_run();
    steps = ahb_results[0].waits + 3;
    ahb_release();
    begin_segment();
    side_traffic(0, 0, "under fabric resets", SLOT_CYCLES, 1'b1, 0);
    for (int step = 0; step <= steps; step++) begin
      fab_reset_in_transfer(step, 1'b1);
      fab_reset_in_transfer(step, 1'b0);
    end
    side_stop = 1'b1;
    side_join();
    drain(LATENCY_LIMIT + 100);

    // a transfer on the third edge after the pin rises is not taken
    value = different(shift_a_image[3]);
    ahb_acquire();
    fab_tick();
    fab_rst_n = 1'b0;
    #12.0;
    fab_rst_n = 1'b1;
    repeat (2) @(posedge fab_clk);
    #(fab_skew);
    ahb_requests.delete();
    ahb_requests.push_back(ahb_request(1'b1, shift_address(3, 0), value));
    ahb_requests.push_back(ahb_request(1'b0, shift_address(3, 0), 32'h0));
    ahb_run();
    if (ahb_results[0].error || ahb_results[1].error) fail("transfers on the third and fourth edges after a fabric reset got ERROR");
    if (ahb_results[1].data !== shift_a_image[3]) begin
      fail($sformatf("write on the third edge after a fabric reset was taken: read %08h, old %08h", ahb_results[1].data,
                     shift_a_image[3]));
    end
    ahb_release();

    // core reset in each core cycle of a weight write
    start = core_cycle;
    ahb_write_check(weight_address(0, 3, 15, 0), weight_image[0][63][0], 1'b0, "weight write");
    steps = int'(core_cycle - start) + 4;
    for (int step = 0; step <= steps; step++) core_reset_in_transfer(step);

    // both resets
    both_resets(0.0, 0.0, "both resets together");
    both_resets(0.0, 4.0, "both resets ending together");
    both_resets(6.0, 0.0, "core reset starting inside the fabric reset");
    both_resets(0.0, 2.5 * fab_period, "fabric reset late in the core reset");
    check_reset_values("after both resets");
    start_engine(0, "enable after both resets");
    begin_segment();
    send_events(5, 0, 0, "after both resets");
    drain(LATENCY_LIMIT + 100);
    check_counters(events_since_reset, 0, stub_drops, -1, "after both resets");

    // core reset of the model inside its traffic
    play_case("resets_core");
  endtask

  // second process
  // Work that runs beside the main sequence is handed to this process through side_busy. The bench
  // holds no fork, because Verilator 5.046 under coverage splits a large process between a fork's
  // declaration and its use and the C++ no longer compiles.
  typedef enum int {
    SIDE_FAB_RESET_END,
    SIDE_FAB_RESET_PULSE,
    SIDE_EVENT,
    SIDE_TRAFFIC,
    SIDE_HELD_WRITES
  } side_job_t;

  side_job_t side_job;
  bit side_busy = 1'b0;
  bit side_stop;
  real side_delay;
  int side_barrel;
  int side_endcap;
  int side_set_main;
  int side_set_alt;
  string side_origin;
  int side_slot_cycles;
  int side_late_window;
  bit side_expect_output;
  int side_gap_low;
  int side_gap_high;
  bit side_until_stop;
  int side_count;

  task automatic side_start(side_job_t job);
    if (side_busy) fail($sformatf("side job %s started while %s runs", job.name(), side_job.name()));
    wait (!side_busy);
    side_job = job;
    side_busy = 1'b1;
  endtask

  task automatic side_join();
    wait (!side_busy);
  endtask

  task automatic side_event(int barrel_stubs, int endcap_stubs, int set_main, int set_alt, string origin,
                            int slot_cycles = SLOT_CYCLES, int late_window = 64, bit expect_output = 1'b1,
                            int gap_low = 1, int gap_high = 3);
    side_barrel = barrel_stubs;
    side_endcap = endcap_stubs;
    side_set_main = set_main;
    side_set_alt = set_alt;
    side_origin = origin;
    side_slot_cycles = slot_cycles;
    side_late_window = late_window;
    side_expect_output = expect_output;
    side_gap_low = gap_low;
    side_gap_high = gap_high;
    side_start(SIDE_EVENT);
  endtask

  // events until side_stop rises, with until_stop, then count more
  task automatic side_traffic(int set_main, int set_alt, string origin, int slot_cycles, bit until_stop, int count);
    side_set_main = set_main;
    side_set_alt = set_alt;
    side_origin = origin;
    side_slot_cycles = slot_cycles;
    side_until_stop = until_stop;
    side_count = count;
    side_stop = 1'b0;
    side_start(SIDE_TRAFFIC);
  endtask

  initial begin
    forever begin
      wait (side_busy);
      case (side_job)
        SIDE_FAB_RESET_END: fab_reset_end();
        SIDE_FAB_RESET_PULSE: begin
          #(side_delay);
          fab_rst_n = 1'b0;
          #12.0;
          fab_rst_n = 1'b1;
        end
        SIDE_EVENT: send_event(side_barrel, side_endcap, side_set_main, side_set_alt, side_origin, side_slot_cycles,
                               side_late_window, side_expect_output, side_gap_low, side_gap_high);
        SIDE_TRAFFIC: begin
          while (side_until_stop && !side_stop) send_events(1, side_set_main, side_set_alt, side_origin, side_slot_cycles);
          send_events(side_count, side_set_main, side_set_alt, side_origin, side_slot_cycles);
        end
        SIDE_HELD_WRITES: begin
          wait (case_playing || case_done);
          while (case_playing) begin
            held_write(0, 1'b0, "write around the set switch");
            held_write(1, 1'b0, "write around the set switch");
          end
        end
        default: fail($sformatf("side job %0d unknown", side_job));
      endcase
      side_busy = 1'b0;
    end
  end

  // model cases
  task automatic play_cases(string names[$]);
    foreach (names[index]) play_case(names[index]);
  endtask

  initial begin
    wait (settings_read);
    wait (core_reset_took && fab_reset_took);
    monitors_on = 1'b1;
  end

  initial begin
    int seed;
    error_count = 0;
    core_cycle = 0;
    monitors_on = 1'b0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_reset_took = 1'b0;
    fab_low_edges = 0;
    fab_high_edges = 0;
    fab_reset_took = 1'b0;
    expected_q.delete();
    stim_applied = 0;
    alt_mode = 1'b0;
    head_late = 1'b0;
    previous_output = -1;
    longest_interval = 0;
    longest_latency = 0;
    outputs_seen = 0;
    events_since_reset = 0;
    event_number = 0;
    stub_drops = 0;
    ahb_data_phase = 1'b0;
    ahb_data_read = 1'b0;
    ahb_error_first = 1'b0;
    ahb_waits = 0;
    ahb_next_ticket = 0;
    ahb_serving = 0;
    held_refused = 0;
    held_taken = 0;
    case_playing = 1'b0;
    case_done = 1'b0;
    for (int index = 0; index < 512; index++) template_known[index / 2][index % 2] = 1'b0;
    for (int index = 0; index < 1024; index++) weight_known[index / 512][(index / 8) % 64][index % 8] = 1'b0;
    for (int set = 0; set < 5; set++) begin
      set_score[set] = 0;
      set_pt[set] = 0;
    end
    for (int set = 0; set < 4; set++) begin
      shift_a_image[set] = 32'h0;
      shift_b_image[set] = 32'h0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.998;
    if (!$value$plusargs("fab_period_ns=%f", fab_period)) fab_period = 4.0;
    if (!$value$plusargs("fab_phase_ns=%f", fab_phase)) fab_phase = 1.37;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    core_skew = 0.2 * core_period;
    fab_skew = 0.25 * fab_period;
    fab_margin = 0.1;
    fab_last_rise = -100.0;
    case (test_name)
      "workload": watchdog_ns = 200_000.0;
      "latency": watchdog_ns = 200_000.0;
      "random": watchdog_ns = 200_000.0;
      "pairing": watchdog_ns = 200_000.0;
      "ahb": watchdog_ns = 400_000.0;
      "resets": watchdog_ns = 300_000.0;
      default: watchdog_ns = 1000.0;
    endcase
    $display("test %s, core_clk %0.4f ns, fab_clk %0.4f ns, fab phase %0.3f ns, seed %0d", test_name, core_period,
             fab_period, fab_phase, seed);

    core_clk = 1'b0;
    fab_clk = 1'b0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    streams_idle();
    ahb_drive_idle();
    ahb_hwdata = 32'h0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'h0;

    settings_read = 1'b1;

    // both resets at their minimum lengths from the start
    #12.0;
    fab_rst_n = 1'b1;
    #4.0;
    core_rst_n = 1'b1;
    side_start(SIDE_FAB_RESET_END);
    core_served();
    side_join();
    #(fab_skew);

    // only the resets test starts at the first cycle that the interface allows
    if (test_name != "resets") fab_ticks(8);
    make_networks();
    case (test_name)
      "workload": begin
        play_case("workload");
        if (outputs_seen < 2) fail("workload: fewer than two outputs, so no interval was measured");
        $display("FIGURE interval_cycles %0d", longest_interval);
      end
      "latency": begin
        play_cases('{"latency_worst", "latency_one_group", "latency_spacing", "latency_late3"});
        $display("FIGURE latency_cycles %0d", longest_latency);
      end
      "random": begin
        play_cases('{"random_a", "random_b", "saturation"});
        test_gather();
        test_gather_order();
      end
      "pairing": begin
        play_cases('{"pairing_missing_last", "pairing_skew", "pairing_reset_neighbour", "pairing_idle_after_reset",
                    "pairing_early_next"});
        test_streams();
      end
      "ahb": test_ahb();
      "resets": test_resets();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
