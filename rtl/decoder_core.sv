// The decoder core runs the APP loop of both codewords from start to done. The
// sequencer issues one circulant a slot, which takes one cycle at 64 lanes and two at
// 32 (rows 0 to 31, then 32 to 63, each cycle with its own APP read), through the raw
// registers, the adjuster (victim only), the forward shifter and the min-sum lanes,
// which keep Q in the Q buffers and the row data in the check memories. Write-back
// values return through the inverse shifter and two wire stages 13 cycles after the
// layer's last read, as one column word a slot, and the lane register banks run on one
// gated clock for each side.
module decoder_core
  import sungrebe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         start,
  input  logic [7:0]   limit,
  input  logic [95:0]  vic_llr,
  output logic         done,
  output logic [11:0]  status,

  output logic         app_a0_read,
  output logic         app_a0_write,
  output logic [7:0]   app_a0_address,
  output logic [127:0] app_a0_write_data,
  input  logic [127:0] app_a0_read_data,
  output logic         app_a1_read,
  output logic         app_a1_write,
  output logic [7:0]   app_a1_address,
  output logic [127:0] app_a1_write_data,
  input  logic [127:0] app_a1_read_data,
  output logic         app_a2_read,
  output logic         app_a2_write,
  output logic [7:0]   app_a2_address,
  output logic [127:0] app_a2_write_data,
  input  logic [127:0] app_a2_read_data,
  output logic         app_v0_read,
  output logic         app_v0_write,
  output logic [7:0]   app_v0_address,
  output logic [127:0] app_v0_write_data,
  input  logic [127:0] app_v0_read_data,
  output logic         app_v1_read,
  output logic         app_v1_write,
  output logic [7:0]   app_v1_address,
  output logic [127:0] app_v1_write_data,
  input  logic [127:0] app_v1_read_data,
  output logic         app_v2_read,
  output logic         app_v2_write,
  output logic [7:0]   app_v2_address,
  output logic [127:0] app_v2_write_data,
  input  logic [127:0] app_v2_read_data,

  output logic         q_a0_read,
  output logic         q_a0_write,
  output logic [5:0]   q_a0_address,
  output logic [255:0] q_a0_write_data,
  input  logic [255:0] q_a0_read_data,
  output logic         q_a1_read,
  output logic         q_a1_write,
  output logic [5:0]   q_a1_address,
  output logic [255:0] q_a1_write_data,
  input  logic [255:0] q_a1_read_data,
  output logic         q_v0_read,
  output logic         q_v0_write,
  output logic [5:0]   q_v0_address,
  output logic [255:0] q_v0_write_data,
  input  logic [255:0] q_v0_read_data,
  output logic         q_v1_read,
  output logic         q_v1_write,
  output logic [5:0]   q_v1_address,
  output logic [255:0] q_v1_write_data,
  input  logic [255:0] q_v1_read_data,

  output logic         cm_a_read,
  output logic         cm_a_write,
  output logic [7:0]   cm_a_address,
  output logic [255:0] cm_a_write_data,
  input  logic [255:0] cm_a_read_data,
  output logic         cm_v_read,
  output logic         cm_v_write,
  output logic [7:0]   cm_v_address,
  output logic [255:0] cm_v_write_data,
  input  logic [255:0] cm_v_read_data,

  output logic         vinfo_read,
  output logic         vinfo_write,
  output logic [7:0]   vinfo_address,
  output logic [255:0] vinfo_write_data,
  input  logic [255:0] vinfo_read_data,

  output logic         adec_read,
  output logic         adec_write,
  output logic [7:0]   adec_address,
  output logic [63:0]  adec_write_data,
  input  logic [63:0]  adec_read_data
);

  read_control_t       read_control;
  write_control_t      write_control;
  lane_control_t       lane_control_next;
  logic                read_clock_enable;
  logic                write_clock_enable;
  logic                read_clk;
  logic                write_clk;
  logic                read_change;
  logic                parity_fail;
  logic                write_change;

  logic                app_a_read;
  logic                app_a_write;
  logic [7:0]          app_a_address;
  logic                app_v_read;
  logic                app_v_write;
  logic [7:0]          app_v_address;
  logic [Q_BANKS-1:0]  q_a_read;
  logic [Q_BANKS-1:0]  q_a_write;
  logic [Q_BANKS-1:0][Q_ADDRESS_BITS-1:0] q_a_address;
  logic [Q_BANKS-1:0]  q_v_read;
  logic [Q_BANKS-1:0]  q_v_write;
  logic [Q_BANKS-1:0][Q_ADDRESS_BITS-1:0] q_v_address;
  logic [CM_SELECT_COPIES-1:0]      cm_write_rows;
  logic [CM_SELECT_COPIES-1:0][1:0] cm_write_word;
  logic                sign_load;
  logic                sign_from_victim;
  logic [ROW_WORDS-1:0] aggressor_row_load;
  logic [ROW_WORDS-1:0] victim_row_load;

  sequencer schedule (
    .clk                (clk),
    .rst                (rst),
    .start              (start),
    .limit              (limit),
    .done               (done),
    .status             (status),
    .read_change        (read_change),
    .parity_fail        (parity_fail),
    .write_change       (write_change),
    .read_control       (read_control),
    .write_control      (write_control),
    .lane_control_next  (lane_control_next),
    .read_clock_enable  (read_clock_enable),
    .write_clock_enable (write_clock_enable),
    .app_a_read         (app_a_read),
    .app_a_write        (app_a_write),
    .app_a_address      (app_a_address),
    .app_v_read         (app_v_read),
    .app_v_write        (app_v_write),
    .app_v_address      (app_v_address),
    .q_a_read           (q_a_read),
    .q_a_write          (q_a_write),
    .q_a_address        (q_a_address),
    .q_v_read           (q_v_read),
    .q_v_write          (q_v_write),
    .q_v_address        (q_v_address),
    .vinfo_read         (vinfo_read),
    .vinfo_address      (vinfo_address),
    .adec_read          (adec_read),
    .adec_write         (adec_write),
    .adec_address       (adec_address),
    .cm_a_read          (cm_a_read),
    .cm_a_write         (cm_a_write),
    .cm_a_address       (cm_a_address),
    .cm_v_read          (cm_v_read),
    .cm_v_write         (cm_v_write),
    .cm_v_address       (cm_v_address),
    .cm_write_rows      (cm_write_rows),
    .cm_write_word      (cm_write_word),
    .sign_load          (sign_load),
    .sign_from_victim   (sign_from_victim),
    .aggressor_row_load (aggressor_row_load),
    .victim_row_load    (victim_row_load)
  );

  // Lane register clocks
  clock_gate read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  clock_gate write_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // Raw reads, adec and vinfo in cycle 0 and APP words in cycle 1
  column_word_t                aggressor_raw;
  column_word_t                victim_raw;
  logic [ROWS-1:0]             adec_raw;
  logic [VINFO_BITS-1:0]       vinfo_raw;

  always_ff @(posedge read_clk) begin
    aggressor_raw <= {app_a2_read_data, app_a1_read_data, app_a0_read_data};
    victim_raw <= {app_v2_read_data, app_v1_read_data, app_v0_read_data};
    adec_raw <= adec_read_data;
    vinfo_raw <= vinfo_read_data[VINFO_BITS-1:0];
  end

  // Neighbor adjust and forward shift, cycles 1 to 4
  column_word_t                adjusted_values;
  column_word_t                selected_values;
  lane_word_t                  lane_values;
  logic [ROWS-1:0]             written_decisions;
  logic                        written_update;

  adjuster adjust (
    .clk             (clk),
    .read_clk        (read_clk),
    .start           (start),
    .vic_llr         (vic_llr),
    .old_decisions   (adec_raw),
    .new_decisions   (written_decisions),
    .new_written     (written_update),
    .levels          (vinfo_raw[VINFO_LEVEL_BITS-1:0]),
    .hints           (vinfo_raw[VINFO_BITS-1:VINFO_LEVEL_BITS]),
    .raw_values      (victim_raw),
    .adjusted_values (adjusted_values)
  );

  forward_shifter shift_forward (
    .read_clk         (read_clk),
    .aggressor_values (aggressor_raw),
    .victim_values    (adjusted_values),
    .victim           (read_control.victim_2),
    .coarse_shift     (read_control.coarse_shift_3),
    .fine_shift       (read_control.fine_shift_4),
    .selected_values  (selected_values),
    .lane_values      (lane_values)
  );

  // Raw read decisions, carried to the Q buffer
  logic [4:2][ROWS-1:0]        raw_decisions;

  always_ff @(posedge read_clk) begin
    raw_decisions[2] <= read_control.victim_2 ? decisions(victim_raw) : decisions(aggressor_raw);
    raw_decisions[3] <= raw_decisions[2];
    raw_decisions[4] <= raw_decisions[3];
  end

  flag_reduce #(
    .WIDTH (ROWS)
  ) read_change_reduce (
    .clk   (clk),
    .flags (decisions(selected_values) ^ raw_decisions[2]),
    .any   (read_change)
  );

  // Lanes, lane r taking row LANES * h + r in half h
  logic [CM_WORD_BITS-1:0]                         sign_word;
  logic [Q_BANKS-1:0][Q_WORD_BITS-1:0]             aggressor_q_words;
  logic [Q_BANKS-1:0][Q_WORD_BITS-1:0]             victim_q_words;
  logic [LANES-1:0][Q_BITS-1:0]                    q_values;
  logic [LANES-1:0]                                parities;
  logic [LANES-1:0][CIRCULANT_CYCLES-1:0][SLICES-1:0] collected_signs;
  row_t [LANES-1:0][CIRCULANT_CYCLES-1:0]          final_rows;
  lane_word_t                                      new_values;

  assign sign_word = sign_from_victim ? cm_v_read_data : cm_a_read_data;
  assign aggressor_q_words = {q_a1_read_data, q_a0_read_data};
  assign victim_q_words = {q_v1_read_data, q_v0_read_data};

  // Lane controls
  // Each group of eight lanes registers its own copy of the controls, placed among
  // its lanes, so that the sequencer's outputs cross the core a cycle early. The
  // keep attribute stops synthesis from merging the copies.
  lane_control_t [LANE_GROUPS-1:0] lane_control;

  for (genvar g = 0; g < LANE_GROUPS; g++) begin : g_lane_group
    (* keep *)
    always_ff @(posedge clk) begin
      lane_control[g] <= lane_control_next;
    end
  end

  for (genvar r = 0; r < LANES; r++) begin : g_lane
    localparam int GROUP = r / LANE_GROUP_SIZE;

    row_t [CIRCULANT_CYCLES-1:0]                   aggressor_row_data;
    row_t [CIRCULANT_CYCLES-1:0]                   victim_row_data;
    logic [CIRCULANT_CYCLES-1:0]                   aggressor_row_select;
    logic [CIRCULANT_CYCLES-1:0]                   victim_row_select;
    logic [CIRCULANT_CYCLES-1:0][SLICES-1:0]       lane_signs;
    logic [CIRCULANT_CYCLES-1:0][Q_BITS-1:0]       aggressor_q;
    logic [CIRCULANT_CYCLES-1:0][Q_BITS-1:0]       victim_q;

    for (genvar h = 0; h < CIRCULANT_CYCLES; h++) begin : g_half
      localparam int ROW = LANES * h + r;
      localparam int ROW_OFFSET = ROW_FIELD_BITS * (ROW % ROWS_PER_WORD);
      localparam int Q_OFFSET = Q_BITS * (ROW % Q_BANK_ROWS);

      assign aggressor_row_data[h] = cm_a_read_data[ROW_OFFSET +: ROW_BITS];
      assign victim_row_data[h] = cm_v_read_data[ROW_OFFSET +: ROW_BITS];
      assign aggressor_row_select[h] = aggressor_row_load[ROW / ROWS_PER_WORD];
      assign victim_row_select[h] = victim_row_load[ROW / ROWS_PER_WORD];
      assign aggressor_q[h] = aggressor_q_words[ROW / Q_BANK_ROWS][Q_OFFSET +: Q_BITS];
      assign victim_q[h] = victim_q_words[ROW / Q_BANK_ROWS][Q_OFFSET +: Q_BITS];

      for (genvar j = 0; j < SLICES; j++) begin : g_slice
        assign lane_signs[h][j] = sign_word[ROWS * j + ROW];
      end
    end

    min_sum_lane lane (
      .clk                (clk),
      .read_clk           (read_clk),
      .write_clk          (write_clk),
      .aggressor_row_data (aggressor_row_data),
      .victim_row_data    (victim_row_data),
      .aggressor_row_load (aggressor_row_select),
      .victim_row_load    (victim_row_select),
      .sign_load_data     (lane_signs),
      .sign_load          (sign_load),
      .victim_4           (lane_control[GROUP].victim_4),
      .half_4             (lane_control[GROUP].half_4),
      .iteration_zero_4   (lane_control[GROUP].iteration_zero_4),
      .position_4         (lane_control[GROUP].position_4),
      .slice_4            (lane_control[GROUP].slice_4),
      .lane_input         (lane_values[r]),
      .valid_5            (lane_control[GROUP].valid_5),
      .half_5             (lane_control[GROUP].half_5),
      .first_5            (lane_control[GROUP].first_5),
      .slice_5            (lane_control[GROUP].slice_5),
      .q_value            (q_values[r]),
      .collected_signs    (collected_signs[r]),
      .half_6             (lane_control[GROUP].half_6),
      .first_6            (lane_control[GROUP].first_6),
      .finish_6           (lane_control[GROUP].finish_6),
      .position_6         (lane_control[GROUP].position_6),
      .parity             (parities[r]),
      .final_row          (final_rows[r]),
      .aggressor_q        (aggressor_q),
      .victim_q           (victim_q),
      .victim_7           (lane_control[GROUP].victim_7),
      .half_7             (lane_control[GROUP].half_7),
      .position_7         (lane_control[GROUP].position_7),
      .app_new            (new_values[r])
    );
  end

  flag_reduce #(
    .WIDTH (LANES)
  ) parity_reduce (
    .clk   (clk),
    .flags (parities),
    .any   (parity_fail)
  );

  // Q buffer words, Q of 32 rows and 32 raw decisions, each bank written in its own half
  logic [Q_BANKS-1:0][Q_WORD_BITS-1:0] q_word;

  for (genvar b = 0; b < Q_BANKS; b++) begin : g_q_word
    localparam int FIRST_LANE = (Q_BANK_ROWS * b) % LANES;

    logic [Q_BANK_ROWS-1:0][Q_BITS-1:0] bank_q;

    assign bank_q = q_values[FIRST_LANE +: Q_BANK_ROWS];
    assign q_word[b] = {raw_decisions[4][Q_BANK_ROWS * b +: Q_BANK_ROWS], bank_q};
  end

  assign q_a0_read = q_a_read[0];
  assign q_a0_write = q_a_write[0];
  assign q_a0_address = q_a_address[0];
  assign q_a0_write_data = q_word[0];
  assign q_a1_read = q_a_read[1];
  assign q_a1_write = q_a_write[1];
  assign q_a1_address = q_a_address[1];
  assign q_a1_write_data = q_word[1];
  assign q_v0_read = q_v_read[0];
  assign q_v0_write = q_v_write[0];
  assign q_v0_address = q_v_address[0];
  assign q_v0_write_data = q_word[0];
  assign q_v1_read = q_v_read[1];
  assign q_v1_write = q_v_write[1];
  assign q_v1_address = q_v_address[1];
  assign q_v1_write_data = q_word[1];

  // Check memory words, Q signs by slice or one row word
  logic [CM_WORD_BITS-1:0]     collected_word;
  logic [ROW_WORDS-1:0][CM_WORD_BITS-1:0] row_word;

  for (genvar row = 0; row < ROWS; row++) begin : g_cm_word
    localparam int LANE = row % LANES;
    localparam int HALF = row / LANES;

    for (genvar j = 0; j < SLICES; j++) begin : g_slice
      assign collected_word[ROWS * j + row] = collected_signs[LANE][HALF][j];
    end
    assign row_word[row / ROWS_PER_WORD][ROW_FIELD_BITS * (row % ROWS_PER_WORD) +: ROW_FIELD_BITS] = ROW_FIELD_BITS'(final_rows[LANE][HALF]);
  end

  logic [CM_WORD_BITS-1:0]     cm_write_data;

  for (genvar c = 0; c < CM_SELECT_COPIES; c++) begin : g_cm_write_data
    localparam int SLICE_BITS = CM_WORD_BITS / CM_SELECT_COPIES;
    logic [CM_WORD_BITS-1:0] selected_row_word;

    assign selected_row_word = row_word[cm_write_word[c]];
    assign cm_write_data[SLICE_BITS * c +: SLICE_BITS] = cm_write_rows[c] ?
      selected_row_word[SLICE_BITS * c +: SLICE_BITS] : collected_word[SLICE_BITS * c +: SLICE_BITS];
  end

  assign cm_a_write_data = cm_write_data;
  assign cm_v_write_data = cm_write_data;

  // Raw decisions from the Q buffers, each bank taken in its own half
  logic [Q_BANKS-1:0][Q_BANK_ROWS-1:0] bank_decisions;
  logic [13:8][ROWS-1:0]       queued_decisions;

  for (genvar b = 0; b < Q_BANKS; b++) begin : g_bank_decisions
    localparam logic BANK_HALF = row_half(Q_BANK_ROWS * b);

    always_ff @(posedge write_clk) begin
      if (write_control.half_7 == BANK_HALF) begin
        if (write_control.victim_7) begin
          bank_decisions[b] <= victim_q_words[b][Q_WORD_BITS-1:Q_FIELD_BITS];
        end else begin
          bank_decisions[b] <= aggressor_q_words[b][Q_WORD_BITS-1:Q_FIELD_BITS];
        end
      end
    end
  end

  always_ff @(posedge write_clk) begin
    queued_decisions[8] <= bank_decisions;
    for (int k = 9; k <= 13; k++) begin
      queued_decisions[k] <= queued_decisions[k-1];
    end
  end

  // Write-back rows, the first half held a cycle at 32 lanes
  column_word_t                row_values;

  if (CIRCULANT_CYCLES == 1) begin : g_one_half
    assign row_values = new_values;
  end else begin : g_two_halves
    lane_word_t                first_half;

    always_ff @(posedge write_clk) begin
      first_half <= new_values;
    end

    assign row_values = {new_values, first_half};
  end

  // Write side, inverse shift and wire stages
  column_word_t [12:10]        write_data;

  inverse_shifter shift_inverse (
    .write_clk     (write_clk),
    .row_values    (row_values),
    .fine_shift    (write_control.fine_shift_9),
    .coarse_shift  (write_control.coarse_shift_10),
    .column_values (write_data[10])
  );

  // The written decisions are held for the slot, because the victim's second half
  // adjusts with them a cycle after its first
  always_ff @(posedge write_clk) begin
    write_data[11] <= write_data[10];
    write_data[12] <= write_data[11];
    if (write_control.word_13) begin
      written_decisions <= decisions(write_data[12]);
      written_update <= write_control.update_13;
    end
  end

  // Write-side change, aggressor against adec and victim against its Q buffer
  logic [ROWS-1:0]             raw_written;

  assign raw_written = write_control.victim_14 ? queued_decisions[13] : adec_raw;

  flag_reduce #(
    .WIDTH (ROWS)
  ) write_change_reduce (
    .clk   (clk),
    .flags (written_decisions ^ raw_written),
    .any   (write_change)
  );

  // APP banks
  logic [COLUMN_WORD_BITS-1:0] write_word;

  assign write_word = write_data[12];

  assign app_a0_read = app_a_read;
  assign app_a0_write = app_a_write;
  assign app_a0_address = app_a_address;
  assign app_a0_write_data = write_word[0 * BANK_BITS +: BANK_BITS];
  assign app_a1_read = app_a_read;
  assign app_a1_write = app_a_write;
  assign app_a1_address = app_a_address;
  assign app_a1_write_data = write_word[1 * BANK_BITS +: BANK_BITS];
  assign app_a2_read = app_a_read;
  assign app_a2_write = app_a_write;
  assign app_a2_address = app_a_address;
  assign app_a2_write_data = write_word[2 * BANK_BITS +: BANK_BITS];
  assign app_v0_read = app_v_read;
  assign app_v0_write = app_v_write;
  assign app_v0_address = app_v_address;
  assign app_v0_write_data = write_word[0 * BANK_BITS +: BANK_BITS];
  assign app_v1_read = app_v_read;
  assign app_v1_write = app_v_write;
  assign app_v1_address = app_v_address;
  assign app_v1_write_data = write_word[1 * BANK_BITS +: BANK_BITS];
  assign app_v2_read = app_v_read;
  assign app_v2_write = app_v_write;
  assign app_v2_address = app_v_address;
  assign app_v2_write_data = write_word[2 * BANK_BITS +: BANK_BITS];

  // Aggressor decisions as read, and vinfo read only
  assign adec_write_data = decisions(aggressor_raw);
  assign vinfo_write = 1'b0;
  assign vinfo_write_data = '0;

  // The adec word that the adjuster takes as old must equal the aggressor's raw read of
  // the column in this layer, as its Q buffer carries it. That read is what the aggressor
  // wrote at the column's previous visit, so old is the decision applied then.
  assert property (@(posedge clk) disable iff (rst) !write_control.aggressor_check_14 || adec_raw == queued_decisions[13]);

  // vinfo bits above the hints are 0
  assert property (@(posedge clk) disable iff (rst) !app_v_read || vinfo_read_data[CM_WORD_BITS-1:VINFO_BITS] == '0);

endmodule
