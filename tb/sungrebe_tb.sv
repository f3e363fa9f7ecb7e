// Self-checking top-level testbench of sungrebe, one run per +test=NAME
`timescale 1ns/1ps

module sungrebe_tb;

  localparam int JOB_BEATS = 180;
  localparam int PACKET_BEATS = 65;
  localparam int DATA_BEATS = 32;
  localparam int LANES = 32;
  localparam int FRAME_CYCLES = 56 * (64 / LANES) + 12;
  localparam int ITERATION_CYCLES = 16 * FRAME_CYCLES;
  localparam int RESPONSE_CYCLES = 12;
  localparam int RESET_WAIT_CYCLES = 31;
  localparam int REGISTER_COUNT = 21;

  localparam int MAX_JOBS = 32;
  localparam int IN_DEPTH = 8192;
  localparam int OUT_DEPTH = 4096;
  localparam int CFG_DEPTH = 1 + 24 * MAX_JOBS;
  localparam int SENT_DEPTH = 2 * DATA_BEATS * MAX_JOBS;
  localparam int EXPECT_DEPTH = 4096;
  localparam int FEED_DEPTH = 64;
  localparam int RECORD_DEPTH = 64;
  localparam int TX_DEPTH = 1024;
  localparam int FORWARD_DEPTH = 1024;
  localparam int ERROR_LIMIT = 20;

  localparam logic [7:0] ADDR_CAP = 8'h00;
  localparam logic [7:0] ADDR_LIMIT = 8'h01;
  localparam logic [7:0] ADDR_LAST = 8'h02;
  localparam logic [7:0] ADDR_AGG = 8'h10;
  localparam logic [7:0] ADDR_VIC = 8'h20;
  localparam logic [15:0] CAP_VALUE = 16'(LANES);
  localparam logic [7:0] LIMIT_RESET = 8'h10;
  localparam logic [11:0] FRAMING_ERROR = 12'h800;
  localparam logic [256:0] FRAMING_PACKET = {1'b1, 244'd0, FRAMING_ERROR};

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [255:0] sr_tdata = '0;
  logic sr_tvalid = 1'b0;
  logic sr_tlast = 1'b0;
  logic sr_tready;
  logic [255:0] dec_tdata;
  logic dec_tvalid;
  logic dec_tlast;
  logic dec_tready = 1'b0;
  logic [287:0] wd_in_data = '0;
  logic wd_in_valid = 1'b0;
  logic [287:0] wd_out_data;
  logic wd_out_valid;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  sungrebe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .sr_tdata(sr_tdata),
    .sr_tvalid(sr_tvalid),
    .sr_tlast(sr_tlast),
    .sr_tready(sr_tready),
    .dec_tdata(dec_tdata),
    .dec_tvalid(dec_tvalid),
    .dec_tlast(dec_tlast),
    .dec_tready(dec_tready),
    .wd_in_data(wd_in_data),
    .wd_in_valid(wd_in_valid),
    .wd_out_data(wd_out_data),
    .wd_out_valid(wd_out_valid),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name;
  int unsigned seed = 1;
  real period_ns = 0.937;
  real core_high_ns = 0.0;
  real core_low_ns = 0.0;
  real watchdog_ns = 150000.0;
  bit clocks_ready = 1'b0;
  int errors = 0;
  bit finished = 1'b0;

  // A passing run ends by stopping the clocks, so that no $finish message follows BENCH PASS.
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in +test=%s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("[%0.3f ns] BENCH FAIL %s", $realtime, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic string choose(input bit condition, input string when_true, input string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic logic [31:0] xorshift(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Clocks
  initial begin : core_clock
    wait (clocks_ready);
    #(1.0);
    while (!finished) begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  // The ring clock starts at an odd offset so that its edges drift across the core period.
  initial begin : ring_clock
    wait (clocks_ready);
    #(3.217);
    while (!finished) begin
      ring_clk = 1'b1;
      #(5.0);
      ring_clk = 1'b0;
      #(5.0);
    end
  end

  initial begin : watchdog
    wait (clocks_ready);
    while (!finished && $realtime < watchdog_ns)
      #(1000.0);
    if (!finished) begin
      fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
      finish_run();
    end
  end

  // Test vectors
  logic [256:0] in_mem [IN_DEPTH];
  logic [256:0] out_mem [OUT_DEPTH];
  logic [31:0] cfg_mem [CFG_DEPTH];
  int job_count = 0;
  int job_in_base [MAX_JOBS];
  int job_in_beats [MAX_JOBS];
  int job_out_base [MAX_JOBS];
  int job_out_beats [MAX_JOBS];
  logic [15:0] job_register [MAX_JOBS][REGISTER_COUNT];
  logic [11:0] job_status [MAX_JOBS];
  int job_flips [MAX_JOBS];

  function automatic int job_limit(input int job);
    return (job_register[job][0][7:0] == 8'd0) ? 1 : int'(job_register[job][0][7:0]);
  endfunction

  function automatic logic [7:0] register_address(input int index);
    if (index == 0)
      return ADDR_LIMIT;
    if (index <= 4)
      return ADDR_AGG + 8'(index - 1);
    return ADDR_VIC + 8'(index - 5);
  endfunction

  task automatic load_set(input string name);
    string prefix;
    int in_total;
    int out_total;
    prefix = {"tests/cases/", name};
    foreach (cfg_mem[i])
      cfg_mem[i] = '1;
    foreach (in_mem[i])
      in_mem[i] = '1;
    foreach (out_mem[i])
      out_mem[i] = '1;
    $readmemh({prefix, "_cfg.hex"}, cfg_mem);
    $readmemh({prefix, "_in.hex"}, in_mem);
    $readmemh({prefix, "_out.hex"}, out_mem);
    job_count = int'(cfg_mem[0]);
    if (cfg_mem[0] == '1 || job_count < 1 || job_count > MAX_JOBS) begin
      fail($sformatf("vectors: %s_cfg.hex missing or unreadable", prefix));
      finish_run();
    end
    in_total = 0;
    out_total = 0;
    for (int job = 0; job < job_count; job++) begin
      int line;
      line = 1 + 24 * job;
      job_in_base[job] = in_total;
      job_out_base[job] = out_total;
      job_in_beats[job] = int'(cfg_mem[line]);
      job_out_beats[job] = int'(cfg_mem[line + 1]);
      for (int index = 0; index < REGISTER_COUNT; index++)
        job_register[job][index] = cfg_mem[line + 2 + index][15:0];
      job_status[job] = cfg_mem[line + 23][11:0];
      job_flips[job] = int'(cfg_mem[line + 23][31:16]);
      in_total += job_in_beats[job];
      out_total += job_out_beats[job];
    end
    if (in_total > IN_DEPTH - 1 || out_total > OUT_DEPTH - 1) begin
      fail($sformatf("vectors: set %s is larger than the bench memories", name));
      finish_run();
    end
    if (in_mem[in_total - 1] == '1 || in_mem[in_total] != '1)
      fail($sformatf("vectors: %s_in.hex does not hold the %0d beats of its cfg", name, in_total));
    if (out_mem[out_total - 1] == '1 || out_mem[out_total] != '1)
      fail($sformatf("vectors: %s_out.hex does not hold the %0d beats of its cfg", name, out_total));
    for (int job = 0; job < job_count; job++)
      check_job_vectors(name, job);
    note($sformatf("set %s: %0d jobs, %0d input beats, %0d output beats", name, job_count, in_total, out_total));
  endtask

  // Data sent
  logic [256:0] sent_mem [SENT_DEPTH];
  bit sent_loaded = 1'b0;
  int sent_marked = 0;
  int sent_compared = 0;
  int sent_wrong [2] = '{0, 0};

  task automatic load_sent(input string name);
    string path;
    path = {"tests/cases/", name, "_sent.hex"};
    foreach (sent_mem[i])
      sent_mem[i] = '1;
    $readmemh(path, sent_mem);
    if (sent_mem[2 * DATA_BEATS * job_count - 1] == '1 || sent_mem[2 * DATA_BEATS * job_count] != '1) begin
      fail($sformatf("vectors: %s does not hold %0d data beats for each of %0d jobs", path, 2 * DATA_BEATS, job_count));
      finish_run();
      return;
    end
    for (int line = 0; line < 2 * DATA_BEATS * job_count; line++)
      if (sent_mem[line][256])
        sent_marked++;
    sent_loaded = 1'b1;
    note($sformatf("set %s: %0d data beats to compare with the data sent", name, sent_marked));
  endtask

  function automatic void compare_sent(input int job, input int beat, input logic [255:0] data);
    logic [256:0] sent;
    sent = sent_mem[2 * DATA_BEATS * job + beat];
    if (!sent[256])
      return;
    sent_wrong[beat / DATA_BEATS] += $countones(data ^ sent[255:0]);
    sent_compared++;
  endfunction

  function automatic void report_sent(input int job, input logic [11:0] status);
    string codeword [2];
    codeword = '{"victim", "aggressor"};
    for (int side = 0; side < 2; side++) begin
      if (sent_wrong[side] != 0)
        fail($sformatf("job %0d: %0d of %0d %s data bits differ from the data sent (status %03h)",
                       job, sent_wrong[side], 256 * DATA_BEATS, codeword[side], status));
      sent_wrong[side] = 0;
    end
  endfunction

  // Vectors must agree with the stream formats before they are trusted.
  function automatic void check_job_vectors(input string name, input int job);
    logic [256:0] status_beat;
    string where;
    where = $sformatf("vectors: %s job %0d", name, job);
    status_beat = out_mem[job_out_base[job] + job_out_beats[job] - 1];
    if (job_out_beats[job] == PACKET_BEATS) begin
      if (job_in_beats[job] != JOB_BEATS)
        fail({where, " decodes but does not have 180 input beats"});
      for (int beat = 0; beat < JOB_BEATS; beat++)
        if (in_mem[job_in_base[job] + beat][256] != (beat == JOB_BEATS - 1))
          fail($sformatf("%s input beat %0d has sr_tlast wrong", where, beat));
      for (int beat = 0; beat < PACKET_BEATS - 1; beat++)
        if (out_mem[job_out_base[job] + beat][256])
          fail($sformatf("%s output beat %0d has dec_tlast set", where, beat));
      if (status_beat[11])
        fail({where, " decodes but its status has framing_error"});
    end else if (job_out_beats[job] == 1) begin
      if (status_beat != FRAMING_PACKET)
        fail({where, " is misframed but its packet is not the framing status alone"});
    end else begin
      fail($sformatf("%s expects %0d output beats", where, job_out_beats[job]));
    end
    if (!status_beat[256] || status_beat[255:12] != '0)
      fail({where, " status beat is malformed"});
    if (status_beat[11:0] != job_status[job])
      fail($sformatf("%s status %03h in cfg, %03h in the output file", where, job_status[job], status_beat[11:0]));
  endfunction

  // Register shadow
  logic [7:0] shadow_limit = '0;
  logic [5:0] shadow_table [20];
  logic [11:0] shadow_last = '0;

  function automatic void registers_reset();
    logic [5:0] agg_reset [4];
    agg_reset = '{6'd12, 6'd4, 6'h3C, 6'h34};
    shadow_limit = LIMIT_RESET;
    shadow_last = '0;
    for (int level = 0; level < 4; level++) begin
      shadow_table[level] = agg_reset[level];
      for (int class_index = 0; class_index < 4; class_index++)
        shadow_table[4 + 4 * level + class_index] = agg_reset[level];
    end
  endfunction

  function automatic bit is_table(input logic [7:0] address);
    return (address >= ADDR_AGG && address <= ADDR_AGG + 8'd3) || (address >= ADDR_VIC && address <= ADDR_VIC + 8'd15);
  endfunction

  function automatic int table_index(input logic [7:0] address);
    return (address < ADDR_VIC) ? int'(address - ADDR_AGG) : 4 + int'(address - ADDR_VIC);
  endfunction

  function automatic logic [15:0] register_value(input logic [7:0] address);
    if (address == ADDR_CAP)
      return CAP_VALUE;
    if (address == ADDR_LIMIT)
      return {8'd0, shadow_limit};
    if (address == ADDR_LAST)
      return {4'd0, shadow_last};
    if (is_table(address))
      return {10'd0, shadow_table[table_index(address)]};
    return 16'd0;
  endfunction

  function automatic logic [5:0] table_entry(input logic [15:0] data);
    return (data[5:0] == 6'b100000) ? 6'b100001 : data[5:0];
  endfunction

  function automatic logic [15:0] value_after_write(input logic [7:0] address, input logic [15:0] data);
    if (address == ADDR_LIMIT)
      return {8'd0, data[7:0]};
    if (is_table(address))
      return {10'd0, table_entry(data)};
    return register_value(address);
  endfunction

  function automatic void register_write(input logic [7:0] address, input logic [15:0] data);
    if (address == ADDR_LIMIT)
      shadow_limit = data[7:0];
    else if (is_table(address))
      shadow_table[table_index(address)] = table_entry(data);
  endfunction

  // Core domain state
  int unsigned core_cycle = 0;
  logic [2:0] core_reset_history = '0;
  int core_reset_edges = 0;
  int core_release_cycle = -1;
  real core_release_time = 0.0;
  int release_move_cycle = -1;

  int feed_job [FEED_DEPTH];
  int feed_pushed = 0;
  int feed_index = 0;
  int feed_pos = 0;
  bit source_random = 1'b0;
  int source_percent = 60;
  logic [31:0] source_state = '0;
  int sustain_from = 1 << 30;
  int sustain_starts = 0;
  int source_stalls = 0;

  bit loader_busy = 1'b0;
  bit loader_discard = 1'b0;
  int loader_count = 0;
  int loader_entry = 0;
  int loader_entry_pos = 0;
  int started_count = 0;
  int ended_count = 0;
  int start_cycle [RECORD_DEPTH];
  real start_time [RECORD_DEPTH];
  int end_cycle [RECORD_DEPTH];
  bit awaiting_status = 1'b0;
  int quiet_wd_at_start = -1;

  logic [256:0] expect_beat [EXPECT_DEPTH];
  int expect_head = 0;
  int expect_tail = 0;
  int packet_job [RECORD_DEPTH];
  int packet_input [RECORD_DEPTH];
  int packet_head = 0;
  int packet_tail = 0;
  int packet_beat = 0;
  int packet_mismatches = 0;
  int mismatch_lines = 3;
  bit output_started = 1'b0;
  bit unexpected_valid = 1'b0;

  bit sink_random = 1'b0;
  int sink_percent = 50;
  logic [31:0] sink_state = '0;
  bit sink_hold = 1'b0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [256:0] previous_beat = '0;

  int done_count = 0;
  int done_job [RECORD_DEPTH];
  int done_input [RECORD_DEPTH];
  int done_cycle [RECORD_DEPTH];
  real done_time [RECORD_DEPTH];

  int wd_mode = 0;
  logic [31:0] wd_state = '0;
  int wd_edges = 0;
  logic wd_stage1_valid = 1'b0;
  logic wd_stage2_valid = 1'b0;
  logic [287:0] wd_stage1_data = '0;
  logic [287:0] wd_stage2_data = '0;
  bit wd_stage1_known = 1'b0;
  bit wd_stage2_known = 1'b0;
  int wd_beats = 0;

  function automatic logic [287:0] random_wd(inout logic [31:0] state);
    logic [287:0] word;
    for (int part = 0; part < 9; part++)
      word[32 * part +: 32] = xorshift(state);
    return word;
  endfunction

  function automatic logic [255:0] random_beat(inout logic [31:0] state);
    logic [255:0] word;
    for (int part = 0; part < 8; part++)
      word[32 * part +: 32] = xorshift(state);
    return word;
  endfunction

  function automatic void push_packet(input int job, input int input_number);
    if (job >= 0) begin
      for (int beat = 0; beat < job_out_beats[job]; beat++) begin
        expect_beat[expect_tail % EXPECT_DEPTH] = out_mem[job_out_base[job] + beat];
        expect_tail++;
      end
    end else begin
      expect_beat[expect_tail % EXPECT_DEPTH] = FRAMING_PACKET;
      expect_tail++;
    end
    packet_job[packet_tail % RECORD_DEPTH] = job;
    packet_input[packet_tail % RECORD_DEPTH] = input_number;
    packet_tail++;
  endfunction

  // The bench follows the loader's framing rules to know which packet each input job must give.
  function automatic void accept_beat(input logic last);
    int job;
    bit entry_end;
    bit framed;
    if (feed_index >= feed_pushed) begin
      fail("bench: a soft-read beat moved with no job queued");
      return;
    end
    job = feed_job[feed_index % FEED_DEPTH];
    entry_end = feed_pos == job_in_beats[job] - 1;
    if (!loader_busy) begin
      loader_busy = 1'b1;
      loader_count = 0;
      loader_discard = 1'b0;
      loader_entry = feed_index;
      loader_entry_pos = feed_pos;
      start_cycle[started_count % RECORD_DEPTH] = int'(core_cycle);
      start_time[started_count % RECORD_DEPTH] = $realtime;
      if (started_count == quiet_wd_at_start)
        wd_mode = 0;
      started_count++;
    end
    loader_count++;
    if (last) begin
      framed = !loader_discard && loader_count == JOB_BEATS;
      if (loader_entry_pos == 0 && loader_entry == feed_index && entry_end) begin
        if (framed != (job_out_beats[job] == PACKET_BEATS))
          fail($sformatf("vectors: job %0d framing disagrees with the sr_tlast rules", job));
        push_packet(job, started_count - 1);
      end else begin
        if (framed)
          fail("bench: a partial job ended well framed");
        push_packet(-1, started_count - 1);
      end
      end_cycle[(started_count - 1) % RECORD_DEPTH] = int'(core_cycle);
      ended_count++;
      loader_busy = 1'b0;
      loader_discard = 1'b0;
      awaiting_status = 1'b1;
    end else if (!loader_discard && loader_count == JOB_BEATS) begin
      loader_discard = 1'b1;
    end
    feed_pos++;
    if (feed_pos == job_in_beats[job]) begin
      feed_pos = 0;
      feed_index++;
    end
  endfunction

  function automatic void accept_output(input logic [256:0] beat);
    logic [256:0] expected;
    int job;
    if (expect_head == expect_tail) begin
      fail($sformatf("unexpected output beat %h", beat));
      return;
    end
    expected = expect_beat[expect_head % EXPECT_DEPTH];
    job = packet_job[packet_head % RECORD_DEPTH];
    if (beat != expected) begin
      packet_mismatches++;
      if (packet_mismatches <= mismatch_lines)
        fail($sformatf("output job %0d (vector job %0d) beat %0d\n  got      %h\n  expected %h",
                       done_count, job, packet_beat, beat, expected));
    end
    if (sent_loaded && job >= 0 && !expected[256] && packet_beat < 2 * DATA_BEATS)
      compare_sent(job, packet_beat, beat[255:0]);
    expect_head++;
    packet_beat++;
    if (expected[256]) begin
      if (packet_mismatches > mismatch_lines)
        fail($sformatf("output job %0d: %0d beats differ in all", done_count, packet_mismatches));
      if (sent_loaded && job >= 0)
        report_sent(job, beat[11:0]);
      done_job[done_count % RECORD_DEPTH] = job;
      done_input[done_count % RECORD_DEPTH] = packet_input[packet_head % RECORD_DEPTH];
      done_cycle[done_count % RECORD_DEPTH] = int'(core_cycle);
      done_time[done_count % RECORD_DEPTH] = $realtime;
      done_count++;
      packet_head++;
      packet_beat = 0;
      packet_mismatches = 0;
      awaiting_status = 1'b0;
      output_started = 1'b0;
      shadow_last = beat[11:0];
    end
  endfunction

  logic [4:0] core_fault = '0;

  always @(posedge core_clk) begin : core_monitor
    logic [4:0] fault_now;
    logic judged;
    logic in_reset;
    logic moved;
    logic taken;
    logic [256:0] beat;
    core_cycle++;
    in_reset = !(&core_reset_history);
    judged = core_reset_edges >= 3;

    // Ready and valid gating, judged once the power-up reset has acted, each fault reported once
    fault_now = '0;
    if (judged && in_reset) begin
      if (sr_tready !== 1'b0) begin
        fault_now[0] = 1'b1;
        if (!core_fault[0])
          fail("sr_tready is 1 while the core is in reset");
      end
      if (dec_tvalid !== 1'b0) begin
        fault_now[1] = 1'b1;
        if (!core_fault[1])
          fail("dec_tvalid is 1 while the core is in reset");
      end
    end else if (judged && sr_tready !== !awaiting_status) begin
      fault_now[2] = 1'b1;
      if (!core_fault[2]) begin
        if (awaiting_status)
          fail("sr_tready is 1 while a status beat is due");
        else
          fail("sr_tready is 0 while the loader is idle or loading");
      end
    end
    if (core_rst_n && !core_reset_history[0]) begin
      core_release_cycle = int'(core_cycle);
      core_release_time = $realtime;
      release_move_cycle = -1;
    end

    // Soft-read stream
    moved = sr_tvalid && sr_tready;
    if (moved) begin
      if (release_move_cycle < 0 && core_release_cycle >= 0)
        release_move_cycle = int'(core_cycle);
      accept_beat(sr_tlast);
    end
    if (!in_reset && sr_tready && !sr_tvalid && started_count >= sustain_from && started_count < sustain_starts)
      source_stalls++;

    // Decoded stream
    taken = judged && dec_tvalid && dec_tready;
    beat = {dec_tlast, dec_tdata};
    if (judged && !in_reset && previous_valid && !previous_ready) begin
      if (dec_tvalid !== 1'b1)
        fail("dec_tvalid fell before its beat was taken");
      else if (beat !== previous_beat)
        fail("dec_tdata or dec_tlast changed while dec_tvalid waited for dec_tready");
    end
    if (dec_tvalid && awaiting_status)
      output_started = 1'b1;
    if (judged && dec_tvalid && expect_head == expect_tail) begin
      if (!unexpected_valid)
        fail("dec_tvalid is 1 with no packet due");
      unexpected_valid = 1'b1;
    end else begin
      unexpected_valid = 1'b0;
    end
    if (taken)
      accept_output(beat);
    previous_valid = dec_tvalid;
    previous_ready = dec_tready;
    previous_beat = beat;

    // Core reset
    if (!core_rst_n) begin
      core_reset_edges++;
      loader_busy = 1'b0;
      loader_discard = 1'b0;
      awaiting_status = 1'b0;
      output_started = 1'b0;
      expect_head = expect_tail;
      packet_head = packet_tail;
      packet_beat = 0;
      packet_mismatches = 0;
      registers_reset();
    end
    core_reset_history = {core_reset_history[1:0], core_rst_n};

    // Soft-read source
    if (feed_index < feed_pushed) begin
      logic [256:0] next_beat;
      next_beat = in_mem[job_in_base[feed_job[feed_index % FEED_DEPTH]] + feed_pos];
      if (!(sr_tvalid && !moved))
        sr_tvalid <= !source_random || (xorshift(source_state) % 100 < source_percent);
      sr_tdata <= next_beat[255:0];
      sr_tlast <= next_beat[256];
    end else begin
      sr_tvalid <= 1'b0;
      sr_tlast <= 1'b0;
      sr_tdata <= random_beat(source_state);
    end

    // Decoded sink
    dec_tready <= !sink_hold && (!sink_random || (xorshift(sink_state) % 100 < sink_percent));

    // Write-data pass-through, modelled as two stages
    wd_edges++;
    if (wd_edges >= 3) begin
      if ($isunknown(wd_out_valid) || wd_out_valid != wd_stage2_valid) begin
        fault_now[3] = 1'b1;
        if (!core_fault[3])
          fail($sformatf("wd_out_valid is %b, expected %b two edges after wd_in_valid", wd_out_valid, wd_stage2_valid));
      end
      if (wd_stage2_known && wd_out_data !== wd_stage2_data) begin
        fault_now[4] = 1'b1;
        if (!core_fault[4])
          fail("wd_out_data is not the last valid wd_in_data two edges earlier");
      end
    end
    core_fault = fault_now;
    if (wd_stage1_valid) begin
      wd_stage2_data = wd_stage1_data;
      wd_stage2_known = wd_stage1_known;
    end
    wd_stage2_valid = wd_stage1_valid;
    wd_stage1_valid = wd_in_valid;
    if (wd_in_valid) begin
      wd_stage1_data = wd_in_data;
      wd_stage1_known = 1'b1;
      wd_beats++;
    end
    wd_in_valid <= (wd_mode == 2) || (wd_mode == 1 && (xorshift(wd_state) & 32'h80) != 0);
    wd_in_data <= random_wd(wd_state);
  end

  // Ring domain state
  int unsigned ring_cycle = 0;
  logic [2:0] ring_reset_history = '0;
  logic [16:0] tx_word [TX_DEPTH];
  int tx_head = 0;
  int tx_tail = 0;
  logic [31:0] ring_state = '0;

  logic [15:0] forward_word [FORWARD_DEPTH];
  int forward_arrival [FORWARD_DEPTH];
  bit forward_may_wait [FORWARD_DEPTH];
  bit forward_header [FORWARD_DEPTH];
  bit output_frame_open = 1'b0;
  int own_blocked = 0;
  int forward_head = 0;
  int forward_tail = 0;
  int held_words = 0;
  bit response_since_idle = 1'b0;

  bit rx_have_header = 1'b0;
  logic [15:0] rx_header = '0;
  int own_state = 0;
  logic [15:0] own_header = '0;
  int own_request_cycle = 0;
  int own_core_resets = 0;
  int own_done_count = 0;
  logic [15:0] own_response = '0;
  int own_latency = 0;
  int dropped_requests = 0;
  int expected_drops = 0;
  int ignored_words = 0;

  function automatic void forward_push(input logic [15:0] word, input bit header);
    forward_header[forward_tail % FORWARD_DEPTH] = header;
    forward_word[forward_tail % FORWARD_DEPTH] = word;
    forward_arrival[forward_tail % FORWARD_DEPTH] = int'(ring_cycle);
    forward_may_wait[forward_tail % FORWARD_DEPTH] = response_since_idle;
    forward_tail++;
  endfunction

  // Every node forwards with hops less one, so the bench predicts each word it must see again.
  function automatic void ring_arrival(input logic [15:0] word);
    if (!rx_have_header) begin
      rx_have_header = 1'b1;
      rx_header = word;
      if (word[15])
        forward_push(word, 1'b1);
      else if (word[13:10] != 4'd0)
        forward_push({word[15:14], word[13:10] - 4'd1, word[9:0]}, 1'b1);
    end else begin
      rx_have_header = 1'b0;
      if (rx_header[15] || rx_header[13:10] != 4'd0) begin
        forward_push(word, 1'b0);
      end else if (own_state == 0) begin
        own_state = 1;
        own_header = {1'b1, rx_header[14], 4'd0, 2'd0, rx_header[7:0]};
        own_request_cycle = int'(ring_cycle);
        own_blocked = 0;
        own_core_resets = core_reset_edges;
        // A request that meets the crossing's wait after a core reset is not held to the 12-cycle limit.
        if ($realtime - core_release_time < real'(RESET_WAIT_CYCLES + 8) * period_ns)
          own_core_resets = -1;
      end else begin
        dropped_requests++;
      end
    end
  endfunction

  function automatic void ring_output(input logic [15:0] word);
    int latency;
    if (own_state == 2) begin
      own_response = word;
      own_state = 0;
      own_done_count++;
    end else if (forward_head != forward_tail && word == forward_word[forward_head % FORWARD_DEPTH]) begin
      latency = int'(ring_cycle) - forward_arrival[forward_head % FORWARD_DEPTH];
      if (latency == 2)
        held_words++;
      if (latency != 1 && !(latency == 2 && forward_may_wait[forward_head % FORWARD_DEPTH]))
        fail($sformatf("ring word %h forwarded after %0d ring cycles", word, latency));
      output_frame_open = forward_header[forward_head % FORWARD_DEPTH];
      forward_head++;
    end else if (own_state == 1 && word == own_header) begin
      own_state = 2;
      response_since_idle = 1'b1;
      own_latency = int'(ring_cycle) - own_request_cycle;
      if (output_frame_open)
        fail($sformatf("ring response %h split a forwarded frame", word));
      if (own_core_resets == core_reset_edges && own_latency > RESPONSE_CYCLES + own_blocked)
        fail($sformatf("ring response %h left %0d ring cycles after the data word, %0d of them blocked",
                       word, own_latency, own_blocked));
    end else begin
      fail($sformatf("unexpected ring word %h (forward queue %s %h, response %s %h)", word,
                     choose(forward_head != forward_tail, "head", "empty"), forward_word[forward_head % FORWARD_DEPTH],
                     choose(own_state == 1, "due", "not due"), own_header));
    end
  endfunction

  bit ring_fault = 1'b0;
  int ring_reset_edges = 0;

  always @(posedge ring_clk) begin : ring_monitor
    logic node_reset;
    ring_cycle++;
    node_reset = !(&ring_reset_history);

    // Node output, judged once the power-up reset has acted
    if (ring_reset_edges < 3) begin
      ring_fault = 1'b0;
    end else if (node_reset) begin
      if (ring_out_valid !== 1'b0 && !ring_fault)
        fail("ring_out_valid is 1 while the node is in reset");
      ring_fault = ring_out_valid !== 1'b0;
    end else if (ring_out_valid) begin
      ring_output(ring_out_data);
    end
    if (forward_head != forward_tail && int'(ring_cycle) - forward_arrival[forward_head % FORWARD_DEPTH] > 2) begin
      fail($sformatf("ring word %h was lost", forward_word[forward_head % FORWARD_DEPTH]));
      forward_head++;
    end

    // Ring reset loses the words in flight
    if (!ring_rst_n) begin
      forward_head = forward_tail;
      output_frame_open = 1'b0;
      rx_have_header = 1'b0;
      own_state = 0;
      response_since_idle = 1'b0;
    end

    // A response cannot start while words arrive or a forwarded frame is open.
    if (own_state == 1 && (ring_in_valid || rx_have_header))
      own_blocked++;

    // Node input
    if (ring_in_valid) begin
      if (ring_rst_n && !node_reset)
        ring_arrival(ring_in_data);
      else
        ignored_words++;
    end else begin
      response_since_idle = 1'b0;
    end
    if (!ring_rst_n)
      ring_reset_edges++;
    ring_reset_history = {ring_reset_history[1:0], ring_rst_n};
  end

  // Ring words are driven at the falling edge, away from the node's sampling edge.
  always @(negedge ring_clk) begin : ring_driver
    if (tx_head != tx_tail) begin
      ring_in_valid <= tx_word[tx_head % TX_DEPTH][16];
      ring_in_data <= tx_word[tx_head % TX_DEPTH][15:0];
      tx_head++;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'(xorshift(ring_state));
    end
  end

  // Sequencing helpers
  task automatic core_steps(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_steps(input int count);
    repeat (count) begin
      @(posedge ring_clk);
      #(1.0);
    end
  endtask

  function automatic void ring_push(input logic valid, input logic [15:0] word);
    tx_word[tx_tail % TX_DEPTH] = {valid, word};
    tx_tail++;
  endfunction

  function automatic logic [15:0] request_header(input logic write, input logic [3:0] hops, input logic [7:0] address);
    return {1'b0, write, hops, 2'd0, address};
  endfunction

  task automatic ring_request(input logic write, input logic [7:0] address, input logic [15:0] data, output int ticket);
    ticket = own_done_count;
    ring_push(1'b1, request_header(write, 4'd0, address));
    ring_push(1'b1, data);
  endtask

  task automatic ring_await(input int ticket, input int limit, output logic [15:0] response, output bit answered);
    int cycles;
    cycles = 0;
    while (own_done_count == ticket && cycles < limit + (tx_tail - tx_head)) begin
      ring_steps(1);
      cycles++;
    end
    answered = own_done_count != ticket;
    response = own_response;
  endtask

  // Register accesses run in one agent process, so that each call site stays small.
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_CHECK = 2;
  int agent_issued = 0;
  int agent_done = 0;
  int agent_op = 0;
  logic [7:0] agent_address = '0;
  logic [15:0] agent_data = '0;
  logic [15:0] agent_result = '0;
  int writes_while_decoding = 0;

  initial begin : ring_agent
    int ticket;
    bit answered;
    logic [15:0] response;
    logic [15:0] expected;
    forever begin
      wait (agent_issued != agent_done);
      if (agent_op == OP_WRITE) begin
        expected = value_after_write(agent_address, agent_data);
        ring_request(1'b1, agent_address, agent_data, ticket);
      end else begin
        ring_request(1'b0, agent_address, 16'h5A5A, ticket);
      end
      ring_await(ticket, 40, response, answered);
      if (agent_op == OP_WRITE) begin
        register_write(agent_address, agent_data);
        if (awaiting_status && !output_started)
          writes_while_decoding++;
      end else begin
        expected = register_value(agent_address);
      end
      agent_result = answered ? response : 'x;
      if (!answered)
        fail($sformatf("no ring response to the %s of %h", choose(agent_op == OP_WRITE, "write", "read"), agent_address));
      else if (agent_op != OP_READ && response !== expected)
        fail($sformatf("ring %s of %h with %h answered %h, expected %h", choose(agent_op == OP_WRITE, "write", "read"),
                       agent_address, agent_data, response, expected));
      agent_done++;
    end
  end

  task automatic ring_access(input int op, input logic [7:0] address, input logic [15:0] data);
    agent_op = op;
    agent_address = address;
    agent_data = data;
    agent_issued++;
    wait (agent_done == agent_issued);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    ring_access(OP_WRITE, address, data);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] response);
    ring_access(OP_READ, address, 16'h0000);
    response = agent_result;
  endtask

  task automatic ring_read_check(input logic [7:0] address);
    ring_access(OP_CHECK, address, 16'h0000);
  endtask

  // Jobs
  int register_total = REGISTER_COUNT;

  task automatic program_job(input int job, input bit every);
    for (int index = 0; index < register_total; index++) begin
      logic [7:0] address;
      address = register_address(index);
      if (every || register_value(address) != value_after_write(address, job_register[job][index]))
        ring_write(address, job_register[job][index]);
    end
  endtask

  task automatic read_back_registers();
    for (int index = 0; index < register_total; index++)
      ring_read_check(register_address(index));
  endtask

  task automatic send_job(input int job);
    @(negedge core_clk);
    feed_job[feed_pushed % FEED_DEPTH] = job;
    feed_pushed++;
  endtask

  function automatic int timeout_cycles(input int iterations);
    return 4 * (JOB_BEATS + PACKET_BEATS + 500 + (iterations + 1) * ITERATION_CYCLES);
  endfunction

  // Timeouts follow the iterations the model reports, so a job that runs on fails early.
  function automatic int job_timeout(input int job);
    return timeout_cycles((job_status[job][7:0] == 8'd0) ? 1 : int'(job_status[job][7:0]));
  endfunction

  function automatic int limit_timeout(input int job);
    return timeout_cycles(job_limit(job));
  endfunction

  task automatic wait_done(input int count, input int limit);
    int cycles;
    cycles = 0;
    while (done_count < count && cycles < limit) begin
      core_steps(1);
      cycles++;
    end
    if (done_count < count) begin
      fail($sformatf("timeout: %0d of %0d packets after %0d cycles", done_count, count, cycles));
      finish_run();
    end
  endtask

  task automatic wait_started(input int count);
    int cycles;
    cycles = 0;
    while (started_count < count && cycles < 50000) begin
      core_steps(1);
      cycles++;
    end
    if (started_count < count) begin
      fail("timeout: a job's first beat never moved");
      finish_run();
    end
  endtask

  task automatic wait_ended(input int count);
    int cycles;
    cycles = 0;
    while (ended_count < count && cycles < 50000) begin
      core_steps(1);
      cycles++;
    end
    if (ended_count < count) begin
      fail("timeout: a job's last beat never moved");
      finish_run();
    end
  endtask

  // Program each job while the block is idle, then send it and wait for its packet.
  task automatic run_jobs_idle(input int first, input int last);
    for (int job = first; job <= last; job++) begin
      program_job(job, job == first);
      if (job == first)
        read_back_registers();
      send_job(job);
      wait_done(done_count + 1, job_timeout(job));
      ring_read_check(ADDR_LAST);
    end
  endtask

  // Program each job while the one before it decodes, so the stream runs back to back.
  task automatic run_jobs_ahead(input int first, input int last);
    int base_started;
    int base_done;
    base_started = started_count;
    base_done = done_count;
    program_job(first, 1'b1);
    read_back_registers();
    send_job(first);
    for (int job = first + 1; job <= last; job++) begin
      wait_started(base_started + job - first);
      program_job(job, 1'b0);
      send_job(job);
      wait_done(base_done + job - first, job_timeout(job - 1));
      ring_read_check(ADDR_LAST);
    end
    wait_done(base_done + last - first + 1, job_timeout(last));
    ring_read_check(ADDR_LAST);
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_steps(cycles);
    core_rst_n = 1'b1;
  endtask

  // Vector intent
  function automatic void expect_status_bits(input int job, input logic [11:0] mask, input logic [11:0] value, input string what);
    if (job >= job_count || (job_status[job] & mask) != value)
      fail($sformatf("vectors: job %0d is not %s (status %03h)", job, what, (job < job_count) ? job_status[job] : 12'h0));
  endfunction

  function automatic void expect_jobs(input int count);
    if (job_count != count)
      fail($sformatf("vectors: %0d jobs in the set, %0d expected", job_count, count));
  endfunction

  // Runs
  task automatic test_workload();
    logic [15:0] capability;
    int latency [2];
    int difference;
    int last;
    expect_jobs(6);
    if (job_register[0][0] != 16'd2 || job_register[1][0] != 16'd4)
      fail("vectors: workload J0 and J1 do not have limits 2 and 4");
    for (int beat = 0; beat < JOB_BEATS; beat++)
      if (in_mem[job_in_base[0] + beat] != in_mem[job_in_base[1] + beat])
        fail($sformatf("vectors: workload J0 and J1 differ at input beat %0d", beat));
    expect_status_bits(0, 12'h400, 12'h400, "stopped at its limit");
    expect_status_bits(1, 12'h400, 12'h400, "stopped at its limit");
    for (int job = 2; job < job_count; job++)
      expect_status_bits(job, 12'h700, 12'h300, "a converging job");
    wd_mode = 1;
    quiet_wd_at_start = started_count + 2;
    sustain_from = started_count + 1;
    sustain_starts = started_count + job_count;
    ring_read(ADDR_CAP, capability);
    $display("FIGURE lanes %0d", capability[7:0]);
    if (capability != 16'(LANES))
      fail($sformatf("CAP reads %h, expected %0d lanes", capability, LANES));
    run_jobs_ahead(0, job_count - 1);

    for (int job = 0; job < job_count; job++)
      if (end_cycle[job] - start_cycle[job] != JOB_BEATS - 1)
        fail($sformatf("workload job %0d loaded in %0d cycles", job, end_cycle[job] - start_cycle[job] + 1));
    if (source_stalls != 0)
      fail($sformatf("the source left sr_tready unused in %0d cycles", source_stalls));
    for (int job = 0; job < 2; job++)
      latency[job] = done_cycle[job] - end_cycle[done_input[job]];
    difference = latency[1] - latency[0];
    note($sformatf("latency J0 %0d cycles, J1 %0d cycles", latency[0], latency[1]));
    $display("FIGURE iteration_cycles %0d", difference / 2);
    if (difference != 2 * ITERATION_CYCLES)
      fail($sformatf("two iterations took %0d cycles, expected %0d", difference, 2 * ITERATION_CYCLES));
    last = done_count - 1;
    $display("FIGURE workload_start_ns %0.3f", start_time[2]);
    $display("FIGURE workload_end_ns %0.3f", done_time[last]);
  endtask

  task automatic test_mixed();
    expect_jobs(5);
    expect_status_bits(0, 12'h7FF, 12'h301, "clean");
    expect_status_bits(2, 12'h7FF, 12'h301, "clean");
    expect_status_bits(3, 12'h700, 12'h400, "very noisy");
    expect_status_bits(1, 12'h700, 12'h300, "a converging noisy job");
    expect_status_bits(4, 12'h700, 12'h300, "a converging noisy job");
    wd_mode = 1;
    run_jobs_ahead(0, job_count - 1);
  endtask

  task automatic test_limit();
    expect_jobs(2);
    expect_status_bits(0, 12'h400, 12'h400, "stopped at its limit");
    if (job_flips[0] == 0)
      fail("vectors: limit job 0 has no adjuster flip");
    expect_status_bits(1, 12'h700, 12'h300, "converged");
    if (int'(job_status[1][7:0]) != job_limit(1))
      fail("vectors: limit job 1 does not converge in its last iteration");
    wd_mode = 1;
    run_jobs_idle(0, job_count - 1);
  endtask

  task automatic test_flips();
    for (int job = 0; job < job_count; job++) begin
      expect_status_bits(job, 12'h700, 12'h300, "converged");
      if (job_flips[job] == 0)
        fail($sformatf("vectors: flips job %0d has no adjuster flip", job));
    end
    wd_mode = 1;
    run_jobs_idle(0, job_count - 1);
  endtask

  // Each job keeps one unsatisfied row in layer 15 with no decision changing, so
  // that codeword's converged flag must stay 0.
  task automatic test_parity();
    expect_jobs(2);
    expect_status_bits(0, 12'h7FF, 12'h501, "at its limit with the victim alone converged");
    expect_status_bits(1, 12'h7FF, 12'h601, "at its limit with the aggressor alone converged");
    wd_mode = 1;
    run_jobs_idle(0, job_count - 1);
  endtask

  // Codewords corrected early in a long job, which must leave with the data sent. Job 0
  // runs on the reset registers straight after the resets, with sr_tvalid and dec_tready at 1.
  task automatic test_collapse();
    int first;
    expect_jobs(5);
    for (int index = 0; index < REGISTER_COUNT; index++)
      if (value_after_write(register_address(index), job_register[0][index]) != register_value(register_address(index)))
        fail($sformatf("vectors: collapse job 0 does not keep register %h at its reset value", register_address(index)));
    expect_status_bits(0, 12'h7FF, 12'h510, "at limit 16 with the victim alone converged");
    expect_status_bits(1, 12'h7FF, 12'h401, "at limit 1");
    expect_status_bits(2, 12'h700, 12'h300, "converged");
    expect_status_bits(3, 12'h700, 12'h300, "converged");
    expect_status_bits(4, 12'h700, 12'h500, "at its limit with the victim alone converged");
    if (job_limit(1) != 1 || job_limit(2) != 16 || job_limit(4) <= 16)
      fail("vectors: collapse jobs 1, 2 and 4 do not have limits 1, 16 and above 16");
    for (int beat = 0; beat < JOB_BEATS; beat++)
      if (in_mem[job_in_base[1] + beat] != in_mem[job_in_base[2] + beat])
        fail($sformatf("vectors: collapse jobs 1 and 2 differ at input beat %0d", beat));
    for (int job = 0; job < job_count; job++)
      for (int beat = 0; beat < DATA_BEATS; beat++)
        if (!sent_mem[2 * DATA_BEATS * job + beat][256])
          fail($sformatf("vectors: collapse job %0d victim beat %0d is not compared with the data sent", job, beat));
    wd_mode = 1;
    mismatch_lines = 1;

    // A decoder that loses a victim runs on to the limit, so each job is given its limit
    // in time, and the packet shows how many data bits were lost.
    read_back_registers();
    first = started_count;
    send_job(0);
    wait_done(done_count + 1, limit_timeout(0));
    if (end_cycle[first % RECORD_DEPTH] - start_cycle[first % RECORD_DEPTH] != JOB_BEATS - 1)
      fail($sformatf("collapse job 0 loaded in %0d cycles",
                     end_cycle[first % RECORD_DEPTH] - start_cycle[first % RECORD_DEPTH] + 1));
    ring_read_check(ADDR_LAST);

    for (int job = 1; job < job_count; job++) begin
      program_job(job, 1'b0);
      send_job(job);
      wait_done(done_count + 1, limit_timeout(job));
      ring_read_check(ADDR_LAST);
    end
    if (sent_compared != sent_marked)
      fail($sformatf("%0d of %0d data beats were compared with the data sent", sent_compared, sent_marked));
  endtask

  task automatic test_backpressure();
    source_random = 1'b1;
    sink_random = 1'b1;
    wd_mode = 1;
    run_jobs_idle(0, job_count - 1);
  endtask

  task automatic test_framing();
    expect_jobs(5);
    for (int job = 0; job < job_count; job++)
      if (job_out_beats[job] != ((job % 2 == 0) ? PACKET_BEATS : 1))
        fail($sformatf("vectors: framing job %0d gives %0d output beats", job, job_out_beats[job]));
    if (job_in_beats[1] >= JOB_BEATS || job_in_beats[3] <= JOB_BEATS)
      fail("vectors: framing jobs 1 and 3 are not an early and a missing sr_tlast");
    wd_mode = 1;
    run_jobs_idle(0, job_count - 1);
  endtask

  // Each job's tables and limit are written while the job before it decodes, and the sink
  // waits for the last write. Jobs 2 and 3 depend on the hold of a saturated value in the
  // neighbor adjust and in the lanes.
  task automatic test_tables();
    bit differs;
    expect_jobs(4);
    for (int job = 1; job < job_count; job++) begin
      differs = 1'b0;
      for (int index = 0; index < REGISTER_COUNT; index++)
        if (job_register[job - 1][index] != job_register[job][index])
          differs = 1'b1;
      if (!differs)
        fail($sformatf("vectors: tables jobs %0d and %0d use the same registers", job - 1, job));
    end
    for (int job = 2; job < 4; job++)
      expect_status_bits(job, 12'h700, 12'h400, "at its limit with neither codeword converged");
    wd_mode = 1;
    program_job(0, 1'b1);
    read_back_registers();
    send_job(0);
    for (int job = 1; job < job_count; job++) begin
      wait_ended(ended_count + 1);
      sink_hold = 1'b1;
      writes_while_decoding = 0;
      program_job(job, 1'b0);
      note($sformatf("%0d register writes landed while job %0d decoded", writes_while_decoding, job - 1));
      if (writes_while_decoding == 0)
        fail($sformatf("no register write landed while job %0d decoded", job - 1));
      read_back_registers();
      @(negedge core_clk);
      sink_hold = 1'b0;
      wait_done(done_count + 1, job_timeout(job - 1));
      ring_read_check(ADDR_LAST);
      send_job(job);
    end
    wait_done(done_count + 1, job_timeout(job_count - 1));
    ring_read_check(ADDR_LAST);
  endtask

  // Write-data bursts and pauses, and a core reset under random write traffic
  task automatic passthrough_bursts();
    wd_mode = 2;
    core_steps(40);
    wd_mode = 0;
    core_steps(20);
    wd_mode = 1;
    core_steps(40);
    core_reset_pulse(10);
    core_steps(100);
    if (wd_beats < 200)
      fail($sformatf("only %0d write-data beats passed", wd_beats));
  endtask

  // Words for other nodes: requests with hops above 0 and responses from upstream.
  function automatic void push_traffic(input int frames, input int gap_every, input bit split, inout logic [31:0] state);
    for (int frame = 0; frame < frames; frame++) begin
      logic [31:0] draw;
      logic [3:0] hops;
      draw = xorshift(state);
      hops = (draw[3:0] == 4'd0) ? 4'd1 : draw[3:0];
      if (draw[4])
        ring_push(1'b1, {1'b1, draw[5], 4'd0, 2'd0, 8'hE0 | 8'(draw[11:8])});
      else
        ring_push(1'b1, request_header(draw[5], hops, draw[23:16]));
      if (split && gap_every > 0 && frame % gap_every == gap_every - 1)
        ring_push(1'b0, draw[31:16]);
      ring_push(1'b1, 16'(xorshift(state)));
      if (!split && gap_every > 0 && frame % gap_every == gap_every - 1)
        ring_push(1'b0, draw[31:16]);
    end
  endfunction

  task automatic wait_ring_quiet();
    int cycles;
    cycles = 0;
    while ((tx_head != tx_tail || forward_head != forward_tail) && cycles < TX_DEPTH) begin
      ring_steps(1);
      cycles++;
    end
    ring_steps(4);
    if (forward_head != forward_tail)
      fail("forwarded ring words did not all arrive");
  endtask

  task automatic test_ring();
    logic [7:0] unlisted [16];
    logic [15:0] response;
    logic [31:0] state;
    int ticket;
    bit answered;
    wd_mode = 1;
    unlisted = '{8'h03, 8'h04, 8'h08, 8'h0F, 8'h14, 8'h18, 8'h1F, 8'h30,
                 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hA5, 8'hC0, 8'hFE, 8'hFF};

    // Reset values
    ring_read_check(ADDR_CAP);
    ring_read_check(ADDR_LAST);
    read_back_registers();
    foreach (unlisted[i])
      ring_read_check(unlisted[i]);

    // Writes that must be ignored
    ring_write(ADDR_CAP, 16'hFFFF);
    ring_write(ADDR_LAST, 16'h0FFF);
    ring_write(8'h03, 16'hFFFF);
    ring_write(8'h14, 16'h0015);
    ring_write(8'h30, 16'h0015);
    ring_write(8'hFF, 16'hFFFF);
    ring_read_check(ADDR_CAP);
    ring_read_check(ADDR_LAST);
    ring_read_check(8'h03);
    ring_read_check(8'h14);
    ring_read_check(8'h30);
    ring_read_check(8'hFF);

    // Every register written twice and read once; -32 is stored as -31
    for (int index = 0; index < register_total; index++)
      ring_write(register_address(index), (index == 0) ? 16'hA5C3 : 16'hFFE0);
    for (int index = 0; index < register_total; index++) begin
      ring_write(register_address(index), (index == 0) ? 16'h0007 : 16'(index * 11 + 5));
      ring_read_check(register_address(index));
    end
    ring_write(ADDR_VIC + 8'd7, 16'h0020);
    ring_read_check(ADDR_VIC + 8'd7);

    // Descending order, then every register read back, so that a write that
    // also lands on another entry is seen
    for (int index = register_total - 1; index >= 0; index--)
      ring_write(register_address(index), (index == 0) ? 16'h0009 : 16'(index * 7 + 3));
    for (int index = 0; index < register_total; index++)
      ring_read_check(register_address(index));

    // Forwarding with and without gaps
    state = 32'h2545F491 ^ seed;
    for (int hops = 1; hops < 16; hops++) begin
      ring_push(1'b1, request_header(hops[0], 4'(hops), 8'(hops * 17)));
      ring_push(1'b1, 16'(hops * 4111));
      if (hops % 3 == 0)
        ring_push(1'b0, 16'hFFFF);
    end
    ring_push(1'b1, 16'hC5A5);
    ring_push(1'b1, 16'h1234);
    ring_push(1'b1, 16'h80EE);
    ring_push(1'b1, 16'hBEEF);
    push_traffic(20, 0, 1'b0, state);
    push_traffic(12, 1, 1'b1, state);
    wait_ring_quiet();

    // A response that meets arriving traffic: every idle input cycle between frames is followed by a word
    held_words = 0;
    ring_request(1'b0, ADDR_AGG + 8'd2, 16'h0000, ticket);
    push_traffic(24, 2, 1'b0, state);
    ring_await(ticket, 60, response, answered);
    if (!answered)
      fail("no ring response while traffic arrived");
    else if (response != register_value(ADDR_AGG + 8'd2))
      fail($sformatf("ring read under traffic returned %h, expected %h", response, register_value(ADDR_AGG + 8'd2)));
    wait_ring_quiet();
    note($sformatf("%0d arriving words were held behind the response", held_words));
    if (held_words == 0)
      fail("the response did not meet arriving traffic");

    // Idle cycles only inside frames, where a response must not start
    ring_request(1'b0, ADDR_VIC + 8'd4, 16'h0000, ticket);
    push_traffic(16, 1, 1'b1, state);
    ring_await(ticket, 80, response, answered);
    if (!answered || response != register_value(ADDR_VIC + 8'd4))
      fail("a read under traffic with gaps inside frames was not answered as expected");
    wait_ring_quiet();

    // A request that meets an unanswered one is dropped without a response
    ring_request(1'b0, ADDR_AGG + 8'd3, 16'h0000, ticket);
    ring_push(1'b1, request_header(1'b1, 4'd0, ADDR_VIC + 8'd9));
    ring_push(1'b1, 16'h0011);
    expected_drops++;
    ring_await(ticket, 40, response, answered);
    if (!answered || response != register_value(ADDR_AGG + 8'd3))
      fail("the first of two requests was not answered as expected");
    ring_steps(RESPONSE_CYCLES + 4);
    if (own_done_count != ticket + 1)
      fail("a request that met an unanswered one was answered");
    ring_read_check(ADDR_VIC + 8'd9);

    // A decode, then LAST
    run_jobs_idle(0, 0);
    ring_write(ADDR_LAST, 16'h0000);
  endtask

  // The late reset comes two ring cycles before a normal response would leave.
  task automatic caught_read(input bit late);
    logic [15:0] prior;
    logic [15:0] response;
    real delay_ns;
    int ticket;
    bit answered;
    int cycles;
    prior = {8'd0, 8'h5A ^ 8'(core_reset_edges)};
    ring_write(ADDR_LIMIT, prior);
    delay_ns = (late && own_latency > 4) ? 10.0 * real'(own_latency - 2) : 10.0;
    ring_request(1'b0, ADDR_LIMIT, 16'h0000, ticket);
    cycles = 0;
    while (own_state == 0 && own_done_count == ticket && cycles < 40) begin
      ring_steps(1);
      cycles++;
    end
    #(delay_ns);
    core_reset_pulse(20);
    ring_await(ticket, 60, response, answered);
    if (!answered)
      fail("no ring response to a read caught by a core reset");
    else if (response != prior && response != {8'd0, LIMIT_RESET})
      fail($sformatf("read caught by a core reset returned %h, expected %h or %h", response, prior, LIMIT_RESET));
    else
      note($sformatf("read caught %0.1f ns after its data word returned %s", delay_ns,
                     choose(response == prior, "the value before the reset", "the reset value")));
  endtask

  // The write is answered with its value, and the register then holds it or its reset value.
  task automatic caught_write();
    logic [15:0] response;
    logic [15:0] written;
    int ticket;
    bit answered;
    written = 16'h0027;
    ring_request(1'b1, ADDR_LIMIT, written, ticket);
    for (int cycles = 0; cycles < 40 && own_state == 0 && own_done_count == ticket; cycles++)
      ring_steps(1);
    #(10.0);
    core_reset_pulse(20);
    ring_await(ticket, 60, response, answered);
    if (!answered)
      fail("no ring response to a write caught by a core reset");
    else if (response != written)
      fail($sformatf("write caught by a core reset answered %h, expected %h", response, written));
    ring_read(ADDR_LIMIT, response);
    if (response != written && response != {8'd0, LIMIT_RESET})
      fail($sformatf("write caught by a core reset left LIMIT at %h, expected %h or %h", response, written, LIMIT_RESET));
    else
      note($sformatf("write caught by a core reset %s", choose(response == written, "took effect", "was cleared")));
    register_write(ADDR_LIMIT, response);
  endtask

  task automatic test_core_reset();
    int base;
    int remaining;
    int release_before;
    expect_status_bits(0, 12'h7FF, 12'h301, "clean");
    wd_mode = 2;
    run_jobs_idle(0, 0);

    // Mid-load: the rest of the job follows at once and is misframed
    send_job(0);
    while (feed_pos < JOB_BEATS / 2)
      core_steps(1);
    base = done_count;
    release_before = core_release_cycle;
    core_reset_pulse(8);
    remaining = (feed_index < feed_pushed) ? job_in_beats[0] - feed_pos : 0;
    note($sformatf("core reset in mid-load, %0d beats left", remaining));
    if (remaining == 0)
      fail("bench: the mid-load reset came after the last beat");
    while (core_release_cycle == release_before || release_move_cycle < 0)
      core_steps(1);
    if (release_move_cycle - core_release_cycle != 3)
      fail($sformatf("first beat after the reset moved %0d edges after core_rst_n rose, expected at the fourth",
                     release_move_cycle - core_release_cycle + 1));
    wait_done(base + 1, job_timeout(0));
    if (done_job[base % RECORD_DEPTH] != -1)
      fail("bench: the misframed remainder was not a bench packet");
    read_back_registers();
    ring_read_check(ADDR_CAP);
    ring_read_check(ADDR_LAST);

    // Ring accesses caught by a core reset
    caught_read(1'b0);
    caught_read(1'b1);
    caught_write();

    // Mid-decode: the job is dropped
    program_job(0, 1'b1);
    send_job(0);
    wait_ended(ended_count + 1);
    core_steps(300);
    base = done_count;
    if (!awaiting_status)
      fail("bench: the job finished before the mid-decode reset");
    core_reset_pulse(6);
    core_steps(2 * ITERATION_CYCLES);

    // Mid-unload: the packet is cut off while dec_tvalid waits for dec_tready
    program_job(0, 1'b1);
    @(negedge core_clk);
    sink_hold = 1'b1;
    send_job(0);
    while (!dec_tvalid)
      core_steps(1);
    sink_hold = 1'b0;
    core_steps(10);
    sink_hold = 1'b1;
    core_steps(3);
    if (!dec_tvalid || done_count != base)
      fail("bench: no packet was waiting for the mid-unload reset");
    core_reset_pulse(6);
    @(negedge core_clk);
    sink_hold = 1'b0;
    core_steps(200);

    // Decoding resumes
    run_jobs_idle(0, 0);
    passthrough_bursts();
  endtask

  task automatic test_ring_reset();
    int job;
    int base;
    int ticket;
    bit answered;
    logic [15:0] response;
    logic [15:0] prior;
    logic [15:0] written;
    logic [31:0] state;
    job = 0;
    for (int candidate = 0; candidate < job_count; candidate++)
      if (job_status[candidate][7:0] > job_status[job][7:0])
        job = candidate;
    wd_mode = 1;
    program_job(job, 1'b1);
    read_back_registers();
    send_job(job);
    wait_ended(ended_count + 1);
    base = done_count;

    // Ring reset in mid-traffic, catching a write in its handshake
    state = 32'h9E3779B9 ^ seed;
    prior = register_value(ADDR_VIC + 8'd15);
    written = {10'd0, ~prior[5:0]};
    push_traffic(4, 2, 1'b1, state);
    ring_request(1'b1, ADDR_VIC + 8'd15, written, ticket);
    push_traffic(12, 0, 1'b0, state);
    while (own_state == 0 && own_done_count == ticket)
      ring_steps(1);
    ring_steps(1);
    ring_rst_n = 1'b0;
    ring_steps(2);
    tx_head = tx_tail;
    ring_steps(1);
    if (done_count != base || !awaiting_status)
      fail("bench: the job finished before the ring reset");

    // Words at the first three edges after the release are ignored, a frame at the fourth is taken
    ring_rst_n = 1'b1;
    ticket = own_done_count;
    ring_push(1'b1, request_header(1'b0, 4'd0, ADDR_LIMIT));
    ring_push(1'b1, 16'h0000);
    ring_push(1'b1, request_header(1'b0, 4'd0, ADDR_CAP));
    ring_push(1'b1, request_header(1'b0, 4'd0, ADDR_AGG + 8'd1));
    ring_push(1'b1, 16'h0000);
    ring_await(ticket, 40, response, answered);
    if (!answered)
      fail("no response to the frame sampled at the fourth edge after the ring reset");
    else if (response != register_value(ADDR_AGG + 8'd1))
      fail($sformatf("frame after the ring reset read %h, expected %h", response, register_value(ADDR_AGG + 8'd1)));
    if (ignored_words < 3)
      fail("bench: fewer than three words were sent during the ignored edges");

    // The caught write took effect or not; the registers are otherwise untouched
    ring_read(ADDR_VIC + 8'd15, response);
    if (response != prior && response != value_after_write(ADDR_VIC + 8'd15, written))
      fail($sformatf("write caught by the ring reset left %h, expected %h or %h", response, prior, written));
    register_write(ADDR_VIC + 8'd15, response);
    read_back_registers();
    push_traffic(10, 3, 1'b1, state);
    wait_ring_quiet();

    wait_done(base + 1, job_timeout(job));
    ring_read_check(ADDR_LAST);
  endtask

  task automatic end_of_run_checks();
    core_steps(20);
    ring_steps(4);
    if (feed_index != feed_pushed)
      fail("input beats were left unsent");
    if (expect_head != expect_tail)
      fail($sformatf("%0d output beats never came", expect_tail - expect_head));
    if (forward_head != forward_tail)
      fail("forwarded ring words never came");
    if (own_state != 0)
      fail("a ring response never came");
    if (dropped_requests != expected_drops)
      fail($sformatf("bench: %0d requests met a busy node, %0d planned", dropped_requests, expected_drops));
  endtask

  // Main sequence
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "mixed";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 0.1 || period_ns > 100.0) begin
      fail($sformatf("+period_ns=%f is out of range", period_ns));
      finish_run();
    end
    core_high_ns = real'(int'(period_ns * 1000.0) / 2) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    source_state = (32'h1234_5678 ^ (seed * 32'd2654435761)) | 32'd1;
    sink_state = (32'h8765_4321 ^ (seed * 32'd40503)) | 32'd1;
    wd_state = (32'hC0FF_EE11 ^ seed) | 32'd1;
    ring_state = (32'h0BAD_F00D ^ seed) | 32'd1;
    registers_reset();
    note($sformatf("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns));
    clocks_ready = 1'b1;

    // Power-up with both resets asserted and wd_in_valid at 0
    core_steps(10);
    ring_steps(4);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_steps(5);

    load_set((test_name inside {"workload", "limit", "flips", "framing", "tables", "parity", "collapse"}) ? test_name : "mixed");
    if (test_name == "collapse")
      load_sent(test_name);

    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "limit": test_limit();
      "flips": test_flips();
      "backpressure": test_backpressure();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "framing": test_framing();
      "tables": test_tables();
      "parity": test_parity();
      "collapse": test_collapse();
      default: fail($sformatf("unknown +test=%s", test_name));
    endcase
    end_of_run_checks();
    note($sformatf("%0d packets checked, %0d write-data beats, %0d core cycles", done_count, wd_beats, core_cycle));
    finish_run();
  end

endmodule
