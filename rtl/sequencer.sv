// The sequencer's tick counter runs through the frame three cycles ahead of the APP
// reads and issues one read token per circulant and half, the aggressor's in slots
// 28 - w to 27 and the victim's from cycle D = 28 P + 12. Each token travels beside its
// data and addresses the memories on the way, and a layer's last Q starts the write
// side, which replays the positions so that every write lands 13 cycles after the
// layer's last read. Check-memory words move at fixed phases of each codeword's frame,
// and the clean-layer counts, decision point, iteration limit and status are kept here.
module sequencer
  import sungrebe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         start,
  input  logic [7:0]                   limit,
  output logic                         done,
  output logic [11:0]                  status,

  // layer flags
  input  logic                         read_change,
  input  logic                         parity_fail,
  input  logic                         write_change,

  // datapath controls
  output read_control_t                read_control,
  output write_control_t               write_control,
  output lane_control_t                lane_control_next,
  output logic                         read_clock_enable,
  output logic                         write_clock_enable,

  // APP banks, Q buffers, vinfo and adec
  output logic                                      app_a_read,
  output logic                                      app_a_write,
  output logic [COLUMN_BITS-1:0]                    app_a_address,
  output logic                                      app_v_read,
  output logic                                      app_v_write,
  output logic [COLUMN_BITS-1:0]                    app_v_address,
  output logic [Q_BANKS-1:0]                        q_a_read,
  output logic [Q_BANKS-1:0]                        q_a_write,
  output logic [Q_BANKS-1:0][Q_ADDRESS_BITS-1:0]    q_a_address,
  output logic [Q_BANKS-1:0]                        q_v_read,
  output logic [Q_BANKS-1:0]                        q_v_write,
  output logic [Q_BANKS-1:0][Q_ADDRESS_BITS-1:0]    q_v_address,
  output logic                         vinfo_read,
  output logic [COLUMN_BITS-1:0]       vinfo_address,
  output logic                         adec_read,
  output logic                         adec_write,
  output logic [COLUMN_BITS-1:0]       adec_address,

  // check memories
  output logic                         cm_a_read,
  output logic                         cm_a_write,
  output logic [CM_ADDRESS_BITS-1:0]   cm_a_address,
  output logic                         cm_v_read,
  output logic                         cm_v_write,
  output logic [CM_ADDRESS_BITS-1:0]   cm_v_address,
  output logic [CM_SELECT_COPIES-1:0]  cm_write_rows,
  output logic [CM_SELECT_COPIES-1:0][1:0] cm_write_word,
  output logic                         sign_load,
  output logic                         sign_from_victim,
  output logic [ROW_WORDS-1:0]         aggressor_row_load,
  output logic [ROW_WORDS-1:0]         victim_row_load
);

  localparam int P = CIRCULANT_CYCLES;
  localparam int READ_CYCLES = READ_SLOTS * P;
  localparam int WRITE_CYCLE = READ_CYCLES + APP_LOOP - 1;
  localparam logic [TICK_BITS-1:0] LAST_TICK = TICK_BITS'(FRAME_CYCLES - 1);
  localparam logic [TICK_BITS-1:0] FIRST_READ_TICK = TICK_BITS'(READ_CYCLES);
  localparam logic [TICK_BITS-1:0] VICTIM_FIRST_TICK = TICK_BITS'(WRITE_CYCLE);
  localparam logic [TICK_BITS-1:0] ITERATIONS_TICK = TICK_BITS'(WRITE_CYCLE);
  localparam logic LAST_HALF = 1'(P - 1);
  localparam logic [COUNT_BITS-1:0] CONVERGED = COUNT_BITS'(base_matrix_pkg::LAYERS);

  logic [7:0]                  read_valid;
  read_token_t [7:0]           read_token;
  logic [15:6]                 write_valid;
  write_token_t [15:6]         write_token;
  logic                        busy;
  logic                        aggressor_frozen;
  logic                        victim_frozen;
  logic [TICK_BITS-1:0]        tick;
  logic [FRAME_BITS-1:0]       frame;
  logic [LAYER_BITS-1:0]       layer;
  logic [POSITION_BITS-1:0]    frame_weight;
  logic [7:0]                  iteration_limit;
  logic [FRAME_BITS-1:0]       last_frame;
  logic [FRAME_BITS-LAYER_BITS-1:0] last_iteration;
  logic [7:0]                  stop_iterations;
  logic                        in_frames;
  logic                        stop;
  logic                        finish;
  logic                        flush;

  // Frames of the job
  assign layer = frame[LAYER_BITS-1:0];
  assign in_frames = frame <= last_frame;
  // The last frame always ends an iteration, so only its iteration is held;
  // as a register its constant layer bits had no partner in the netlist,
  // which sign-off's rtl check could not match.
  assign last_frame = {last_iteration, {LAYER_BITS{1'b1}}};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      tick <= '0;
      frame <= '0;
      frame_weight <= '0;
    end else if (start) begin
      busy <= 1'b1;
      tick <= '0;
      frame <= '0;
      frame_weight <= base_matrix_pkg::layer_weight('0);
    end else if (flush) begin
      busy <= 1'b0;
    end else if (busy) begin
      if (tick == LAST_TICK) begin
        tick <= '0;
        frame <= frame + 1'b1;
        frame_weight <= base_matrix_pkg::layer_weight(layer + 1'b1);
      end else begin
        tick <= tick + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      iteration_limit <= (limit == '0) ? 8'd1 : limit;
      last_iteration <= (limit == '0) ? 8'd0 : limit - 1'b1;
    end
    // Iterations reported by a stop at this frame's decision point
    if (busy && tick == ITERATIONS_TICK) begin
      stop_iterations <= frame[FRAME_BITS-1:LAYER_BITS] + 8'(layer != '0);
    end
  end

  // Read issue, three cycles ahead of the APP read
  logic                     aggressor_slot;
  logic                     victim_slot;
  logic                     issue;
  logic [TICK_BITS-1:0]     weight_cycles;
  logic [TICK_BITS-1:0]     aggressor_end;
  logic [TICK_BITS-1:0]     issue_cycle;
  logic [POSITION_BITS-1:0] issue_position;
  read_token_t              issue_token;
  logic                     lookup_valid;
  read_token_t              lookup_token;
  logic [COLUMN_BITS-1:0]   lookup_column;
  logic [SHIFT_BITS-1:0]    lookup_shift;
  logic                     prefetch_valid;
  read_token_t              prefetch_token;

  assign weight_cycles = TICK_BITS'(P * int'(frame_weight));
  assign aggressor_end = tick + weight_cycles;
  assign aggressor_slot = aggressor_end >= FIRST_READ_TICK && tick < FIRST_READ_TICK;
  assign victim_slot = tick >= VICTIM_FIRST_TICK && tick < VICTIM_FIRST_TICK + weight_cycles;
  assign issue = busy && in_frames && (aggressor_slot || victim_slot);
  assign issue_cycle = victim_slot ? tick - VICTIM_FIRST_TICK : aggressor_end - FIRST_READ_TICK;
  assign issue_position = POSITION_BITS'(issue_cycle / TICK_BITS'(P));

  always_comb begin
    issue_token = '0;
    issue_token.victim = victim_slot;
    issue_token.first = issue_position == '0;
    issue_token.last = issue_position == frame_weight - 1'b1;
    issue_token.iteration_zero = frame < FRAME_BITS'(base_matrix_pkg::LAYERS);
    issue_token.final_frame = frame == last_frame;
    issue_token.layer = layer;
    issue_token.weight = frame_weight;
    issue_token.position = issue_position;
    issue_token.half = 1'(issue_cycle % TICK_BITS'(P));
    issue_token.slot = victim_slot ? issue_position : POSITION_BITS'(tick / TICK_BITS'(P));
  end

  // Read pipeline from lookup and prefetch to cycle 7
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      lookup_valid <= 1'b0;
      prefetch_valid <= 1'b0;
      read_valid <= '0;
    end else begin
      lookup_valid <= issue;
      prefetch_valid <= lookup_valid;
      read_valid <= {read_valid[6:0], prefetch_valid};
    end
  end

  // The base-matrix table is read from the issue token and its entry held
  // beside the lookup token. Synthesis folded a table read from the lookup
  // token's register into the table's read port and registered the entry
  // instead, so that the netlist's registers no longer matched these.
  // The second half rotates by 32 more, so that lane r takes row r + 32
  always_ff @(posedge clk) begin
    lookup_token <= issue_token;
    {lookup_column, lookup_shift} <= base_matrix_pkg::circulant(issue_token.layer, issue_token.position);
    prefetch_token <= lookup_token;
    prefetch_token.column <= lookup_column;
    prefetch_token.shift <= lookup_token.half ? lookup_shift + SHIFT_BITS'(LANES % ROWS) : lookup_shift;
    read_token[0] <= prefetch_token;
    for (int k = 1; k < 8; k++) begin
      read_token[k] <= read_token[k-1];
    end
  end

  // The layer's last Q starts the write-back of positions 0 to w - 1, each in P halves
  logic write_start;
  logic write_end;

  assign write_start = read_valid[5] && read_token[5].last && !read_token[5].half;
  assign write_end = write_token[6].last && write_token[6].half == LAST_HALF;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_valid <= '0;
    end else begin
      write_valid[15:7] <= write_valid[14:6];
      if (write_start) begin
        write_valid[6] <= 1'b1;
      end else if (write_end) begin
        write_valid[6] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      write_token[6] <= '0;
      write_token[6].victim <= read_token[5].victim;
      write_token[6].final_frame <= read_token[5].final_frame;
      write_token[6].layer <= read_token[5].layer;
      write_token[6].weight <= read_token[5].weight;
      write_token[6].last <= read_token[5].weight == 5'd1;
    end else if (write_valid[6]) begin
      if (write_token[6].half == LAST_HALF) begin
        write_token[6].half <= 1'b0;
        write_token[6].position <= write_token[6].position + 1'b1;
        write_token[6].last <= write_token[6].position + 5'd2 == write_token[6].weight;
      end else begin
        write_token[6].half <= 1'b1;
      end
    end
    write_token[7] <= write_token[6];
    {write_token[7].column, write_token[7].shift} <= base_matrix_pkg::circulant(write_token[6].layer, write_token[6].position);
    for (int k = 8; k <= 15; k++) begin
      write_token[k] <= write_token[k-1];
    end
  end

  // Datapath controls
  assign read_control.victim_2 = read_token[2].victim;
  assign read_control.coarse_shift_3 = read_token[3].shift[5:3];
  assign read_control.fine_shift_4 = read_token[4].shift[2:0];
  assign write_control.victim_7 = write_token[7].victim;
  assign write_control.half_7 = write_token[7].half;

  assign write_control.fine_shift_9 = write_token[9].shift[2:0];
  assign write_control.coarse_shift_10 = write_token[10].shift[5:3];
  assign write_control.word_13 = write_valid[13] && write_token[13].half == LAST_HALF;
  assign write_control.update_13 = !(write_token[13].victim ? victim_frozen : aggressor_frozen);
  assign write_control.victim_14 = write_token[14].victim;
  assign write_control.aggressor_check_14 = write_valid[14] && !write_token[14].victim && write_token[14].half == LAST_HALF;

  // Lane controls a cycle ahead, for the copies that each group of lanes registers
  assign lane_control_next.victim_4 = read_token[3].victim;
  assign lane_control_next.half_4 = read_token[3].half;
  assign lane_control_next.iteration_zero_4 = read_token[3].iteration_zero;
  assign lane_control_next.position_4 = read_token[3].position;
  assign lane_control_next.slice_4 = read_token[3].slot[1:0];
  assign lane_control_next.valid_5 = read_valid[4] && !(rst || flush);
  assign lane_control_next.half_5 = read_token[4].half;
  assign lane_control_next.first_5 = read_token[4].first;
  assign lane_control_next.slice_5 = read_token[4].slot[1:0];
  assign lane_control_next.half_6 = read_token[5].half;
  assign lane_control_next.first_6 = read_token[5].first;
  assign lane_control_next.finish_6 = read_valid[5] && read_token[5].last && !(rst || flush);
  assign lane_control_next.position_6 = read_token[5].position;
  assign lane_control_next.victim_7 = write_token[6].victim;
  assign lane_control_next.half_7 = write_token[6].half;
  assign lane_control_next.position_7 = write_token[6].position;

  // Clock gate enables of the lane register banks
  assign read_clock_enable = |read_valid[6:0];
  assign write_clock_enable = |write_valid[13:7];

  // APP banks, read in cycle 0 of each half and written once a slot in cycle 13 of the last
  assign app_a_read = read_valid[0] && !read_token[0].victim;
  // A converged codeword is frozen, so its APP words are no longer written
  assign app_a_write = write_control.word_13 && !write_token[13].victim && !aggressor_frozen;
  assign app_a_address = app_a_write ? write_token[13].column : read_token[0].column;
  assign app_v_read = read_valid[0] && read_token[0].victim;
  assign app_v_write = write_control.word_13 && write_token[13].victim && !victim_frozen;
  assign app_v_address = app_v_write ? write_token[13].column : read_token[0].column;

  // Q buffers, each bank written in cycle 5 and read in cycle 6 of the half that holds its rows
  for (genvar b = 0; b < Q_BANKS; b++) begin : g_q_bank
    localparam logic BANK_HALF = row_half(Q_BANK_ROWS * b);

    logic write_turn;
    logic read_turn;

    assign write_turn = read_valid[5] && read_token[5].half == BANK_HALF;
    assign read_turn = write_valid[6] && write_token[6].half == BANK_HALF;

    assign q_a_write[b] = write_turn && !read_token[5].victim;
    assign q_a_read[b] = read_turn && !write_token[6].victim;
    assign q_a_address[b] = Q_ADDRESS_BITS'(q_a_read[b] ? write_token[6].position : read_token[5].position);
    assign q_v_write[b] = write_turn && read_token[5].victim;
    assign q_v_read[b] = read_turn && write_token[6].victim;
    assign q_v_address[b] = Q_ADDRESS_BITS'(q_v_read[b] ? write_token[6].position : read_token[5].position);
  end

  // Victim's adjust inputs one cycle ahead of each APP read, aggressor's decisions once a slot in cycle 2
  assign vinfo_read = prefetch_valid && prefetch_token.victim;
  assign vinfo_address = prefetch_token.column;
  assign adec_read = prefetch_valid && prefetch_token.victim;
  assign adec_write = read_valid[2] && !read_token[2].victim && !read_token[2].half;
  assign adec_address = adec_write ? read_token[2].column : prefetch_token.column;

  // Check memory slots
  // Each access is decided one cycle ahead of it, at a phase of the codeword's frame,
  // which is the tick for the aggressor and lags it by D for the victim. Sign word k is
  // read at phase 4 P k + 4, just in time for the R_old of its first slot, and written
  // at 4 P k + 4 P + 7, the only cycle in which all its slices have been collected and
  // none yet overwritten. Rows are written once the layer's minima are final and the
  // next layer's rows are read after them. Row word 3 skips a cycle because at 64 lanes
  // the victim's would meet the aggressor's first sign write on the shared write data.
  typedef struct packed {
    logic       access;
    logic       writes;
    logic       rows;
    logic       next_layer;
    logic [3:0] word;
  } cm_slot_t;

  localparam int SIGN_PERIOD = SLICES * P;
  localparam int SIGN_SPAN = SIGN_PERIOD * (SIGN_WORDS - 1);
  localparam logic [TICK_BITS-1:0] SIGN_READ = TICK_BITS'(4);
  localparam logic [TICK_BITS-1:0] SIGN_WRITE = TICK_BITS'(SIGN_PERIOD + 7);
  localparam logic [TICK_BITS-1:0] ROW_WRITE = TICK_BITS'(READ_CYCLES + 8);
  localparam logic [TICK_BITS-1:0] ROW_READ = TICK_BITS'(READ_CYCLES + 13);
  localparam logic [TICK_BITS-1:0] VICTIM_LEAD = TICK_BITS'(FRAME_CYCLES - WRITE_CYCLE);

  function automatic cm_slot_t cm_slot(input logic [TICK_BITS-1:0] phase);
    logic [TICK_BITS-1:0] sign_read_offset;
    logic [TICK_BITS-1:0] sign_write_offset;
    logic [TICK_BITS-1:0] row_write_offset;
    logic [TICK_BITS-1:0] row_read_offset;

    sign_read_offset = phase - SIGN_READ;
    sign_write_offset = phase - SIGN_WRITE;
    row_write_offset = phase - ROW_WRITE;
    row_read_offset = phase - ROW_READ;
    cm_slot = '0;
    if (phase >= SIGN_READ && sign_read_offset <= TICK_BITS'(SIGN_SPAN) && sign_read_offset % TICK_BITS'(SIGN_PERIOD) == '0) begin
      cm_slot.access = 1'b1;
      cm_slot.word = 4'(ROW_WORDS) + 4'(sign_read_offset / TICK_BITS'(SIGN_PERIOD));
    end else if (phase >= SIGN_WRITE && sign_write_offset <= TICK_BITS'(SIGN_SPAN) && sign_write_offset % TICK_BITS'(SIGN_PERIOD) == '0) begin
      cm_slot.access = 1'b1;
      cm_slot.writes = 1'b1;
      cm_slot.word = 4'(ROW_WORDS) + 4'(sign_write_offset / TICK_BITS'(SIGN_PERIOD));
    end else if (phase >= ROW_WRITE && row_write_offset <= 7'd4 && row_write_offset != 7'd3) begin
      cm_slot.access = 1'b1;
      cm_slot.writes = 1'b1;
      cm_slot.rows = 1'b1;
      cm_slot.word = (row_write_offset == 7'd4) ? 4'd3 : 4'(row_write_offset);
    end else if (phase >= ROW_READ && row_read_offset < 7'(ROW_WORDS)) begin
      cm_slot.access = 1'b1;
      cm_slot.rows = 1'b1;
      cm_slot.next_layer = 1'b1;
      cm_slot.word = 4'(row_read_offset);
    end
  endfunction

  logic                       victim_behind;
  logic [TICK_BITS-1:0]       victim_phase;
  cm_slot_t                   aggressor_cm_slot;
  cm_slot_t                   victim_cm_slot;
  logic [FRAME_BITS-1:0]      aggressor_frame;
  logic [FRAME_BITS-1:0]      victim_frame;
  logic                       aggressor_access;
  logic                       victim_access;
  logic                       aggressor_signs_read;
  logic                       aggressor_rows_read;
  logic                       victim_signs_read;
  logic                       victim_rows_read;
  logic                       aggressor_access_rows;
  logic [1:0]                 aggressor_access_word;
  logic                       victim_access_rows;
  logic [1:0]                 victim_access_word;
  logic [1:0]                 aggressor_load_word;
  logic [1:0]                 victim_load_word;

  logic [CM_ADDRESS_BITS-1:0] previous_base;
  logic [CM_ADDRESS_BITS-1:0] layer_base;
  logic [CM_ADDRESS_BITS-1:0] next_base;
  logic [CM_ADDRESS_BITS-1:0] aggressor_base;
  logic [CM_ADDRESS_BITS-1:0] victim_base;

  // First word of the previous, current and next layer, kept so that no multiply
  // sits before the address register
  localparam logic [CM_ADDRESS_BITS-1:0] LAYER_WORDS = CM_ADDRESS_BITS'(CM_WORDS_PER_LAYER);
  localparam logic [CM_ADDRESS_BITS-1:0] LAST_BASE = CM_ADDRESS_BITS'(CM_WORDS_PER_LAYER * (base_matrix_pkg::LAYERS - 1));

  always_ff @(posedge clk) begin
    if (start) begin
      previous_base <= LAST_BASE;
      layer_base <= '0;
      next_base <= LAYER_WORDS;
    end else if (busy && tick == LAST_TICK) begin
      previous_base <= layer_base;
      layer_base <= next_base;
      next_base <= (next_base == LAST_BASE) ? '0 : next_base + LAYER_WORDS;
    end
  end

  // Before tick D the victim still serves the previous frame's layer
  assign victim_behind = tick < VICTIM_FIRST_TICK;
  assign victim_phase = victim_behind ? tick + VICTIM_LEAD : tick - VICTIM_FIRST_TICK;
  assign aggressor_cm_slot = cm_slot(tick);
  assign victim_cm_slot = cm_slot(victim_phase);

  always_comb begin
    if (aggressor_cm_slot.next_layer) begin
      aggressor_base = next_base;
    end else begin
      aggressor_base = layer_base;
    end
    if (victim_behind) begin
      victim_base = victim_cm_slot.next_layer ? layer_base : previous_base;
    end else begin
      victim_base = victim_cm_slot.next_layer ? next_base : layer_base;
    end
  end

  // An access takes place when the frame of the layer it serves lies within the job.
  // Frame 0 less one wraps past every last frame.
  assign aggressor_frame = frame + FRAME_BITS'(aggressor_cm_slot.next_layer);
  assign victim_frame = frame - FRAME_BITS'(victim_behind) + FRAME_BITS'(victim_cm_slot.next_layer);
  assign aggressor_access = aggressor_cm_slot.access && aggressor_frame <= last_frame;
  assign victim_access = victim_cm_slot.access && victim_frame <= last_frame;

  always_ff @(posedge clk) begin
    if (rst || flush || !busy) begin
      cm_a_read <= 1'b0;
      cm_a_write <= 1'b0;
      cm_v_read <= 1'b0;
      cm_v_write <= 1'b0;
    end else begin
      cm_a_read <= aggressor_access && !aggressor_cm_slot.writes;
      cm_a_write <= aggressor_access && aggressor_cm_slot.writes;
      cm_v_read <= victim_access && !victim_cm_slot.writes;
      cm_v_write <= victim_access && victim_cm_slot.writes;
    end
  end

  always_ff @(posedge clk) begin
    cm_a_address <= aggressor_base + CM_ADDRESS_BITS'(aggressor_cm_slot.word);
    cm_v_address <= victim_base + CM_ADDRESS_BITS'(victim_cm_slot.word);
    aggressor_access_rows <= aggressor_cm_slot.rows;
    aggressor_access_word <= aggressor_cm_slot.word[1:0];
    victim_access_rows <= victim_cm_slot.rows;
    victim_access_word <= victim_cm_slot.word[1:0];
  end

  // Write data selects, one copy for each quarter of the write word
  for (genvar m = 0; m < CM_SELECT_COPIES; m++) begin : g_cm_write_select
    (* keep *)
    always_ff @(posedge clk) begin
      cm_write_rows[m] <= aggressor_cm_slot.writes ? aggressor_cm_slot.rows : victim_cm_slot.rows;
      cm_write_word[m] <= aggressor_cm_slot.writes ? aggressor_cm_slot.word[1:0] : victim_cm_slot.word[1:0];
    end
  end

  // Read data of the check memories, loaded the cycle after the read
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      aggressor_signs_read <= 1'b0;
      aggressor_rows_read <= 1'b0;
      victim_signs_read <= 1'b0;
      victim_rows_read <= 1'b0;
    end else begin
      aggressor_signs_read <= cm_a_read && !aggressor_access_rows;
      aggressor_rows_read <= cm_a_read && aggressor_access_rows;
      victim_signs_read <= cm_v_read && !victim_access_rows;
      victim_rows_read <= cm_v_read && victim_access_rows;
    end
  end

  always_ff @(posedge clk) begin
    aggressor_load_word <= aggressor_access_word;
    victim_load_word <= victim_access_word;
  end

  assign sign_load = aggressor_signs_read || victim_signs_read;
  assign sign_from_victim = victim_signs_read;

  always_comb begin
    for (int i = 0; i < ROW_WORDS; i++) begin
      aggressor_row_load[i] = aggressor_rows_read && aggressor_load_word == 2'(i);
      victim_row_load[i] = victim_rows_read && victim_load_word == 2'(i);
    end
  end

  // Clean-layer counts and decision point
  logic [1:0]            dirty;
  logic [1:0]            read_mark;
  logic [1:0]            mark;
  logic [1:0]            finalize;
  logic                  finishing_victim;
  logic                  layer_clean;
  logic [COUNT_BITS-1:0] aggressor_count;
  logic [COUNT_BITS-1:0] victim_count;
  logic [COUNT_BITS-1:0] finishing_count;
  logic [COUNT_BITS-1:0] updated_count;
  logic                  word_15;

  assign finishing_victim = write_token[15].victim;
  assign word_15 = write_valid[15] && write_token[15].half == LAST_HALF;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      read_mark[c] = (read_valid[4] && read_token[4].victim == 1'(c) && read_change)
                  || (read_valid[7] && read_token[7].last && read_token[7].victim == 1'(c) && parity_fail);
      mark[c] = read_mark[c] || (word_15 && finishing_victim == 1'(c) && write_change);
      finalize[c] = word_15 && write_token[15].last && finishing_victim == 1'(c);
    end
  end

  assign layer_clean = !(dirty[finishing_victim] || write_change);
  assign aggressor_frozen = aggressor_count == CONVERGED;
  assign victim_frozen = victim_count == CONVERGED;
  assign finishing_count = finishing_victim ? victim_count : aggressor_count;

  always_comb begin
    if (finishing_count == CONVERGED) begin
      updated_count = CONVERGED;
    end else if (!layer_clean) begin
      updated_count = '0;
    end else begin
      updated_count = finishing_count + 1'b1;
    end
  end

  assign stop = finalize[0] && updated_count == CONVERGED && victim_count == CONVERGED;
  assign finish = finalize[1] && write_token[15].final_frame;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      dirty <= '0;
      aggressor_count <= '0;
      victim_count <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (finalize[c]) begin
          dirty[c] <= 1'b0;
        end else if (mark[c]) begin
          dirty[c] <= 1'b1;
        end
      end
      if (finalize[0]) begin
        aggressor_count <= updated_count;
      end
      if (finalize[1]) begin
        victim_count <= updated_count;
      end
    end
  end

  // Done and status
  // The flush that ends a job is registered to keep the count compare off the reset
  // fan-out of every valid. The victim's first write of the stopped layer is still at
  // least ten cycles away, and nothing is in flight at a finish.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= 1'b0;
      done <= 1'b0;
    end else begin
      flush <= stop || finish;
      done <= flush;
    end
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      status <= {1'b0, 1'b0, 1'b1, 1'b1, stop_iterations};
    end else if (finish) begin
      status <= {1'b0, 1'b1, aggressor_count == CONVERGED, updated_count == CONVERGED, iteration_limit};
    end
  end

  // Schedule checks
  assert property (@(posedge clk) disable iff (rst) !start || !busy);
  assert property (@(posedge clk) disable iff (rst) !(app_a_read && app_a_write));
  assert property (@(posedge clk) disable iff (rst) !(app_v_read && app_v_write));
  assert property (@(posedge clk) disable iff (rst) (q_a_read & q_a_write) == '0);
  assert property (@(posedge clk) disable iff (rst) (q_v_read & q_v_write) == '0);
  assert property (@(posedge clk) disable iff (rst) !(cm_a_read && cm_a_write));
  assert property (@(posedge clk) disable iff (rst) !(cm_v_read && cm_v_write));
  assert property (@(posedge clk) disable iff (rst) !(adec_read && adec_write));
  assert property (@(posedge clk) disable iff (rst) !(cm_a_write && cm_v_write));

  // Memories are left alone outside the job, so no APP write follows a stop
  logic any_access;

  assign any_access = app_a_read || app_a_write || app_v_read || app_v_write
                   || |q_a_read || |q_a_write || |q_v_read || |q_v_write
                   || cm_a_read || cm_a_write || cm_v_read || cm_v_write
                   || vinfo_read || adec_read || adec_write;

  assert property (@(posedge clk) disable iff (rst) !any_access || busy);

  // One codeword a cycle on each side of the lanes
  assert property (@(posedge clk) disable iff (rst) !(app_a_read && app_v_read));
  assert property (@(posedge clk) disable iff (rst) !(|q_a_write && |q_v_write));
  assert property (@(posedge clk) disable iff (rst) !(|q_a_read && |q_v_read));
  assert property (@(posedge clk) disable iff (rst) !(app_a_write && app_v_write));
  assert property (@(posedge clk) disable iff (rst) !write_start || !write_valid[6] || write_end);

  // Base matrix within the frame
  assert property (@(posedge clk) disable iff (rst) !busy || (frame_weight <= 5'(base_matrix_pkg::MAX_WEIGHT)));
  assert property (@(posedge clk) disable iff (rst) !prefetch_valid || prefetch_token.column < 8'(base_matrix_pkg::COLUMNS));

  // The victim reads exactly the column that the aggressor writes in the slot, with
  // the write slot in its first cycle, whether or not a frozen aggressor writes
  assert property (@(posedge clk) disable iff (rst) !app_v_read || read_token[0].half
                                                   || (write_control.word_13 && !write_token[13].victim && read_token[0].column == write_token[13].column));
  assert property (@(posedge clk) disable iff (rst) !app_v_read || !read_token[0].half || (write_valid[14] && !write_token[14].victim && read_token[0].column == write_token[14].column));

  // A layer's flags never arrive as its count is taken
  assert property (@(posedge clk) disable iff (rst) (finalize & read_mark) == '0);

endmodule
