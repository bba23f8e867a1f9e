module rbi_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int CONFIG_WORDS = 16;
  localparam int LOAD_LINES = 16384;
  localparam int SITE_LINES = 32768;
  localparam int POS_LINES = 32768;
  localparam int STATE_LINES = 8192;
  localparam int STEPS = 32;
  localparam int BODIES = 256;
  localparam int SITES_MAX = 12;                // four a lane at three lanes
  localparam int ERRORS_MAX = 5;
  localparam real WATCHDOG_NS = 4.0e6;
  localparam int APB_TIMEOUT = 300;             // apb_clk cycles in one transfer
  localparam longint RECORD_TIMEOUT = 6000;     // clk cycles without a position record
  localparam int BUSY_POLLS = 400;
  localparam int BODY_CYCLES = 20;              // one body every 20 cycles at four sites a lane

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_BODY_COUNT = 16'h000C;
  localparam logic [15:0] ADDR_STEP_COUNT = 16'h0010;
  localparam logic [15:0] BASE_ORIENTATION = 16'h4000;
  localparam logic [15:0] BASE_MOMENTUM = 16'h5000;
  localparam logic [15:0] BASE_POSITION = 16'h6000;
  localparam logic [15:0] BASE_VELOCITY = 16'h7000;
  localparam logic [15:0] BASE_FRAMES = 16'h8000;
  localparam logic [15:0] BASE_TYPES = 16'h9000;
  localparam logic [31:0] ID_VALUE = 32'h5242_4901;
  localparam logic [31:0] CONTROL_STEP = 32'h1;
  localparam logic [31:0] CONTROL_REBUILD = 32'h2;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_SITE_ERR = 32'h2;
  localparam logic [31:0] STATUS_ANGLE_ERR = 32'h4;

  // RESETS
  localparam real RESET_NS = 60.0;              // minimum length of either reset
  localparam int CORE_QUIET_EDGE = 3;           // site_ready and pos_valid low after this clk edge of rst_n low
  localparam int APB_QUIET_EDGE = 3;            // two synchronizer flops, then the synchronous reset
  localparam int APB_KNOWS_NS = 40;             // a core reset has crossed to the APB side by then
  localparam longint EDGE_GUARD_PS = 20;

  // OUTCOMES
  localparam int OKAY = 0;
  localparam int SLVERR = 1;
  localparam int DROPPED = 2;

  // STREAM MODES
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_BURST = 3;

  // ACTIONS DURING A STEP
  localparam int ACTION_NONE = 0;
  localparam int ACTION_BUSY_ACCESS = 1;

  // PORTS
  localparam logic RESET_START = 1'b0;          // both resets asserted from time 0
  localparam logic POS_READY_START = 1'b0;
  localparam logic SCAN_EN_START = 1'b0;
  localparam int CHAINS = 8;

