// Shared widths and layouts of the decoder core
package sungrebe_pkg;

  // Lanes and values
  // A circulant's 64 rows pass through the lanes in CIRCULANT_CYCLES cycles, rows
  // LANES * h to LANES * h + LANES - 1 in cycle h of the slot (the half).
  localparam int LANES = 32;
  localparam int ROWS = 64;
  localparam int CIRCULANT_CYCLES = ROWS / LANES;
  localparam int APP_BITS = 6;
  localparam int Q_BITS = 7;
  localparam int MIN_BITS = 4;
  localparam int MINIMUM_LIMIT = 12;
  localparam int DELTA_BITS = 7;
  localparam int COLUMN_WORD_BITS = ROWS * APP_BITS;
  localparam int BANK_BITS = 128;
  localparam int TABLE_ENTRIES = 16;

  // Base matrix and schedule
  localparam int LAYER_BITS = 4;
  localparam int POSITION_BITS = 5;
  localparam int COLUMN_BITS = 8;
  localparam int SHIFT_BITS = 6;
  localparam int READ_SLOTS = 28;
  localparam int APP_LOOP = 13;
  localparam int FRAME_CYCLES = 2 * READ_SLOTS * CIRCULANT_CYCLES + APP_LOOP - 1;
  localparam int TICK_BITS = 7;
  localparam int FRAME_BITS = 12;
  localparam int COUNT_BITS = 5;

  // Memory words
  localparam int CM_WORD_BITS = 256;
  localparam int CM_ADDRESS_BITS = 8;
  localparam int CM_WORDS_PER_LAYER = 11;
  localparam int ROW_WORDS = 4;
  localparam int SIGN_WORDS = 7;
  localparam int SLICES = 4;
  localparam int ROWS_PER_WORD = ROWS / ROW_WORDS;
  localparam int ROW_FIELD_BITS = CM_WORD_BITS / ROWS_PER_WORD;
  localparam int Q_BANKS = 2;
  localparam int Q_BANK_ROWS = ROWS / Q_BANKS;
  localparam int Q_ADDRESS_BITS = 6;
  localparam int Q_WORD_BITS = 256;
  localparam int Q_FIELD_BITS = Q_BANK_ROWS * Q_BITS;
  localparam int VINFO_LEVEL_BITS = 2 * ROWS;
  localparam int VINFO_BITS = VINFO_LEVEL_BITS + ROWS;

  // One column word, APP value j in element j
  typedef logic [ROWS-1:0][APP_BITS-1:0] column_word_t;

  // One value per lane
  typedef logic [LANES-1:0][APP_BITS-1:0] lane_word_t;

  // Check-row state of one lane, as stored in the check memory
  typedef struct packed {
    logic                     sgn;
    logic [POSITION_BITS-1:0] idx;
    logic [MIN_BITS-1:0]      min2;
    logic [MIN_BITS-1:0]      min1;
  } row_t;

  localparam int ROW_BITS = 1 + POSITION_BITS + 2 * MIN_BITS;

  // Read-side control, one per circulant read
  typedef struct packed {
    logic                     victim;
    logic                     first;
    logic                     last;
    logic                     iteration_zero;
    logic                     final_frame;
    logic [LAYER_BITS-1:0]    layer;
    logic [POSITION_BITS-1:0] weight;
    logic [POSITION_BITS-1:0] position;
    logic                     half;
    logic [POSITION_BITS-1:0] slot;
    logic [COLUMN_BITS-1:0]   column;
    logic [SHIFT_BITS-1:0]    shift;
  } read_token_t;

  // Write-side control, one per circulant written back
  typedef struct packed {
    logic                     victim;
    logic                     last;
    logic                     final_frame;
    logic [LAYER_BITS-1:0]    layer;
    logic [POSITION_BITS-1:0] weight;
    logic [POSITION_BITS-1:0] position;
    logic                     half;
    logic [COLUMN_BITS-1:0]   column;
    logic [SHIFT_BITS-1:0]    shift;
  } write_token_t;

  // Datapath controls of the read side, named by pipeline cycle
  typedef struct packed {
    logic                     victim_2;
    logic [2:0]               coarse_shift_3;
    logic [2:0]               fine_shift_4;
  } read_control_t;

  // Datapath controls of the write side
  typedef struct packed {
    logic                     victim_7;
    logic                     half_7;
    logic [2:0]               fine_shift_9;
    logic [2:0]               coarse_shift_10;
    logic                     word_13;
    logic                     update_13;
    logic                     victim_14;
    logic                     aggressor_check_14;
  } write_control_t;

  // Lane controls, registered once for each group of lanes
  typedef struct packed {
    logic                     victim_4;
    logic                     half_4;
    logic                     iteration_zero_4;
    logic [POSITION_BITS-1:0] position_4;
    logic [1:0]               slice_4;
    logic                     valid_5;
    logic                     half_5;
    logic                     first_5;
    logic [1:0]               slice_5;
    logic                     half_6;
    logic                     first_6;
    logic                     finish_6;
    logic [POSITION_BITS-1:0] position_6;
    logic                     victim_7;
    logic                     half_7;
    logic [POSITION_BITS-1:0] position_7;
  } lane_control_t;

  localparam int LANE_GROUP_SIZE = 8;
  localparam int LANE_GROUPS = LANES / LANE_GROUP_SIZE;
  localparam int CM_SELECT_COPIES = 4;

  // Hard decisions of a column word
  function automatic logic [ROWS-1:0] decisions(input logic [COLUMN_WORD_BITS-1:0] values);
    for (int j = 0; j < ROWS; j++) begin
      decisions[j] = values[APP_BITS * j + APP_BITS - 1];
    end
  endfunction

  // Half of the slot in which a row passes through the lanes
  function automatic logic row_half(input int row);
    row_half = 1'(row / LANES);
  endfunction

  // Offset min-sum magnitude, max(minimum - 1, 0)
  function automatic logic [MIN_BITS-1:0] offset_magnitude(input logic [MIN_BITS-1:0] minimum);
    offset_magnitude = (minimum == '0) ? '0 : minimum - 1'b1;
  endfunction

  // sat() of an 8-bit sum to an APP value
  localparam logic signed [7:0] SUM_HIGH = 8'sd31;
  localparam logic signed [7:0] SUM_LOW = -8'sd31;
  localparam logic [APP_BITS-1:0] APP_HIGH = SUM_HIGH[APP_BITS-1:0];
  localparam logic [APP_BITS-1:0] APP_LOW = SUM_LOW[APP_BITS-1:0];

  function automatic logic [APP_BITS-1:0] saturate(input logic signed [7:0] sum);
    if (sum > SUM_HIGH) begin
      saturate = SUM_HIGH[APP_BITS-1:0];
    end else if (sum < SUM_LOW) begin
      saturate = SUM_LOW[APP_BITS-1:0];
    end else begin
      saturate = sum[APP_BITS-1:0];
    end
  endfunction

endpackage
