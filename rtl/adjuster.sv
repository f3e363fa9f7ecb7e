// The adjuster applies the neighbor adjust to the victim's APP read data, in column
// order. For every bit whose aggressor decision changed in this layer, stage 1 registers
// the table difference D = VIC_LLR[4 * level + 2 + h] - VIC_LLR[4 * level + h], to be
// added where the decision went to 1 and subtracted where it went to 0. Stage 2 adds it
// to the raw read value and saturates, leaving a saturated value alone where the change
// has the opposite sign, since part of what it would take back may have been clipped
// when it was added. The eight differences are formed at start from
// the working copy of VIC_LLR, so no table subtraction sits in the pipeline.
module adjuster
  import sungrebe_pkg::*;
(
  input  logic                       clk,
  input  logic                       read_clk,
  input  logic                       start,
  input  logic [95:0]                vic_llr,

  // stage 1
  input  logic [ROWS-1:0]            old_decisions,
  input  logic [ROWS-1:0]            new_decisions,
  input  logic                       new_written,
  input  logic [VINFO_LEVEL_BITS-1:0] levels,
  input  logic [ROWS-1:0]            hints,

  // stage 2
  input  column_word_t               raw_values,
  output column_word_t               adjusted_values
);

  localparam int CLASSES = TABLE_ENTRIES / 2;

  logic [CLASSES-1:0][DELTA_BITS-1:0] difference;
  logic [ROWS-1:0][DELTA_BITS-1:0]    delta;
  logic [ROWS-1:0]                    subtract;
  logic [ROWS-1:0][7:0]               addend;
  logic [ROWS-1:0]                    held;
  logic [7:0]                         change;

  function automatic logic signed [DELTA_BITS-1:0] table_value(input int entry);
    table_value = DELTA_BITS'(signed'(vic_llr[APP_BITS * entry +: APP_BITS]));
  endfunction

  // Difference table, entry {level, hint}
  always_ff @(posedge clk) begin
    if (start) begin
      for (int level = 0; level < 4; level++) begin
        for (int hint = 0; hint < 2; hint++) begin
          difference[2 * level + hint] <= table_value(4 * level + 2 + hint) - table_value(4 * level + hint);
        end
      end
    end
  end

  // Stage 1, difference of each flipped bit
  always_ff @(posedge read_clk) begin
    for (int j = 0; j < ROWS; j++) begin
      if (new_written && old_decisions[j] != new_decisions[j]) begin
        delta[j] <= difference[{levels[2 * j +: 2], hints[j]}];
      end else begin
        delta[j] <= '0;
      end
      subtract[j] <= !new_decisions[j];
    end
  end

  // Stage 2, add or subtract and saturate
  always_comb begin
    for (int j = 0; j < ROWS; j++) begin
      change = subtract[j] ? ~8'(signed'(delta[j])) : 8'(signed'(delta[j]));
      addend[j] = change;
      held[j] = (raw_values[j] == APP_HIGH && change[7]) || (raw_values[j] == APP_LOW && !change[7]);
      adjusted_values[j] = held[j] ? raw_values[j]
                                   : saturate(8'(signed'(raw_values[j])) + addend[j] + 8'(subtract[j]));
    end
  end

endmodule