`include "tb/rbi_ports.svh"

  // RUN SETTINGS
  string test_name = "";
  string case_name = "";
  string case_other = "";
  string case_wide = "";
  int seed = 1;
  real period_ns = 0.943;
  longint period_ps = 943;
  longint clock_low_ps = 472;
  longint apb_phase_ps = 0;
  int error_count = 0;
  bit verbose = 1'b0;
  bit finished = 1'b0;

  // RANDOM STREAMS
  logic [31:0] main_random = 32'h1;
  logic [31:0] core_random = 32'h2;

  function automatic logic [31:0] shuffle_bits(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] main_next();
    main_random = shuffle_bits(main_random);
    return main_random;
  endfunction

  function automatic logic [31:0] core_next();
    core_random = shuffle_bits(core_random);
    return core_random;
  endfunction

  function automatic int main_below(input int limit);
    return int'(main_next() % limit);
  endfunction

  function automatic bit core_chance(input int percent);
    return int'(core_next() % 100) < percent;
  endfunction

  // REPORTING
  longint cycle = 0;

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
      $finish;
    end
  endtask

  task automatic fail(input string message);
    if (finished)
      return;
    error_count++;
    $display("BENCH FAIL %s: cycle %0d, %0.3f ns: %s", test_name, cycle, $realtime, message);
    if (error_count >= ERRORS_MAX)
      finish_run();
  endtask

  // $finish lets the calling process run on to its next wait, so the caller
  // stops here.
  task automatic fatal(input string message);
    fail(message);
    finish_run();
    wait (!finished);
  endtask

  // The time goes through a real variable first, because in an
  // expression our Verilator (5.046) takes $realtime as whole time units.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // CLOCKS
  task automatic run_core_clock();
    forever begin
      #((period_ps - clock_low_ps) / 1000.0) clk = 1'b0;
      #(clock_low_ps / 1000.0) clk = 1'b1;
    end
  endtask

  // The first rising edge of clk is at clock_low_ps, then one every period_ps.
  task automatic start_core_clock();
    clk = 1'b0;
    #(clock_low_ps / 1000.0) clk = 1'b1;
    run_core_clock();
  endtask

  task automatic start_apb_clock();
    apb_clk = 1'b0;
    #(apb_phase_ps / 1000.0) apb_clk = 1'b1;
    forever begin
      #5.0 apb_clk = 1'b0;
      #5.0 apb_clk = 1'b1;
    end
  endtask

  task automatic watchdog();
    #(WATCHDOG_NS);
    fatal("watchdog: the run did not end");
  endtask

  // A reset edge must not fall on a clock edge, where the order against the
  // synchronizer flop would be a simulator choice.
  function automatic bit near_edge(input longint time_ps);
    longint core_phase;
    longint apb_phase;
    core_phase = time_ps % period_ps;
    if (core_phase < EDGE_GUARD_PS || core_phase > period_ps - EDGE_GUARD_PS)
      return 1'b1;
    if (core_phase > clock_low_ps - EDGE_GUARD_PS && core_phase < clock_low_ps + EDGE_GUARD_PS)
      return 1'b1;
    apb_phase = (time_ps + 10000 * 1000 - apb_phase_ps) % 5000;
    return apb_phase < EDGE_GUARD_PS || apb_phase > 5000 - EDGE_GUARD_PS;
  endfunction

  function automatic longint safe_reset_start(input longint time_ps);
    longint start;
    start = time_ps;
    while (near_edge(start) || near_edge(start + longint'(RESET_NS * 1000.0)))
      start += 7;
    return start;
  endfunction

  function automatic longint core_edge_after(input longint time_ps);
    longint edges;
    edges = (time_ps - clock_low_ps + period_ps - 1) / period_ps;
    return clock_low_ps + edges * period_ps;
  endfunction

  task automatic wait_until_ps(input longint time_ps);
    longint now;
    now = now_ps();
    if (time_ps > now)
      #((time_ps - now) / 1000.0);
  endtask

  // CORE SIDE STATE
  int core_low_edges = 0;           // clk rising edges with rst_n low
  bit core_armed = 1'b0;            // a core reset has acted
  bit core_quiet = 1'b0;            // a core reset abandoned the step window
  bit step_window = 1'b0;           // a step may be running
  bit step_rebuild = 1'b0;
  bit dummy_sites = 1'b0;           // offer junk site records while no normal step runs
  bit empty_steps = 1'b0;           // steps of no bodies may start at any time
  int core_high_edges = 0;          // clk rising edges since rst_n rose

  int site_index = 0;
  int site_limit = 0;
  bit site_offer = 1'b0;
  int site_percent = 100;
  int site_stall_at = -1;
  int site_stall_length = 0;
  int site_stall_left = 0;
  int corrupt_index = -1;
  bit extra_wanted = 1'b0;          // offer one record beyond what the step takes
  bit extra_taken = 1'b0;
  logic [7:0] extra_body = '0;
  logic [7:0] corrupt_body = '0;

  int pos_index = 0;
  int pos_limit = 0;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  bit pos_hold = 1'b0;
  int pos_hold_at = -1;
  int pos_stall_at = -1;
  int pos_stall_length = 0;
  int pos_stall_left = 0;
  int burst_left = 0;
  bit burst_value = 1'b1;
  bit hold_expected = 1'b0;
  logic [111:0] held_data = '0;
  longint last_progress = 0;

  longint taken_cycle [POS_LINES];
  logic [111:0] expect_pos [POS_LINES];
  logic [199:0] sites [SITE_LINES];
  logic [7:0] expect_body [POS_LINES];
  logic [7:0] expect_site [POS_LINES];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    core_high_edges <= !rst_n ? 0 : (core_high_edges < 1000 ? core_high_edges + 1 : core_high_edges);
  end

  // Every core-side input changes on the falling edge, and every output is
  // sampled there, so a handshake is decided half a cycle before its edge.
  always @(negedge clk) begin : core_side
    logic next_ready;
    logic taken;
    logic [199:0] record;
    logic closed;

    if (core_low_edges >= CORE_QUIET_EDGE) begin
      core_quiet = 1'b1;
      if (apb_armed)
        core_armed = 1'b1;
    end
    closed = !step_window || core_quiet;

    // PORT RULES
    if (core_armed) begin
      if ($isunknown({site_ready, pos_valid}))
        fail("site_ready or pos_valid unknown");
      if (closed && site_ready && !(empty_steps && (rst_n ? core_high_edges > 2 : core_low_edges < CORE_QUIET_EDGE)))
        fail(core_low_edges > 0 ? $sformatf("site_ready high %0d clk edges into a core reset", core_low_edges) :
                                  "site_ready high while no step runs");
      if (closed && pos_valid)
        fail(core_low_edges > 0 ? $sformatf("pos_valid high %0d clk edges into a core reset", core_low_edges) :
                                  $sformatf("pos_valid high while no step runs (record %h)", pos_data));
      if (!closed && step_rebuild && site_ready)
        fail("site_ready high during a rebuild step");
      if (hold_expected && rst_n && core_low_edges == 0 && (!pos_valid || pos_data !== held_data))
        fail($sformatf("position record %h withdrawn or changed before it was taken (now valid %b, %h)",
                       held_data, pos_valid, pos_data));
      if (!closed && pos_valid && pos_index >= pos_limit)
        fail($sformatf("position record %h beyond the %0d the step sends", pos_data, pos_limit));
    end

    // POSITION SINK
    if (pos_hold || (pos_hold_at >= 0 && pos_index >= pos_hold_at)) begin
      next_ready = 1'b0;
    end else if (pos_stall_left > 0) begin
      next_ready = 1'b0;
      pos_stall_left--;
    end else if (pos_stall_at >= 0 && pos_index >= pos_stall_at) begin
      next_ready = 1'b0;
      pos_stall_left = pos_stall_length - 1;
      pos_stall_at = -1;
    end else begin
      case (ready_mode)
        READY_RANDOM: next_ready = core_chance(ready_percent);
        READY_TOGGLE: next_ready = !pos_ready;
        READY_BURST: begin
          if (burst_left == 0) begin
            burst_value = core_chance(50);
            burst_left = 1 + int'(core_next() % 40);
          end
          burst_left--;
          next_ready = burst_value;
        end
        default: next_ready = 1'b1;
      endcase
    end
    taken = pos_valid && next_ready;
    if (taken && core_armed && !closed && pos_index < pos_limit) begin
      if (pos_data !== expect_pos[pos_index])
        fail($sformatf("position record %0d: got %h, expected %h (body %0d site %0d)", pos_index, pos_data,
                       expect_pos[pos_index], expect_body[pos_index], expect_site[pos_index]));
      if (pos_data[111:96] !== {expect_site[pos_index], expect_body[pos_index]})
        fail($sformatf("position record %0d: site and body fields %h, expected site %0d of body %0d", pos_index,
                       pos_data[111:96], expect_site[pos_index], expect_body[pos_index]));
      taken_cycle[pos_index] = cycle;
      pos_index++;
      last_progress = cycle;
    end
    hold_expected = pos_valid && !next_ready;
    held_data = pos_data;
    pos_ready = next_ready;

    // SITE SOURCE
    if (site_stall_left > 0) begin
      site_stall_left--;
    end else if (!site_offer && site_index < site_limit) begin
      if (site_stall_at >= 0 && site_index >= site_stall_at) begin
        site_stall_left = site_stall_length;
        site_stall_at = -1;
      end else if (core_chance(site_percent)) begin
        site_offer = 1'b1;
      end
    end
    record = {core_next(), core_next(), core_next(), core_next(), core_next(), core_next(), core_next()[7:0]};
    if (site_offer) begin
      record = sites[site_index];
      if (site_index == corrupt_index)
        record[199:192] = corrupt_body;
      site_valid = 1'b1;
    end else if (extra_wanted && !closed && !step_rebuild && site_limit > 0 && site_index == site_limit) begin
      record[199:192] = extra_body;
      site_valid = 1'b1;
      if (site_ready) begin
        extra_wanted = 1'b0;
        extra_taken = 1'b1;
      end
    end else begin
      site_valid = dummy_sites && !empty_steps && (closed || step_rebuild) && core_chance(50);
    end
    site_data = record;
    if (site_offer && site_ready) begin
      site_offer = 1'b0;
      site_index++;
      last_progress = cycle;
    end
    scan_in = core_next()[7:0];
  end

  // APB SIDE STATE
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  bit apb_armed = 1'b0;
  bit apb_claimed = 1'b0;          // the master is inside a transfer, or waiting to start one
  int transfer_edges = 0;          // apb_clk edges of the last transfer, setup to end
  longint transfer_setup_ps = 0;
  longint transfer_end_ps = 0;

  always @(posedge apb_clk) begin
    apb_low_edges <= apb_rst_n ? 0 : apb_low_edges + 1;
    apb_high_edges <= !apb_rst_n ? 0 : (apb_high_edges < 1000 ? apb_high_edges + 1 : apb_high_edges);
  end

  always @(negedge apb_clk) begin : apb_side
    if (apb_low_edges >= APB_QUIET_EDGE)
      apb_armed = 1'b1;
    if (apb_armed && ((!apb_rst_n && apb_low_edges >= APB_QUIET_EDGE) || (apb_rst_n && apb_high_edges <= 2))) begin
      if (apb_ready !== 1'b0 || apb_slverr !== 1'b0 || apb_rdata !== 32'h0)
        fail($sformatf("APB outputs not 0 in an APB reset: ready %b slverr %b rdata %h", apb_ready, apb_slverr,
                       apb_rdata));
    end
    if (apb_armed && apb_rst_n && $isunknown(apb_ready))
      fail("apb_ready unknown");
  end

  task automatic apb_idle();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = main_next()[0];
    apb_addr = main_next()[15:0];
    apb_wdata = main_next();
  endtask

  // Transfers run in one process, which callers hand their requests to, so
  // that the master is built once and not at every call.
  logic request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  bit request_immediate = 1'b0;
  int requests = 0;
  int requests_served = 0;
  logic [31:0] response_data = '0;
  int response_outcome = DROPPED;

  task automatic apb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                              input bit immediate, output logic [31:0] rdata, output int outcome);
    if (apb_claimed)
      fatal($sformatf("transfer to %h requested while another is outstanding", address));
    apb_claimed = 1'b1;
    request_write = write;
    request_address = address;
    request_data = data;
    request_immediate = immediate;
    requests++;
    wait (requests_served == requests);
    rdata = response_data;
    outcome = response_outcome;
  endtask

  initial begin : apb_master
    forever begin
      wait (requests != requests_served);
      apb_execute(request_write, request_address, request_data, request_immediate, response_data, response_outcome);
      apb_claimed = 1'b0;
      requests_served = requests;
    end
  end

  // One transfer. With immediate set, the setup phase is driven at once (the
  // caller is at a safe time), else at the next falling edge of apb_clk.
  task automatic apb_execute(input logic write, input logic [15:0] address, input logic [31:0] data,
                             input bit immediate, output logic [31:0] rdata, output int outcome);
    int waits;
    logic error;
    rdata = '0;
    outcome = DROPPED;
    error = 1'b0;
    if (!immediate || !apb_rst_n)
      @(negedge apb_clk);
    while (!apb_rst_n)
      @(negedge apb_clk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : main_next();
    @(posedge apb_clk);
    transfer_setup_ps = now_ps();
    transfer_edges = 1;
    @(negedge apb_clk);
    if (!apb_rst_n) begin
      apb_idle();
      return;
    end
    if (apb_ready === 1'b1)
      fail($sformatf("APB transfer to %h ends without a wait state", address));
    apb_enable = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_clk);
      transfer_edges++;
      if (!apb_rst_n) begin
        apb_idle();
        return;
      end
      if (apb_ready === 1'b1)
        break;
      if ($isunknown(apb_ready))
        fail($sformatf("apb_ready unknown in a transfer to %h", address));
      waits++;
      if (waits > APB_TIMEOUT)
        fatal($sformatf("APB transfer to %h did not end in %0d cycles", address, APB_TIMEOUT));
    end
    rdata = apb_rdata;
    error = apb_slverr;
    @(posedge apb_clk);
    transfer_end_ps = now_ps();
    if (!apb_rst_n) begin
      apb_idle();
      return;
    end
    if ($isunknown(error))
      fail($sformatf("apb_slverr unknown at the end of a transfer to %h", address));
    outcome = error ? SLVERR : OKAY;
    if (verbose)
      $display("%0.3f ns: APB %s %h %h %s", $realtime, write ? "write" : "read", address, write ? data : rdata,
               outcome_name(outcome));
    if (outcome == OKAY && !write && $isunknown(rdata))
      fail($sformatf("read of %h returned unknown bits %h", address, rdata));
    #1.0;
    apb_idle();
  endtask

  function automatic string outcome_name(input int outcome);
    case (outcome)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      default: return "dropped";
    endcase
  endfunction

  function automatic string reset_name(input int kind);
    case (kind)
      0: return "core";
      1: return "APB";
      default: return "both";
    endcase
  endfunction

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output int outcome);
    apb_transfer(1'b0, address, '0, 1'b0, data, outcome);
  endtask

  // Checked transfers also go through one process: a check names the outcome
  // it expects and, for an OKAY read, the data under a mask.
  localparam int CHECK_OUTCOME = 0;
  localparam int CHECK_DATA = 1;
  int check_kind = CHECK_OUTCOME;
  logic check_write = 1'b0;
  logic [15:0] check_address = '0;
  logic [31:0] check_data = '0;
  logic [31:0] check_mask = '0;
  int check_outcome = OKAY;
  string check_what = "";
  int checks = 0;
  int checks_served = 0;
  logic [31:0] check_result = '0;

  task automatic apb_check(input int kind, input logic write, input logic [15:0] address, input logic [31:0] data,
                           input logic [31:0] mask, input int expected, input string what,
                           output logic [31:0] result);
    check_kind = kind;
    check_write = write;
    check_address = address;
    check_data = data;
    check_mask = mask;
    check_outcome = expected;
    check_what = what;
    checks++;
    wait (checks_served == checks);
    result = check_result;
  endtask

  initial begin : apb_checker
    logic [31:0] data;
    int outcome;
    forever begin
      wait (checks != checks_served);
      apb_transfer(check_write, check_address, check_write ? check_data : '0, 1'b0, data, outcome);
      if (outcome != check_outcome)
        fail($sformatf("%s: %s %h ended %s, expected %s", check_what, check_write ? "write to" : "read of",
                       check_address, outcome_name(outcome), outcome_name(check_outcome)));
      else if (check_kind == CHECK_DATA && (data & check_mask) !== (check_data & check_mask))
        fail($sformatf("%s: read of %h gave %h, expected %h (mask %h)", check_what, check_address, data,
                       check_data, check_mask));
      check_result = data;
      checks_served = checks;
    end
  end

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input int expected,
                              input string what);
    logic [31:0] unused;
    apb_check(CHECK_OUTCOME, 1'b1, address, data, '0, expected, what, unused);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] unused;
    apb_check(CHECK_DATA, 1'b0, address, expected, mask, OKAY, what, unused);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data, input string what);
    apb_check(CHECK_OUTCOME, 1'b0, address, '0, '0, OKAY, what, data);
  endtask

  task automatic read_error(input logic [15:0] address, input string what);
    logic [31:0] unused;
    apb_check(CHECK_OUTCOME, 1'b0, address, '0, '0, SLVERR, what, unused);
  endtask

  // SHADOW OF MEMORY WORDS
  logic [31:0] shadow [int];
  bit state_word [int];

  function automatic bit memory_address(input logic [15:0] address);
    return (address >= 16'h4000 && address <= 16'h7FFF) || (address >= 16'h8000 && address <= 16'h87FF) ||
           (address >= 16'h9000 && address <= 16'h93FF);
  endfunction

  task automatic write_memory(input logic [15:0] address, input logic [31:0] data, input string what);
    write_expect(address, data, OKAY, what);
    shadow[int'({address[15:2], 2'b00})] = data;
  endtask

  // CASE DATA
  logic [31:0] case_config [CONFIG_WORDS];
  logic [47:0] case_load [LOAD_LINES];
  logic [47:0] case_state [STATE_LINES];
  int case_bodies = 0;
  int case_steps = 0;
  logic [31:0] case_kinds = '0;
  int load_lines = 0;
  int site_lines = 0;
  int pos_lines = 0;
  int state_lines = 0;
  logic [31:0] case_status = '0;
  int case_lanes = 0;
  bit case_measured = 1'b0;
  int body_sites [BODIES];
  int body_type [BODIES];
  int step_site_start [STEPS];
  int step_site_end [STEPS];
  int step_pos_start [STEPS];
  int step_pos_end [STEPS];
  logic [31:0] loaded [int];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_case(input string name);
    string directory;
    int position;
    int need;
    int normal_steps;
    int last_normal;
    int type_entry;
    logic [31:0] type_word;
    logic [31:0] body_word;
    directory = {"tests/cases/", name};
    foreach (case_config[i])
      case_config[i] = '0;
    if (!file_exists({directory, "/config.hex"}))
      fatal($sformatf("vector set %s is missing (%s/config.hex)", name, directory));
    $readmemh({directory, "/config.hex"}, case_config);
    case_bodies = int'(case_config[0]);
    case_steps = int'(case_config[1]);
    case_kinds = case_config[2];
    load_lines = int'(case_config[3]);
    site_lines = int'(case_config[4]);
    pos_lines = int'(case_config[5]);
    state_lines = int'(case_config[6]);
    case_status = case_config[7];
    case_lanes = int'(case_config[8]);
    case_measured = case_config[9][0];
    if (case_bodies < 1 || case_bodies > BODIES || case_steps < 1 || case_steps > STEPS ||
        load_lines > LOAD_LINES || site_lines > SITE_LINES || pos_lines > POS_LINES || state_lines > STATE_LINES)
      fatal($sformatf("vector set %s: config out of the bench's range (%0d bodies, %0d steps, %0d %0d %0d %0d lines)",
                      name, case_bodies, case_steps, load_lines, site_lines, pos_lines, state_lines));
    foreach (case_load[i])
      case_load[i] = '0;
    foreach (case_state[i])
      case_state[i] = '0;
    if (!file_exists({directory, "/load.hex"}) || !file_exists({directory, "/expect_pos.hex"}) ||
        !file_exists({directory, "/expect_state.hex"}))
      fatal($sformatf("vector set %s is incomplete", name));
    $readmemh({directory, "/load.hex"}, case_load);
    $readmemh({directory, "/expect_pos.hex"}, expect_pos);
    $readmemh({directory, "/expect_state.hex"}, case_state);
    if (site_lines > 0) begin
      if (!file_exists({directory, "/sites.hex"}))
        fatal($sformatf("vector set %s has no sites.hex", name));
      $readmemh({directory, "/sites.hex"}, sites);
    end

    // body types and site counts from the load
    loaded.delete();
    for (int i = 0; i < load_lines; i++)
      loaded[int'(case_load[i][47:32])] = case_load[i][31:0];
    need = 0;
    for (int body = 0; body < case_bodies; body++) begin
      if (!loaded.exists(int'(BASE_POSITION) + 16 * body + 12))
        fatal($sformatf("vector set %s does not load the type word of body %0d", name, body));
      body_word = loaded[int'(BASE_POSITION) + 16 * body + 12];
      body_type[body] = int'(body_word[4:0]);
      type_entry = int'(BASE_TYPES) + 8 * (4 * body_type[body]) + 4;
      if (!loaded.exists(type_entry))
        fatal($sformatf("vector set %s does not load type %0d", name, body_type[body]));
      type_word = loaded[type_entry];
      body_sites[body] = int'(type_word[3:0]);
      if (body_sites[body] < 1 || body_sites[body] > SITES_MAX)
        fatal($sformatf("vector set %s: body %0d has %0d sites", name, body, body_sites[body]));
      need += body_sites[body];
    end

    // records of each step
    normal_steps = 0;
    last_normal = -1;
    for (int step = 0; step < case_steps; step++) begin
      step_site_start[step] = normal_steps * need;
      step_site_end[step] = case_kinds[step] ? step_site_start[step] : step_site_start[step] + need;
      step_pos_start[step] = step * need;
      step_pos_end[step] = (step + 1) * need;
      if (!case_kinds[step]) begin
        normal_steps++;
        last_normal = step;
      end
    end
    if (site_lines > normal_steps * need && last_normal >= 0) begin
      $display("note: %s sends %0d site records beyond what its steps take, in its last normal step", name,
               site_lines - normal_steps * need);
      step_site_end[last_normal] = site_lines;
    end else if (site_lines != normal_steps * need) begin
      fatal($sformatf("vector set %s: %0d site records for %0d normal steps of %0d", name, site_lines, normal_steps,
                      need));
    end
    if (pos_lines != case_steps * need)
      fatal($sformatf("vector set %s: %0d position records for %0d steps of %0d", name, pos_lines, case_steps,
                      need));
    position = 0;
    for (int step = 0; step < case_steps; step++)
      for (int body = 0; body < case_bodies; body++)
        for (int site = 0; site < body_sites[body]; site++) begin
          expect_body[position] = 8'(body);
          expect_site[position] = 8'(site);
          if (expect_pos[position][111:96] !== {8'(site), 8'(body)})
            fatal($sformatf("vector set %s: position record %0d is %h, not site %0d of body %0d", name, position,
                            expect_pos[position], site, body));
          position++;
        end
    state_word.delete();
    for (int i = 0; i < state_lines; i++)
      state_word[int'(case_state[i][47:32])] = 1'b1;
    $display("case %s: %0d bodies, %0d steps (kinds %b), %0d site records, %0d position records, made for %0d lanes",
             name, case_bodies, case_steps, case_kinds[STEPS-1:0], site_lines, pos_lines, case_lanes);
  endtask

  function automatic bit load_addresses_distinct();
    bit seen [int];
    for (int i = 0; i < load_lines; i++) begin
      if (seen.exists(int'(case_load[i][47:32])))
        return 1'b0;
      seen[int'(case_load[i][47:32])] = 1'b1;
    end
    return 1'b1;
  endfunction

  task automatic shuffle_order(inout int order [$], input int count);
    int other;
    int temporary;
    order.delete();
    for (int i = 0; i < count; i++)
      order.push_back(i);
    for (int i = count - 1; i > 0; i--) begin
      other = main_below(i + 1);
      temporary = order[i];
      order[i] = order[other];
      order[other] = temporary;
    end
  endtask

  // The load may go in any order, since every partial write leaves the other
  // words of its entry intact.
  task automatic load_state(input bit shuffled);
    int order [$];
    if (shuffled && !load_addresses_distinct()) begin
      $display("note: the load writes an address twice, so it goes in order");
      shuffled = 1'b0;
    end
    if (shuffled)
      shuffle_order(order, load_lines);
    for (int i = 0; i < load_lines; i++) begin
      int line;
      line = shuffled ? order[i] : i;
      write_memory(case_load[line][47:32], case_load[line][31:0], $sformatf("load line %0d", line));
    end
  endtask

  // A sampled checkpoint reads every word of every eighth body and of the
  // last one, to keep the long workload run short.
  bit sampled = 1'b0;
  bit skip_checkpoint = 1'b0;

  task automatic checkpoint(input bit shuffled);
    int order [$];
    int words;
    if (shuffled)
      shuffle_order(order, state_lines);
    words = 0;
    for (int i = 0; i < state_lines; i++) begin
      int line;
      int body;
      line = shuffled ? order[i] : i;
      body = int'(case_state[line][43:36]);
      if (sampled && body % 8 != 0 && body != case_bodies - 1)
        continue;
      words++;
      read_expect(case_state[line][47:32], case_state[line][31:0], '1, $sformatf("checkpoint line %0d", line));
      shadow[int'(case_state[line][47:32])] = case_state[line][31:0];
    end
    if (sampled)
      $display("checkpoint: %0d of %0d words read", words, state_lines);
  endtask

  // STATUS COMPARISON
  // A body field keeps its value when its flag is cleared, so where a case
  // raises no flag the field still holds the body of an earlier error.
  logic [7:0] kept_site_body = '0;
  logic [7:0] kept_angle_body = '0;

  function automatic logic [31:0] expected_status(input logic [31:0] flags);
    return {8'h00, flags[2] ? flags[23:16] : kept_angle_body, flags[1] ? flags[15:8] : kept_site_body, flags[7:0]};
  endfunction

  task automatic check_status(input logic [31:0] flags, input string what);
    logic [31:0] expected;
    expected = expected_status(flags);
    read_expect(ADDR_STATUS, expected, '1, what);
    kept_site_body = expected[15:8];
    kept_angle_body = expected[23:16];
  endtask

  // STEPS
  int expected_steps = 0;          // STEP_COUNT since the last core reset
  bit rebuild_both_bits = 1'b0;    // start rebuild steps with CONTROL = 3
  bit measure = 1'b0;
  real worst_cycles_per_body = 0.0;
  real measure_from_ns = 0.0;
  real measure_to_ns = 0.0;
  int action = ACTION_NONE;

  task automatic sync_core();
    @(posedge clk);
  endtask

  task automatic set_stream(input int step);
    int mode;
    int records;
    string pattern;
    sync_core();
    pos_stall_at = -1;
    site_stall_at = -1;
    if (test_name == "stalls") begin
      records = step_pos_end[step] - step_pos_start[step];
      mode = (seed + step) % 3;
      case (mode)
        0: begin
          ready_mode = READY_RANDOM;
          ready_percent = 60;
          site_percent = 70;
          pos_stall_at = step_pos_start[step] + records / 3;
          pos_stall_length = 200;
        end
        1: begin
          ready_mode = READY_TOGGLE;
          site_percent = 80;
        end
        default: begin
          ready_mode = READY_BURST;
          site_percent = 100;
          pos_stall_at = step_pos_start[step] + (2 * records) / 3;
          pos_stall_length = 160;
          if (!case_kinds[step]) begin
            site_stall_at = (step_site_start[step] + step_site_end[step]) / 2;
            site_stall_length = 200;
          end
        end
      endcase
      case (mode)
        0: pattern = "random 60%";
        1: pattern = "toggling every cycle";
        default: pattern = "in random bursts";
      endcase
      if (pos_stall_at >= 0)
        pattern = $sformatf("%s, low for %0d cycles from record %0d", pattern, pos_stall_length, pos_stall_at);
      if (site_stall_at >= 0)
        pattern = $sformatf("%s, no sites for %0d cycles from site record %0d", pattern, site_stall_length,
                            site_stall_at);
      $display("step %0d: pos_ready %s, sites %0d%%", step, pattern, site_percent);
    end else if (test_name == "apb" || test_name == "resets") begin
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      site_percent = 80;
    end else begin
      ready_mode = READY_ALWAYS;
      site_percent = 100;
    end
  endtask

  task automatic open_step(input int step, input bit hold);
    set_stream(step);
    sync_core();
    step_window = 1'b1;
    core_quiet = 1'b0;
    step_rebuild = case_kinds[step];
    pos_limit = step_pos_end[step];
    site_limit = step_site_end[step];
    pos_hold = hold;
    last_progress = cycle;
    if (measure && step == 0)
      measure_from_ns = $realtime;
    if (verbose)
      $display("%0.3f ns: step %0d opens, records %0d to %0d", $realtime, step, step_pos_start[step], pos_limit);
    if (case_kinds[step])
      write_expect(ADDR_CONTROL, rebuild_both_bits ? (CONTROL_REBUILD | CONTROL_STEP) : CONTROL_REBUILD, OKAY,
                   $sformatf("rebuild step %0d", step));
    else
      write_expect(ADDR_CONTROL, CONTROL_STEP, OKAY, $sformatf("step %0d", step));
  endtask

  task automatic wait_records(input int target, input string what);
    last_progress = cycle;
    while (pos_index < target) begin
      @(negedge clk);
      if (cycle - last_progress > RECORD_TIMEOUT)
        fatal($sformatf("%s: no progress for %0d cycles at position record %0d of %0d (site record %0d of %0d)", what,
                        RECORD_TIMEOUT, pos_index, target, site_index, site_limit));
    end
  endtask

  task automatic wait_not_busy(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_word(ADDR_STATUS, status, what);
      if (!status[0])
        break;
      polls++;
      if (polls > BUSY_POLLS)
        fatal($sformatf("%s: BUSY still set after the last position record", what));
    end
  endtask

  task automatic close_step(input int step);
    string what;
    what = $sformatf("step %0d", step);
    wait_records(step_pos_end[step], what);
    wait_not_busy(what);
    if (site_index != step_site_end[step])
      fail($sformatf("%s ended with %0d of its site records taken", what, site_index - step_site_start[step]));
    sync_core();
    if (verbose)
      $display("%0.3f ns: step %0d closes", $realtime, step);
    step_window = 1'b0;
    site_offer = 1'b0;
    site_index = step_site_end[step];
    site_limit = site_index;
    expected_steps++;
    if (measure && !case_kinds[step] && case_bodies > 1) begin
      int first;
      int last;
      real per_body;
      first = step_pos_start[step] + body_sites[0] - 1;
      last = step_pos_end[step] - 1;
      per_body = real'(taken_cycle[last] - taken_cycle[first]) / real'(case_bodies - 1);
      $display("step %0d: %0d cycles from the first body's last record to the last body's, %0.2f a body", step,
               taken_cycle[last] - taken_cycle[first], per_body);
      if (per_body > worst_cycles_per_body)
        worst_cycles_per_body = per_body;
      measure_to_ns = $realtime;
    end
  endtask

  task automatic reset_streams(input int step);
    sync_core();
    step_window = 1'b0;
    pos_hold = 1'b0;
    pos_hold_at = -1;
    site_offer = 1'b0;
    site_index = 0;
    site_limit = 0;
    pos_index = 0;
    pos_limit = 0;
    pos_stall_at = -1;
    pos_stall_left = 0;
    site_stall_at = -1;
    site_stall_left = 0;
    corrupt_index = -1;
  endtask

  // Accesses to every macro, and to the registers, while a step is held
  // open by pos_ready.
  task automatic busy_accesses(input int step);
    logic [15:0] targets [10];
    int body;
    int other;
    int frame;
    string what;
    what = $sformatf("access during step %0d", step);
    body = 0;
    other = case_bodies < BODIES ? BODIES - 1 : 1;
    frame = int'(loaded[int'(BASE_TYPES) + 8 * (4 * body_type[0]) + 4][15:8]);
    targets[0] = BASE_ORIENTATION + 16'(16 * body);
    targets[1] = BASE_ORIENTATION + 16'(16 * other + 12);
    targets[2] = BASE_MOMENTUM + 16'(16 * other + 4);
    targets[3] = BASE_MOMENTUM + 16'(16 * body + 8);
    targets[4] = BASE_POSITION + 16'(16 * other);
    targets[5] = BASE_POSITION + 16'(16 * body + 12);
    targets[6] = BASE_VELOCITY + 16'(16 * body + 4);
    targets[7] = BASE_VELOCITY + 16'(16 * body + 12);
    targets[8] = BASE_FRAMES + 16'(8 * frame);
    targets[9] = BASE_TYPES + 16'(8 * (4 * body_type[0]) + 4);
    read_expect(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY, what);
    for (int macro = 0; macro < 10; macro++) begin
      read_error(targets[macro], $sformatf("%s, macro %0d", what, macro));
      write_expect(targets[macro], main_next(), SLVERR, $sformatf("%s, macro %0d", what, macro));
    end
    write_expect(ADDR_CONTROL, CONTROL_STEP, SLVERR, what);
    write_expect(ADDR_CONTROL, CONTROL_REBUILD, SLVERR, what);
    write_expect(ADDR_BODY_COUNT, 32'(case_bodies + 1), SLVERR, what);
    read_expect(ADDR_BODY_COUNT, 32'(case_bodies), '1, what);
    read_expect(ADDR_ID, ID_VALUE, '1, what);
    read_expect(ADDR_STEP_COUNT, 32'(expected_steps), '1, what);
    write_expect(ADDR_STATUS, 32'h0, OKAY, what);
    if (case_status[2:1] == 2'b00)
      write_expect(ADDR_STATUS, STATUS_SITE_ERR | STATUS_ANGLE_ERR, OKAY, what);
    read_error(16'hA000, what);
    read_expect(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY, what);
    sync_core();
    pos_hold = 1'b0;
  endtask

  int step_request = 0;
  int step_requests = 0;
  int step_requests_served = 0;

  task automatic run_step(input int step);
    step_request = step;
    step_requests++;
    wait (step_requests_served == step_requests);
  endtask

  initial begin : step_runner
    forever begin
      wait (step_requests != step_requests_served);
      open_step(step_request, action == ACTION_BUSY_ACCESS);
      if (action == ACTION_BUSY_ACCESS)
        busy_accesses(step_request);
      close_step(step_request);
      step_requests_served = step_requests;
    end
  end

  task automatic start_case(input bit shuffled);
    reset_streams(0);
    load_state(shuffled);
    write_expect(ADDR_BODY_COUNT, 32'(case_bodies), OKAY, "body count");
  endtask

  task automatic end_case(input bit shuffled);
    read_expect(ADDR_STEP_COUNT, 32'(expected_steps), '1, "step count after the case");
    check_status(case_status, "status after the case");
    if (!skip_checkpoint)
      checkpoint(shuffled);
  endtask

  task automatic run_case(input string name, input bit shuffled);
    read_case(name);
    start_case(shuffled);
    for (int step = 0; step < case_steps; step++)
      run_step(step);
    end_case(shuffled);
  endtask

  // RESETS
  task automatic reset_pulse(input bit core, input bit apb, input longint start_ps);
    fork
      begin
        if (core) begin
          wait_until_ps(start_ps);
          rst_n = 1'b0;
          #(RESET_NS);
          rst_n = 1'b1;
        end
      end
      begin
        if (apb) begin
          wait_until_ps(start_ps);
          apb_rst_n = 1'b0;
          #(RESET_NS);
          apb_rst_n = 1'b1;
        end
      end
    join
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    wait_until_ps(safe_reset_start(100000 + longint'(main_below(10000))));
    rst_n = 1'b1;
    wait_until_ps(safe_reset_start(now_ps() + longint'(main_below(20000))));
    apb_rst_n = 1'b1;
    repeat (4)
      @(posedge apb_clk);
    if (!core_armed || !apb_armed)
      fatal("the initial resets did not act");
  endtask

  // A reset value of 1 in the core's response flag (a sign-off mutant)
  // changes no port. The flag is then high only in the core reset and the
  // first cycle after it. The crossing holds its pending flag clear through
  // both, since its hold takes the reset and the reset-out flop that the
  // reset's last edge sets, so no acknowledge or answer follows. The extra
  // edge of the register file's gated clock in that cycle loads only the
  // values that the reset gave.
  task automatic check_reset_registers(input string what);
    kept_site_body = '0;
    kept_angle_body = '0;
    read_expect(ADDR_ID, ID_VALUE, '1, what);
    read_expect(ADDR_CONTROL, 32'h0, '1, what);
    read_expect(ADDR_STATUS, 32'h0, '1, what);
    read_expect(ADDR_BODY_COUNT, 32'h0, '1, what);
    read_expect(ADDR_STEP_COUNT, 32'h0, '1, what);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    power_on_reset();
    measure = 1'b1;
    read_case(case_name);
    if (!case_measured)
      fail($sformatf("vector set %s is not marked for the throughput measurement", case_name));
    start_case(1'b0);
    for (int step = 0; step < case_steps; step++)
      run_step(step);
    sampled = 1'b1;
    $display("FIGURE cycles_per_body %0.2f", worst_cycles_per_body);
    $display("FIGURE workload_from_ns %0.1f", measure_from_ns);
    $display("FIGURE workload_to_ns %0.1f", measure_to_ns);
    if (worst_cycles_per_body > 20.0)
      fail($sformatf("throughput %0.2f cycles a body, limit 20", worst_cycles_per_body));
    end_case(1'b0);
  endtask

  // TEST: BODY SPACING AFTER A SMALL FIRST BODY
  // Both streams run at full rate, and site_valid is high with the step's
  // records from before its CONTROL write. The second step runs after an
  // earlier one, as in a steady workload, and every step is held to the
  // spacing.
  function automatic int first_record(input int step, input int body);
    int position;
    position = step_pos_start[step];
    for (int i = 0; i < body; i++)
      position += body_sites[i];
    return position;
  endfunction

  task automatic check_spacing(input int step);
    longint gap;
    longint widest;
    int widest_body;
    widest = 0;
    widest_body = 1;
    for (int body = 1; body < case_bodies; body++) begin
      gap = taken_cycle[first_record(step, body)] - taken_cycle[first_record(step, body - 1)];
      if (gap > widest) begin
        widest = gap;
        widest_body = body;
      end
      if (gap > BODY_CYCLES)
        fail($sformatf("step %0d: body %0d's first position record left %0d cycles after body %0d's, limit %0d",
                       step, body, gap, body - 1, BODY_CYCLES));
    end
    $display("step %0d: first position records of consecutive bodies at most %0d cycles apart (bodies %0d and %0d)",
             step, widest, widest_body - 1, widest_body);
  endtask

  task automatic test_spacing();
    power_on_reset();
    read_case(case_name);
    if (case_steps < 2 || case_kinds[1] || body_sites[0] > 4 || body_sites[1] <= 4)
      fatal($sformatf("vector set %s needs a normal second step, body 0 of four sites or fewer and body 1 of more",
                      case_name));
    start_case(1'b0);
    for (int step = 0; step < case_steps; step++) begin
      run_step(step);
      check_spacing(step);
    end
    end_case(1'b0);
  endtask

  // TEST: ONE CASE, WITH STALLS IN THE STALLS RUN
  task automatic test_plain();
    power_on_reset();
    dummy_sites = 1'b1;
    rebuild_both_bits = test_name == "rebuild";
    run_case(case_name, 1'b0);
  endtask

  // TEST: ERRORS AND THEIR FLAGS
  task automatic clear_flags(input string what);
    logic [31:0] status;
    read_word(ADDR_STATUS, status, what);
    kept_site_body = status[15:8];
    kept_angle_body = status[23:16];
    write_expect(ADDR_STATUS, 32'h0, OKAY, what);
    read_expect(ADDR_STATUS, status, '1, {what, ", after writing 0"});
    write_expect(ADDR_STATUS, STATUS_BUSY | 32'hFFFF_FF00, OKAY, what);
    read_expect(ADDR_STATUS, status, '1, {what, ", after writing BUSY and the body fields"});
    if (status[2]) begin
      status[2] = 1'b0;
      write_expect(ADDR_STATUS, STATUS_ANGLE_ERR, OKAY, what);
      read_expect(ADDR_STATUS, status, '1, {what, ", after clearing ANGLE_ERR"});
    end
    if (status[1]) begin
      status[1] = 1'b0;
      write_expect(ADDR_STATUS, STATUS_SITE_ERR, OKAY, what);
      read_expect(ADDR_STATUS, status, '1, {what, ", after clearing SITE_ERR"});
    end
    write_expect(ADDR_STATUS, STATUS_SITE_ERR | STATUS_ANGLE_ERR, OKAY, what);
    read_expect(ADDR_STATUS, status, '1, {what, ", after clearing both"});
  endtask

  task automatic test_errors();
    logic [31:0] status;
    power_on_reset();
    dummy_sites = 1'b1;
    run_case(case_name, 1'b0);
    if (case_status[2] !== 1'b1)
      fail($sformatf("vector set %s does not raise ANGLE_ERR (status %h)", case_name, case_status));
    clear_flags($sformatf("flags after %s", case_name));

    // Angles far past the limit, still integrated with the series. A record
    // offered after the step's last one is dropped with SITE_ERR if taken.
    read_case(case_wide);
    if (case_status[2:1] !== 2'b10)
      fail($sformatf("vector set %s does not raise ANGLE_ERR alone (status %h)", case_wide, case_status));
    start_case(1'b0);
    extra_body = 8'hC3;
    extra_taken = 1'b0;
    extra_wanted = 1'b1;
    for (int step = 0; step < case_steps; step++)
      run_step(step);
    extra_wanted = 1'b0;
    if (extra_taken)
      case_status |= STATUS_SITE_ERR | {16'h0, extra_body, 8'h0};
    else
      $display("note: the record beyond the step was not taken");
    end_case(1'b0);
    clear_flags($sformatf("flags after %s", case_wide));

    run_case(case_other, 1'b0);
    if (case_status[1] !== 1'b1)
      fail($sformatf("vector set %s does not raise SITE_ERR (status %h)", case_other, case_status));
    clear_flags($sformatf("flags after %s", case_other));

    // flags go with a core reset alone
    read_case(case_other);
    start_case(1'b0);
    for (int step = 0; step < case_steps; step++)
      run_step(step);
    read_word(ADDR_STATUS, status, "status before a core reset");
    if (status[2:1] == 2'b00)
      fail("no error flag set before the core reset");
    write_memory(BASE_VELOCITY + 16'(16 * 200 + 4), main_next(), "velocity word before a core reset");
    reset_pulse(1'b1, 1'b0, safe_reset_start(now_ps() + 3000));
    repeat (3)
      @(posedge apb_clk);
    expected_steps = 0;
    check_reset_registers("registers after a core reset alone");

    // store contents stay
    checkpoint(1'b1);
    shadow_checks("memory word after a core reset alone");
  endtask

  // TEST: REGISTERS, PARTIAL WRITES AND ACCESS DURING A STEP
  task automatic register_checks();
    int steps;
    power_on_reset();
    sync_core();
    empty_steps = 1'b1;
    check_reset_registers("reset values");
    read_expect(ADDR_ID | 16'h3, ID_VALUE, '1, "ID with apb_addr[1:0] set");
    read_expect(ADDR_STATUS | 16'h1, 32'h0, '1, "STATUS with apb_addr[1:0] set");
    write_expect(ADDR_ID, 32'hFFFF_FFFF, OKAY, "ID write");
    read_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
    write_expect(ADDR_STEP_COUNT, 32'h0000_1234, OKAY, "STEP_COUNT write");
    read_expect(ADDR_STEP_COUNT, 32'h0, '1, "STEP_COUNT after a write");

    // body count and its limit
    write_expect(ADDR_BODY_COUNT, 32'd1, OKAY, "BODY_COUNT");
    read_expect(ADDR_BODY_COUNT, 32'd1, '1, "BODY_COUNT 1");
    write_expect(ADDR_BODY_COUNT, 32'd255, OKAY, "BODY_COUNT");
    read_expect(ADDR_BODY_COUNT, 32'd255, '1, "BODY_COUNT 255");
    write_expect(ADDR_BODY_COUNT | 16'h2, 32'd256, OKAY, "BODY_COUNT");
    read_expect(ADDR_BODY_COUNT, 32'd256, '1, "BODY_COUNT 256");
    write_expect(ADDR_BODY_COUNT, 32'd170, OKAY, "BODY_COUNT");
    read_expect(ADDR_BODY_COUNT, 32'd170, '1, "BODY_COUNT 170");
    write_expect(ADDR_BODY_COUNT, 32'd257, OKAY, "BODY_COUNT");
    read_expect(ADDR_BODY_COUNT, 32'd256, '1, "BODY_COUNT 257 stored as 256");
    write_expect(ADDR_BODY_COUNT, 32'd85, OKAY, "BODY_COUNT");
    write_expect(ADDR_BODY_COUNT, 32'd511, OKAY, "BODY_COUNT");
    read_expect(ADDR_BODY_COUNT, 32'd256, '1, "BODY_COUNT 511 stored as 256");
    write_expect(ADDR_BODY_COUNT, 32'hFFFF_FFFF, OKAY, "BODY_COUNT");
    read_expect(ADDR_BODY_COUNT, 32'd256, '1, "BODY_COUNT all ones stored as 256");
    write_expect(ADDR_BODY_COUNT, 32'd3, OKAY, "BODY_COUNT");
    write_expect(ADDR_BODY_COUNT, 32'h0001_0005, OKAY, "BODY_COUNT");
    read_expect(ADDR_BODY_COUNT, 32'd256, '1, "BODY_COUNT 0x10005 stored as 256");
    write_expect(ADDR_BODY_COUNT, 32'd3, OKAY, "BODY_COUNT");
    write_expect(ADDR_BODY_COUNT, 32'h0000_0200, OKAY, "BODY_COUNT");
    read_expect(ADDR_BODY_COUNT, 32'd256, '1, "BODY_COUNT 0x200 stored as 256");

    // steps of no bodies
    write_expect(ADDR_BODY_COUNT, 32'd0, OKAY, "BODY_COUNT");
    read_expect(ADDR_BODY_COUNT, 32'd0, '1, "BODY_COUNT 0");
    write_expect(ADDR_CONTROL, 32'h0, OKAY, "CONTROL without a start bit");
    write_expect(ADDR_CONTROL, 32'hFFFF_FFFC, OKAY, "CONTROL without a start bit");
    read_expect(ADDR_STEP_COUNT, 32'h0, '1, "STEP_COUNT after CONTROL writes without a start bit");
    steps = 0;
    write_expect(ADDR_CONTROL, CONTROL_STEP, OKAY, "empty step");
    steps++;
    read_expect(ADDR_STEP_COUNT, 32'(steps), '1, "STEP_COUNT after an empty step");
    read_expect(ADDR_CONTROL, 32'h0, '1, "CONTROL reads 0");
    write_expect(ADDR_CONTROL, CONTROL_REBUILD, OKAY, "empty rebuild step");
    steps++;
    read_expect(ADDR_STEP_COUNT, 32'(steps), '1, "STEP_COUNT after an empty rebuild step");
    write_expect(ADDR_CONTROL | 16'h3, CONTROL_REBUILD | CONTROL_STEP, OKAY, "empty step with both bits");
    steps++;
    read_expect(ADDR_STEP_COUNT, 32'(steps), '1, "STEP_COUNT after a step with both bits");
    read_expect(ADDR_STATUS, 32'h0, '1, "STATUS after empty steps");
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, OKAY, "STATUS write of ones");
    read_expect(ADDR_STATUS, 32'h0, '1, "STATUS after a write of ones");
    expected_steps = steps;
    sync_core();
    empty_steps = 1'b0;
  endtask

  task automatic unmapped_checks();
    logic [15:0] unmapped [$];
    logic [15:0] aliases [$];
    unmapped = '{16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0104, 16'h0FFC, 16'h1000, 16'h2008, 16'h3FFC,
                 16'h8800, 16'h8804, 16'h8FFC, 16'h9400, 16'h9404, 16'h9FFC, 16'hA000, 16'hB00C, 16'hC000,
                 16'hC004, 16'hD008, 16'hE000, 16'hF00C, 16'hFFFC};
    aliases = '{16'h4000, 16'h4004, 16'h4008, 16'h400C, 16'h8000, 16'h8004, 16'h9000, 16'h9004, 16'h87F8,
                16'h87FC, 16'h93F8, 16'h93FC, 16'h7FFC, 16'h6000, 16'h5008};
    foreach (aliases[i])
      write_memory(aliases[i], main_next(), "alias word");
    write_expect(ADDR_BODY_COUNT, 32'd77, OKAY, "BODY_COUNT");
    foreach (unmapped[i]) begin
      read_error(unmapped[i], "unmapped read");
      write_expect(unmapped[i], main_next() | 32'h3, SLVERR, "unmapped write");
    end
    read_expect(ADDR_BODY_COUNT, 32'd77, '1, "BODY_COUNT after unmapped writes");
    read_expect(ADDR_STEP_COUNT, 32'(expected_steps), '1, "STEP_COUNT after unmapped writes");
    read_expect(ADDR_STATUS, 32'h0, '1, "STATUS after unmapped writes");
    foreach (aliases[i])
      read_expect(aliases[i], shadow[int'(aliases[i])], '1, "memory after unmapped writes");
    write_expect(ADDR_BODY_COUNT, 32'd0, OKAY, "BODY_COUNT");
  endtask

  // Entries in each store get full words first, then single words in random
  // order across entries (high halves alone, high then low), then every word
  // is read back.
  //
  // The type-constant macro's chip enable held high (a sign-off mutant)
  // changes no port, so no check here can see it. That enable reaches only
  // the macro's pins and its clock gate. Its write pin rises only together
  // with the enable, so the extra cycles are reads. The macro output is
  // loaded only in the cycle after an enabled read (into the type register
  // two cycles after the engine's request, and into the APB data register
  // in the capture cycle), and the extra read at the end of that cycle moves
  // the output only after the load.
  task automatic partial_write_checks();
    logic [15:0] words [$];
    int order [$];
    int entries [6][4];
    logic [15:0] bases [6];
    int stride [6];
    int count [6];
    bases = '{BASE_ORIENTATION, BASE_MOMENTUM, BASE_POSITION, BASE_VELOCITY, BASE_FRAMES, BASE_TYPES};
    stride = '{16, 16, 16, 16, 8, 8};
    count = '{256, 256, 256, 256, 256, 128};
    for (int store = 0; store < 6; store++) begin
      entries[store][0] = count[store] - 1;
      entries[store][1] = count[store] - 2;
      entries[store][2] = count[store] / 2 + main_below(count[store] / 2 - 2);
      entries[store][3] = main_below(count[store]);
      for (int entry = 0; entry < 4; entry++)
        for (int word = 0; word < stride[store] / 4; word++)
          words.push_back(bases[store] + 16'(stride[store] * entries[store][entry] + 4 * word));
    end
    shuffle_order(order, words.size());
    foreach (order[i])
      write_memory(words[order[i]], main_next(), "full entry");
    for (int i = 0; i < 2 * words.size(); i++) begin
      logic [15:0] address;
      address = words[main_below(words.size())];
      if (main_below(3) == 0) begin
        if (address >= BASE_FRAMES)
          address[2] = 1'b1;
        else
          address[3] = 1'b1;
      end
      if (memory_address(address) && shadow.exists(int'(address)))
        write_memory(address, main_next(), "partial write");
    end
    for (int store = 0; store < 4; store++) begin
      logic [15:0] entry;
      entry = bases[store] + 16'(16 * entries[store][0]);
      write_memory(entry + 16'hC, main_next(), "high word alone");
      write_memory(entry + 16'h8, main_next(), "high then low");
      write_memory(entry + 16'h0, main_next(), "high then low");
    end
    shuffle_order(order, words.size());
    foreach (order[i])
      read_expect(words[order[i]], shadow[int'(words[order[i]])], '1, "partial write read-back");
    read_expect(words[0] | 16'h3, shadow[int'(words[0])], '1, "memory read with apb_addr[1:0] set");
  endtask

  task automatic shadow_checks(input string what);
    foreach (shadow[address])
      if (!state_word.exists(address))
        read_expect(16'(address), shadow[address], '1, what);
  endtask

  task automatic test_apb();
    register_checks();
    unmapped_checks();
    partial_write_checks();
    read_case(case_name);
    dummy_sites = 1'b1;
    start_case(1'b1);
    action = ACTION_BUSY_ACCESS;
    for (int step = 0; step < case_steps; step++)
      run_step(step);
    action = ACTION_NONE;
    end_case(1'b1);
    shadow_checks("memory word after the case");
  endtask

  // TEST: RESETS
  // The core and the APB side start from whatever their flops hold, and
  // each reset acts alone before both act together.
  task automatic random_start();
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    dummy_sites = 1'b1;
    sync_core();
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    repeat (20 + main_below(60))
      @(posedge clk);
    if (seed % 2 == 1) begin
      reset_pulse(1'b1, 1'b0, safe_reset_start(now_ps() + longint'(main_below(10000))));
      repeat (2 + main_below(6))
        @(posedge apb_clk);
      reset_pulse(1'b0, 1'b1, safe_reset_start(now_ps() + longint'(main_below(10000))));
    end else begin
      reset_pulse(1'b0, 1'b1, safe_reset_start(now_ps() + longint'(main_below(10000))));
      repeat (2 + main_below(6))
        @(posedge apb_clk);
      reset_pulse(1'b1, 1'b0, safe_reset_start(now_ps() + longint'(main_below(10000))));
    end
    repeat (2 + main_below(6))
      @(posedge apb_clk);
    reset_pulse(1'b1, 1'b1, safe_reset_start(now_ps() + longint'(main_below(10000))));
    repeat (3)
      @(posedge apb_clk);
    if (!core_armed || !apb_armed)
      fatal("the resets from a random start did not act");
    check_reset_registers("registers after resets from a random start");
    expected_steps = 0;
  endtask

  // A transfer meets a reset that falls in each clk cycle around it, which
  // also puts one in every apb_clk cycle. The transfer is a start of an
  // empty step, counted by STEP_COUNT, a BODY_COUNT write, or a memory
  // write, each of which shows whether it was served.
  logic [15:0] sweep_address = 16'h7FFC;

  task automatic sweep_one(input int kind, input int offset, input int variant);
    bit core;
    bit apb;
    longint setup_ps;
    longint fall_ps;
    longint release_ps;
    longint end_ps;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] after;
    logic [31:0] unused;
    logic [15:0] address;
    longint actual_setup_ps = 0;
    int outcome;
    int after_outcome;
    bit after_done;
    bit waits_for_core;
    bit ended_before;
    string what;

    core = kind != 1;
    apb = kind != 0;
    case (variant)
      0: what = "step start";
      1: what = "BODY_COUNT write";
      default: what = "memory write";
    endcase
    what = $sformatf("%s reset in clk cycle %0d of a %s", reset_name(kind), offset, what);
    old_value = shadow[int'(sweep_address)];
    new_value = main_next();
    case (variant)
      0: begin
        address = ADDR_CONTROL;
        data = CONTROL_STEP;
      end
      1: begin
        address = ADDR_BODY_COUNT;
        data = 32'd5;
      end
      default: begin
        address = sweep_address;
        data = new_value;
      end
    endcase

    @(posedge apb_clk);
    setup_ps = now_ps() + 7 * 10000;
    fall_ps = safe_reset_start(core_edge_after(setup_ps) + longint'(offset) * period_ps + 30 +
                               longint'(main_below(int'(period_ps) - 60)));
    release_ps = fall_ps + longint'(RESET_NS * 1000.0);
    outcome = DROPPED;
    after_done = 1'b0;
    after_outcome = DROPPED;
    transfer_end_ps = 0;
    fork
      begin
        wait_until_ps(setup_ps - 6000);
        apb_transfer(1'b1, address, data, 1'b0, unused, outcome);
        end_ps = transfer_end_ps;
        actual_setup_ps = transfer_setup_ps;
      end
      begin
        reset_pulse(core, apb, fall_ps);
        #0.001;
        if (!apb_claimed) begin
          after_done = 1'b1;
          apb_transfer(1'b0, variant == 2 ? sweep_address : ADDR_STEP_COUNT, '0, 1'b1, after, after_outcome);
        end
      end
    join
    if (!after_done)
      apb_transfer(1'b0, variant == 2 ? sweep_address : ADDR_STEP_COUNT, '0, 1'b0, after, after_outcome);
    if (after_outcome != OKAY)
      fail($sformatf("%s: the access after the reset ended %s", what, outcome_name(after_outcome)));

    // what the transfer may have done
    // A transfer that starts after the reset is an ordinary one.
    ended_before = outcome == OKAY && end_ps < fall_ps;
    if (actual_setup_ps >= release_ps) begin
      core = 1'b0;
      apb = 1'b0;
      if (kind != 1)
        expected_steps = 0;
    end
    waits_for_core = core && actual_setup_ps >= fall_ps + APB_KNOWS_NS * 1000 && actual_setup_ps < release_ps;
    if (verbose)
      $display("%s: setup %0d ps, reset %0d to %0d ps, end %0d ps, %s", what, actual_setup_ps, fall_ps, release_ps,
               end_ps, outcome_name(outcome));
    if (waits_for_core && outcome != OKAY)
      fail($sformatf("%s: a transfer that starts in a core reset ended %s", what, outcome_name(outcome)));
    else if (waits_for_core && end_ps - 10000 <= release_ps)
      fail($sformatf("%s: apb_ready rose at %0d ps, before rst_n rose at %0d ps", what, end_ps - 10000, release_ps));
    if (!apb && outcome == DROPPED)
      fail($sformatf("%s: the transfer was dropped", what));
    if (apb && outcome == SLVERR && !core)
      fail($sformatf("%s: the transfer ended SLVERR", what));
    if (core)
      expected_steps = 0;
    case (variant)
      0: begin
        logic [31:0] low;
        logic [31:0] high;
        if (core) begin
          low = 0;
          high = (outcome == OKAY && !ended_before && !apb) ? 1 : 0;
          if (waits_for_core && !apb)
            low = 1;
        end else begin
          low = 32'(expected_steps) + ((outcome == OKAY) ? 1 : 0);
          high = 32'(expected_steps) + ((outcome == SLVERR) ? 0 : 1);
        end
        if (after < low || after > high)
          fail($sformatf("%s: transfer ended %s, STEP_COUNT %0d after the reset, expected %0d to %0d", what,
                         outcome_name(outcome), after, low, high));
        expected_steps = int'(after);
      end
      1: begin
        logic [31:0] count;
        read_word(ADDR_BODY_COUNT, count, what);
        if (core) begin
          if (waits_for_core && !apb && count != 32'd5)
            fail($sformatf("%s: BODY_COUNT %0d, the write waiting for the core reset was not served", what, count));
          if ((ended_before || outcome != OKAY || apb) && count != 32'd0)
            fail($sformatf("%s: transfer ended %s, BODY_COUNT %0d after the reset, expected 0", what,
                           outcome_name(outcome), count));
          if (count != 32'd0 && count != 32'd5)
            fail($sformatf("%s: BODY_COUNT %0d after the reset", what, count));
        end else if ((outcome == OKAY && count != 32'd5) || (count != 32'd5 && count != 32'd0))
          fail($sformatf("%s: transfer ended %s, BODY_COUNT %0d after the reset", what, outcome_name(outcome), count));
        read_expect(ADDR_STEP_COUNT, 32'(expected_steps), '1, what);
        if (count != 0)
          write_expect(ADDR_BODY_COUNT, 32'h0, OKAY, what);
      end
      default: begin
        if (outcome == OKAY && after != new_value)
          fail($sformatf("%s: the write ended OKAY but the word reads %h, not %h", what, after, new_value));
        else if (after != new_value && after != old_value)
          fail($sformatf("%s: the word reads %h, neither %h before nor %h written", what, after, old_value,
                         new_value));
        shadow[int'(sweep_address)] = after;
        read_expect(ADDR_STEP_COUNT, 32'(expected_steps), '1, what);
      end
    endcase

    // the next start is counted once
    write_expect(ADDR_CONTROL, CONTROL_STEP, OKAY, {what, ", next step"});
    expected_steps++;
    read_expect(ADDR_STEP_COUNT, 32'(expected_steps), '1, {what, ", next step"});
  endtask

  task automatic transfer_sweep();
    int length;
    int first_offset [3];
    int last_offset;
    logic [31:0] unused;
    int outcome;
    sync_core();
    empty_steps = 1'b1;
    write_memory(sweep_address, main_next(), "sweep word");
    apb_transfer(1'b1, ADDR_CONTROL, CONTROL_STEP, 1'b0, unused, outcome);
    length = transfer_edges;
    expected_steps++;
    $display("a step start takes %0d apb_clk edges from setup to the end", length);

    // The earliest core reset ends at the setup edge.
    last_offset = int'((longint'(length + 2) * 10000) / period_ps);
    first_offset[0] = -int'((longint'(RESET_NS * 1000.0) + period_ps - 1) / period_ps);
    first_offset[1] = -int'(10000 / period_ps) - 1;
    first_offset[2] = first_offset[1];
    for (int kind = 0; kind < 3; kind++)
      for (int offset = first_offset[kind]; offset <= last_offset; offset++)
        for (int variant = 0; variant < 3; variant++)
          sweep_one(kind, offset, variant);
    sync_core();
    empty_steps = 1'b0;
  endtask

  // R6: the two halves of an entry with a core reset between them
  task automatic halves_across_reset();
    logic [15:0] entry;
    entry = BASE_VELOCITY + 16'(16 * 200);
    for (int word = 0; word < 4; word++)
      write_memory(entry + 16'(4 * word), main_next(), "entry before the reset");
    write_memory(entry + 16'h8, main_next(), "high half before the reset");
    reset_pulse(1'b1, 1'b0, safe_reset_start(now_ps() + 2000));
    expected_steps = 0;
    write_memory(entry + 16'h0, main_next(), "low half after the reset");
    for (int word = 0; word < 4; word++)
      read_expect(entry + 16'(4 * word), shadow[int'(16'(entry + 16'(4 * word)))], '1, "entry across a core reset");
  endtask

  // A reset in the middle of a step, with records in flight on both streams
  // and an APB transfer outstanding.
  task automatic reset_in_step(input int kind);
    bit core;
    bit apb;
    longint fall_ps;
    logic [31:0] status;
    int outcome;
    int after_outcome;
    int hold_at;
    int wrong_body;
    string what;
    core = kind != 1;
    apb = kind != 0;
    what = $sformatf("%s reset during a step", reset_name(kind));
    start_case(1'b0);
    wrong_body = case_bodies > 1 ? 1 : 0;
    hold_at = step_pos_start[0] + body_sites[0] + (case_bodies > 1 ? body_sites[1] : 0);
    if (hold_at > step_pos_end[0] - 1)
      hold_at = step_pos_end[0] - 1;
    if (core) begin
      sync_core();
      empty_steps = 1'b1;
      write_expect(ADDR_BODY_COUNT, 32'h0, OKAY, what);
      write_expect(ADDR_CONTROL, CONTROL_STEP, OKAY, what);
      expected_steps++;
      read_expect(ADDR_STATUS, 32'h0, STATUS_BUSY, what);
      write_expect(ADDR_BODY_COUNT, 32'(case_bodies), OKAY, what);
      sync_core();
      empty_steps = 1'b0;
      corrupt_index = step_site_start[0] + (wrong_body == 1 ? body_sites[0] : 0);
      corrupt_body = 8'(wrong_body ^ 1);
      pos_hold_at = hold_at;
    end
    open_step(0, 1'b0);
    wait_records(hold_at, what);

    // R5: flags, count and step count set before the core reset
    if (core) begin
      read_word(ADDR_STATUS, status, what);
      if (status[1:0] != 2'b11 || status[15:8] != 8'(wrong_body))
        fail($sformatf("%s: STATUS %h before the reset, expected BUSY and SITE_ERR of body %0d", what, status,
                       wrong_body));
      read_expect(ADDR_BODY_COUNT, 32'(case_bodies), '1, what);
      read_expect(ADDR_STEP_COUNT, 32'(expected_steps), '1, what);
      sync_core();
      pos_hold_at = -1;
    end
    repeat (main_below(40))
      @(posedge clk);
    fall_ps = safe_reset_start(now_ps() + 12000 + longint'(main_below(20000)));
    fork
      begin
        logic [31:0] data;
        apb_read(ADDR_STATUS, data, outcome);
      end
      begin
        reset_pulse(core, apb, fall_ps);
        #0.001;
        if (!apb_claimed)
          apb_transfer(1'b0, ADDR_STATUS, '0, 1'b1, status, after_outcome);
        else
          after_outcome = -1;
      end
    join
    if (after_outcome == -1)
      apb_read(ADDR_STATUS, status, after_outcome);
    if (after_outcome != OKAY)
      fail($sformatf("%s: the access after the reset ended %s", what, outcome_name(after_outcome)));
    if (core) begin
      if (status != 32'h0)
        fail($sformatf("%s: STATUS %h after the reset", what, status));
      expected_steps = 0;
      check_reset_registers({what, ", registers after"});

      // The rerun after the reset checks its records; the write-back is read in the APB reset's run.
      start_case(1'b0);
      for (int step = 0; step < case_steps; step++)
        run_step(step);
      skip_checkpoint = 1'b1;
      end_case(1'b0);
      skip_checkpoint = 1'b0;
    end else begin
      close_step(0);
      for (int step = 1; step < case_steps; step++)
        run_step(step);
      end_case(1'b0);
    end
  endtask

  // CORE RESET AGAINST ONE TRANSFER
  // A transfer is handed to the core at its setup edge. The core reset
  // reaches the APB side through two clk flops and the core's reset-out
  // flop, then two apb_clk flops, and apb_ready is registered after them. A
  // transfer that starts once the APB side has seen the reset waits with
  // apb_ready low until the core is out of reset, and is then served. A
  // transfer handed over earlier ends with apb_slverr whenever the reset
  // could reach apb_ready by the edge that ends it. One that ends before
  // then was answered by the core ahead of the reset, and may end OKAY.
  function automatic longint apb_edge_after(input longint time_ps);
    return apb_phase_ps + ((time_ps + EDGE_GUARD_PS - apb_phase_ps) / 10000 + 1) * 10000;
  endfunction

  function automatic longint reset_seen_ps(input longint fall_ps);
    return apb_edge_after(core_edge_after(fall_ps) + 2 * period_ps) + 10000;
  endfunction

  task automatic handover_one(input int variant, input longint offset_ps, input real length_ns);
    longint setup_ps;
    longint fall_ps;
    longint release_ps;
    longint ready_ps;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] rdata;
    logic [31:0] after;
    int outcome;
    bit waits;
    string what;

    old_value = shadow[int'(sweep_address)];
    case (variant)
      0: begin
        address = ADDR_BODY_COUNT;
        data = 32'd9;
        what = "BODY_COUNT write";
      end
      1: begin
        address = sweep_address;
        data = main_next();
        what = "memory write";
      end
      default: begin
        address = sweep_address;
        data = '0;
        what = "memory read";
      end
    endcase

    @(posedge apb_clk);
    setup_ps = now_ps() + 7 * 10000;
    fall_ps = setup_ps + offset_ps;
    while (near_edge(fall_ps) || near_edge(fall_ps + longint'(length_ns * 1000.0)))
      fall_ps += 7;
    release_ps = fall_ps + longint'(length_ns * 1000.0);
    what = $sformatf("%s with a %0.0f ns core reset from %0d ps after its setup edge", what, length_ns,
                     fall_ps - setup_ps);
    fork
      begin
        wait_until_ps(setup_ps - 6000);
        apb_transfer(variant < 2, address, data, 1'b0, rdata, outcome);
      end
      begin
        wait_until_ps(fall_ps);
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
      end
    join
    expected_steps = 0;
    if (transfer_setup_ps != setup_ps)
      fatal($sformatf("%s: setup edge at %0d ps, planned at %0d ps", what, transfer_setup_ps, setup_ps));
    ready_ps = transfer_end_ps - 10000;
    waits = reset_seen_ps(fall_ps) < setup_ps;
    if (verbose)
      $display("%s: apb_ready at %0d ps after setup, %s", what, ready_ps - setup_ps, outcome_name(outcome));

    // outcome and wait
    if (waits) begin
      if (outcome != OKAY)
        fail($sformatf("%s: a transfer that starts in a core reset ended %s at %0d ps", what, outcome_name(outcome),
                       ready_ps - setup_ps));
      else if (ready_ps <= release_ps)
        fail($sformatf("%s: apb_ready rose %0d ps after setup, before rst_n rose at %0d ps", what,
                       ready_ps - setup_ps, release_ps - setup_ps));
    end else if (reset_seen_ps(fall_ps) + 10000 <= ready_ps && outcome != SLVERR) begin
      fail($sformatf("%s: handed to the core, it ended %s at %0d ps after setup, the reset on the APB side at %0d ps",
                     what, outcome_name(outcome), ready_ps - setup_ps, reset_seen_ps(fall_ps) - setup_ps));
    end

    // what the transfer did
    case (variant)
      0: read_expect(ADDR_BODY_COUNT, (waits && outcome == OKAY) ? 32'd9 : 32'd0, '1, what);
      1: begin
        read_word(sweep_address, after, what);
        if (outcome == OKAY && after != data)
          fail($sformatf("%s: the write ended OKAY but the word reads %h, not %h", what, after, data));
        else if (after != data && after != old_value)
          fail($sformatf("%s: the word reads %h, neither %h before nor %h written", what, after, old_value, data));
        shadow[int'(sweep_address)] = after;
      end
      default: begin
        if (outcome == OKAY && rdata != old_value)
          fail($sformatf("%s: the read ended OKAY with %h, the word holds %h", what, rdata, old_value));
      end
    endcase
    write_expect(ADDR_BODY_COUNT, 32'h0, OKAY, what);
    read_expect(ADDR_STEP_COUNT, 32'h0, '1, what);
  endtask

  // The reset falls in each clk cycle from 45 ns before the setup edge to
  // 40 ns after it, the end of an undisturbed transfer.
  task automatic core_reset_handover();
    sync_core();
    empty_steps = 1'b1;
    write_memory(sweep_address, main_next(), "handover word");
    for (longint offset = -45000; offset <= 40000; offset += period_ps)
      for (int variant = 0; variant < 3; variant++)
        handover_one(variant, offset + longint'(main_below(int'(period_ps))), RESET_NS);
    for (int variant = 0; variant < 3; variant++)
      handover_one(variant, -100000, 200.0);
    sync_core();
    empty_steps = 1'b0;
  endtask

  task automatic test_resets();
    int kinds [3];
    kinds = seed % 2 == 1 ? '{0, 1, 2} : '{2, 1, 0};
    random_start();
    core_reset_handover();
    transfer_sweep();
    halves_across_reset();
    read_case(case_name);
    foreach (kinds[i])
      reset_in_step(kinds[i]);
  endtask

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = longint'(period_ns * 1000.0);
    clock_low_ps = period_ps - period_ps / 2;
    main_random = 32'h9E37_79B9 ^ 32'(seed * 7919 + 1);
    core_random = 32'h85EB_CA6B ^ 32'(seed * 104729 + 3);
    repeat (4) begin
      void'(main_next());
      void'(core_next());
    end
    apb_phase_ps = longint'(main_below(10000));
    case (test_name)
      "workload": case_name = "workload";
      "mixed": case_name = "mixed";
      "stalls": case_name = "mixed";
      "apb": case_name = "mixed";
      "resets": case_name = "angle";
      "errors": case_name = "angle";
      "rebuild": case_name = "rebuild";
      "axes": case_name = "axes";
      "spacing": case_name = "spacing";
      default: case_name = "";
    endcase
    case_other = "order";
    case_wide = "spin";
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("other=%s", case_other));
    void'($value$plusargs("wide=%s", case_wide));
    $display("test %s, seed %0d, clk %0d ps, apb_clk 10000 ps from %0d ps, case %s", test_name, seed, period_ps,
             apb_phase_ps, case_name);
    fork
      start_core_clock();
      start_apb_clock();
      watchdog();
    join_none
    case (test_name)
      "workload": test_workload();
      "spacing": test_spacing();
      "mixed", "rebuild", "axes", "stalls": test_plain();
      "errors": test_errors();
      "apb": test_apb();
      "resets": test_resets();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    repeat (10)
      @(posedge clk);
    finish_run();
  end

endmodule
