// Four-state reset check of sungrebe on Icarus Verilog
`timescale 1ps/1ps

module four_state_tb;

  localparam int CORE_LOW_PS = 469;
  localparam int CORE_HIGH_PS = 468;
  localparam int RING_HALF_PS = 5000;
  localparam int CORE_RESET_EDGES = 8;
  localparam int RING_RESET_EDGES = 4;
  localparam int RING_IGNORED_EDGES = 3;
  localparam int RESPONSE_CYCLES = 24;
  localparam int TRAILING_CYCLES = 40;
  localparam int ITERATION_CYCLES = 1984;
  localparam int JOB_MARGIN_CYCLES = 1000;
  localparam time SETUP_PS = 10_000_000;

  // Rising edges after which each output is judged
  localparam int CORE_JUDGED_EDGES = 1;
  localparam int RING_JUDGED_EDGES = 1;
  localparam int PASS_JUDGED_EDGES = 2;
  localparam int SCAN_JUDGED_EDGES = 1;

  localparam int SR_TREADY = 0;
  localparam int DEC_TVALID = 1;
  localparam int DEC_TLAST = 2;
  localparam int RING_OUT_VALID = 3;
  localparam int SCAN_OUT = 4;
  localparam int WD_OUT_VALID = 5;
  localparam int OUTPUTS = 6;

  localparam int JOB_LINES = 24;
  localparam int MAX_INPUT_BEATS = 4096;
  localparam int MAX_OUTPUT_BEATS = 1024;
  localparam int MAX_CFG_LINES = 1024;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic [255:0] sr_tdata = '0;
  logic         sr_tvalid = 1'b0;
  logic         sr_tlast = 1'b0;
  logic         sr_tready;

  logic [255:0] dec_tdata;
  logic         dec_tvalid;
  logic         dec_tlast;
  logic         dec_tready = 1'b0;

  logic [287:0] wd_in_data = '0;
  logic         wd_in_valid = 1'b0;
  logic [287:0] wd_out_data;
  logic         wd_out_valid;

  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  sungrebe dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .sr_tdata       (sr_tdata),
    .sr_tvalid      (sr_tvalid),
    .sr_tlast       (sr_tlast),
    .sr_tready      (sr_tready),
    .dec_tdata      (dec_tdata),
    .dec_tvalid     (dec_tvalid),
    .dec_tlast      (dec_tlast),
    .dec_tready     (dec_tready),
    .wd_in_data     (wd_in_data),
    .wd_in_valid    (wd_in_valid),
    .wd_out_data    (wd_out_data),
    .wd_out_valid   (wd_out_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  always begin
    #CORE_LOW_PS core_clk = 1'b1;
    #CORE_HIGH_PS core_clk = 1'b0;
  end

  always #RING_HALF_PS ring_clk = ~ring_clk;

  int core_edges = 0;
  int ring_edges = 0;

  always @(posedge core_clk)
    core_edges <= core_edges + 1;

  always @(posedge ring_clk)
    ring_edges <= ring_edges + 1;

  // Vectors
  string set_name = "mixed";
  logic [256:0] input_beats [MAX_INPUT_BEATS];
  logic [256:0] output_beats [MAX_OUTPUT_BEATS];
  logic [31:0]  cfg [MAX_CFG_LINES];
  bit           vectors_ok = 1'b0;
  string        vectors_note = "not read";
  int           job_input_beats;
  int           job_output_beats;

  // Icarus 13 gives 1 for $isunknown of an array word with a variable index in
  // an automatic task, so words are copied to a variable before the test.
  task automatic read_vectors();
    logic [256:0] last_input;
    logic [256:0] last_output;

    void'($value$plusargs("set=%s", set_name));
    for (int line = 0; line < MAX_CFG_LINES; line++)
      cfg[line] = 'x;
    for (int line = 0; line < MAX_OUTPUT_BEATS; line++)
      output_beats[line] = 'x;
    $readmemh({"tests/cases/", set_name, "_in.hex"}, input_beats);
    $readmemh({"tests/cases/", set_name, "_out.hex"}, output_beats);
    $readmemh({"tests/cases/", set_name, "_cfg.hex"}, cfg);
    job_input_beats = cfg[1];
    job_output_beats = cfg[2];
    last_input = input_beats[job_input_beats - 1];
    last_output = output_beats[job_output_beats - 1];
    if ($isunknown(cfg[0]) || cfg[0] < 1 || $isunknown(cfg[JOB_LINES]))
      vectors_note = $sformatf("%s_cfg.hex holds no complete job", set_name);
    else if (job_input_beats != 180 || job_output_beats != 65)
      vectors_note = $sformatf("job 0 of %s has %0d input and %0d output beats, not a decodable job", set_name, job_input_beats, job_output_beats);
    else if ($isunknown(last_input) || $isunknown(last_output))
      vectors_note = $sformatf("%s_in.hex or %s_out.hex is short", set_name, set_name);
    else
      vectors_ok = 1'b1;
  endtask

  // Known-value judging, sampled on the falling edge when the outputs are settled
  int  core_release_edges = -1;
  int  ring_release_edges = -1;
  int  samples [OUTPUTS];
  int  unknowns [OUTPUTS];
  time first_unknown_time [OUTPUTS];
  int  first_unknown_edge [OUTPUTS];
  int  first_judged_edge [OUTPUTS];

  // In a stitched netlist scan_out is the last flop of each chain, and most
  // of those have no reset, so there it is judged only for z.
  bit netlist_run = 1'b0;
  int scan_out_x_samples = 0;

  function automatic bit floating(input logic [15:0] value);
    foreach (value[bit_index])
      if (value[bit_index] === 1'bz)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    netlist_run = $test$plusargs("netlist");
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknowns[index] = 0;
      first_judged_edge[index] = -1;
    end
  end

  task automatic judge(input int index, input bit known, input int edge_number);
    if (samples[index] == 0)
      first_judged_edge[index] = edge_number;
    samples[index]++;
    if (!known) begin
      if (unknowns[index] == 0) begin
        first_unknown_time[index] = $time;
        first_unknown_edge[index] = edge_number;
      end
      unknowns[index]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (core_release_edges >= 0 && core_edges - core_release_edges >= CORE_JUDGED_EDGES) begin
      judge(SR_TREADY, !$isunknown(sr_tready), core_edges - core_release_edges);
      judge(DEC_TVALID, !$isunknown(dec_tvalid), core_edges - core_release_edges);
      judge(DEC_TLAST, !$isunknown(dec_tlast), core_edges - core_release_edges);
    end
    if (core_edges >= SCAN_JUDGED_EDGES && !netlist_run)
      judge(SCAN_OUT, scan_out === '0, core_edges);
    if (core_edges >= SCAN_JUDGED_EDGES && netlist_run) begin
      judge(SCAN_OUT, !floating(scan_out), core_edges);
      if ($isunknown(scan_out))
        scan_out_x_samples++;
    end
    if (core_edges >= PASS_JUDGED_EDGES)
      judge(WD_OUT_VALID, !$isunknown(wd_out_valid), core_edges);
  end

  always @(negedge ring_clk) begin
    if (ring_release_edges >= 0 && ring_edges - ring_release_edges >= RING_JUDGED_EDGES)
      judge(RING_OUT_VALID, !$isunknown(ring_out_valid), ring_edges - ring_release_edges);
  end

  // Ring master, one request outstanding
  logic [15:0] ring_words [$];
  int          ring_answered = 0;
  string       ring_note = "";

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1)
      ring_words.push_back(ring_out_data);
  end

  task automatic ring_write(input logic [7:0] address, input logic [7:0] value, input logic [11:0] expected);
    logic [15:0] header;
    logic [15:0] data;
    int          waited;

    ring_words.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 1'b1, 4'd0, 2'b00, address};
    @(negedge ring_clk);
    ring_in_data = {8'h00, value};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    waited = 0;
    while (ring_words.size() < 2 && waited < RESPONSE_CYCLES) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_words.size() < 2) begin
      if (ring_note == "")
        ring_note = $sformatf("no response to the write of 0x%02h", address);
      return;
    end
    header = ring_words.pop_front();
    data = ring_words.pop_front();
    if (header !== {1'b1, 1'b1, 4'd0, 2'b00, address} || data !== {4'h0, expected}) begin
      if (ring_note == "")
        ring_note = $sformatf("write of 0x%02h answered %04h %04h", address, header, data);
      return;
    end
    ring_answered++;
  endtask

  // A table write of -32 stores -31
  function automatic logic [11:0] table_entry(input logic [7:0] value);
    return (value[5:0] == 6'h20) ? 12'h021 : {6'd0, value[5:0]};
  endfunction

  // Registers that the job needs, written only where they differ from reset
  task automatic program_job();
    logic [5:0] agg_reset [4];
    logic [7:0] address;
    logic [7:0] value;

    agg_reset[0] = 6'd12;
    agg_reset[1] = 6'd4;
    agg_reset[2] = -6'sd4;
    agg_reset[3] = -6'sd12;
    if (cfg[3][7:0] != 8'h10)
      ring_write(8'h01, cfg[3][7:0], {4'h0, cfg[3][7:0]});
    for (int level = 0; level < 4; level++) begin
      value = {2'b00, cfg[4 + level][5:0]};
      if (value[5:0] != agg_reset[level])
        ring_write(8'h10 + 8'(level), value, table_entry(value));
    end
    for (int entry = 0; entry < 16; entry++) begin
      address = 8'h20 + 8'(entry);
      value = {2'b00, cfg[8 + entry][5:0]};
      if (value[5:0] != agg_reset[entry / 4])
        ring_write(address, value, table_entry(value));
    end
  endtask

  // Soft-read source, sr_tready sampled as it stood before the edge
  int sent_beats = 0;

  task automatic send_job();
    for (int beat = 0; beat < job_input_beats; beat++) begin
      sr_tvalid <= 1'b1;
      sr_tdata <= input_beats[beat][255:0];
      sr_tlast <= input_beats[beat][256];
      do
        @(posedge core_clk);
      while (sr_tready !== 1'b1);
      sent_beats++;
    end
    sr_tvalid <= 1'b0;
    sr_tdata <= '0;
    sr_tlast <= 1'b0;
  endtask

  // Decoded-stream sink
  logic [256:0] received [MAX_OUTPUT_BEATS];
  int           received_beats = 0;
  bit           packet_done = 1'b0;

  always @(posedge core_clk) begin
    if (dec_tvalid === 1'b1 && dec_tready && !packet_done && received_beats < MAX_OUTPUT_BEATS) begin
      received[received_beats] = {dec_tlast, dec_tdata};
      received_beats++;
      if (dec_tlast === 1'b1)
        packet_done = 1'b1;
    end
  end

  // Report
  int passed = 0;
  int failed = 0;
  bit reported = 1'b0;

  task automatic result(input bit pass, input string text);
    if (pass) begin
      $display("PASS %s", text);
      passed++;
    end else begin
      $display("FAIL %s", text);
      failed++;
    end
  endtask

  task automatic report_known(input int index, input string name, input string from);
    if (samples[index] == 0)
      result(1'b0, $sformatf("%s never judged (from %s)", name, from));
    else if (unknowns[index] == 0)
      result(1'b1, $sformatf("%s known from %s, edges %0d to %0d", name, from, first_judged_edge[index], first_judged_edge[index] + samples[index] - 1));
    else
      result(1'b0, $sformatf("%s unknown at %0d ps (edge %0d counted from %s), %0d of %0d samples", name, first_unknown_time[index], first_unknown_edge[index], from, unknowns[index], samples[index]));
  endtask

  task automatic report_packet();
    int unknown_beats = 0;
    int first_unknown = -1;
    int first_mismatch = -1;
    logic [256:0] word;
    logic [11:0] status;

    if (!vectors_ok) begin
      result(1'b0, $sformatf("dec_tdata known on every beat: %s", vectors_note));
      result(1'b0, $sformatf("packet equals %s_out.hex job 0: %s", set_name, vectors_note));
      return;
    end
    if (!packet_done) begin
      result(1'b0, $sformatf("dec_tdata known on every beat: no status beat by %0d ps (%0d of %0d input beats sent, %0d beats out)", $time, sent_beats, job_input_beats, received_beats));
      result(1'b0, $sformatf("packet equals %s_out.hex job 0: no status beat", set_name));
      return;
    end

    for (int beat = 0; beat < received_beats; beat++) begin
      word = received[beat];
      if ($isunknown(word)) begin
        if (first_unknown < 0)
          first_unknown = beat;
        unknown_beats++;
      end
      if (first_mismatch < 0 && received[beat] !== output_beats[beat])
        first_mismatch = beat;
    end
    if (first_mismatch < 0 && received_beats != job_output_beats)
      first_mismatch = received_beats;

    if (unknown_beats == 0)
      result(1'b1, $sformatf("dec_tdata known on every beat, %0d beats", received_beats));
    else
      result(1'b0, $sformatf("dec_tdata unknown on %0d of %0d beats, first beat %0d", unknown_beats, received_beats, first_unknown));

    status = received[received_beats - 1][11:0];
    if (first_mismatch < 0 && status === cfg[24][11:0])
      result(1'b1, $sformatf("packet equals %s_out.hex job 0, %0d beats, status 0x%03h", set_name, received_beats, status));
    else if (first_mismatch < 0)
      result(1'b0, $sformatf("status 0x%03h differs from 0x%03h of %s_cfg.hex", status, cfg[24][11:0], set_name));
    else
      result(1'b0, $sformatf("packet differs from %s_out.hex job 0 at beat %0d of %0d", set_name, first_mismatch, received_beats));
  endtask

  task automatic report();
    if (reported)
      return;
    reported = 1'b1;
    report_known(SR_TREADY, "sr_tready", "core_rst_n release");
    report_known(DEC_TVALID, "dec_tvalid", "core_rst_n release");
    report_known(DEC_TLAST, "dec_tlast", "core_rst_n release");
    report_known(RING_OUT_VALID, "ring_out_valid", "ring_rst_n release");
    if (!netlist_run)
      report_known(SCAN_OUT, "scan_out (at 0)", "clock start");
    else if (samples[SCAN_OUT] == 0)
      result(1'b0, "scan_out never judged (from clock start)");
    else if (unknowns[SCAN_OUT] == 0)
      result(1'b1, $sformatf("scan_out never z from clock start, edges %0d to %0d, x on %0d samples", first_judged_edge[SCAN_OUT], first_judged_edge[SCAN_OUT] + samples[SCAN_OUT] - 1, scan_out_x_samples));
    else
      result(1'b0, $sformatf("scan_out z at %0d ps (edge %0d counted from clock start), %0d of %0d samples", first_unknown_time[SCAN_OUT], first_unknown_edge[SCAN_OUT], unknowns[SCAN_OUT], samples[SCAN_OUT]));
    report_known(WD_OUT_VALID, "wd_out_valid", "clock start, no reset");
    if (!vectors_ok)
      result(1'b0, $sformatf("tables over the ring: %s", vectors_note));
    else if (ring_note != "")
      result(1'b0, $sformatf("tables over the ring: %s", ring_note));
    else
      result(1'b1, $sformatf("tables over the ring, %0d writes answered", ring_answered));
    report_packet();
    $display("four_state_tb end, %0d passed, %0d failed", passed, failed);
  endtask

  // Sequence
  initial begin
    read_vectors();
    fork
      watchdog();
    join_none

    fork
      begin
        repeat (CORE_RESET_EDGES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_release_edges = core_edges;
      end
      begin
        repeat (RING_RESET_EDGES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_release_edges = ring_edges;
      end
    join

    // Words at the first three ring edges after release are ignored
    repeat (RING_IGNORED_EDGES + 1) @(posedge ring_clk);

    // The sink stays not ready until the job, so that an output register
    // without reset is not flushed by dec_tready before it is judged.
    if (vectors_ok) begin
      program_job();
      @(negedge core_clk);
      dec_tready = 1'b1;
      send_job();
      wait (packet_done);
    end

    repeat (TRAILING_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    report();
    $finish;
  end

  // Watchdog, from the iteration count that the vectors give for the job
  task automatic watchdog();
    int  iterations;
    time limit_ps;

    iterations = vectors_ok ? int'(cfg[24][7:0]) : 0;
    limit_ps = SETUP_PS + time'((iterations + 1) * ITERATION_CYCLES + JOB_MARGIN_CYCLES) * (CORE_LOW_PS + CORE_HIGH_PS);
    #limit_ps;
    report();
    $finish;
  endtask

endmodule
