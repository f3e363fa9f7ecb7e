// A min-sum lane handles one check row of the layer in flight at 64 lanes, and rows r
// and r + 32 in turn at 32 lanes, keeping separate state for each. The read side forms
// Q = a - R_old for each position, with R_old rebuilt from the row data and Q sign that
// the check memory kept from the layer's previous visit, and folds Q into the running
// minima, sign and row parity. The write side adds R_new to each Q read back from the
// Q buffer and saturates.
module min_sum_lane
  import sungrebe_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     read_clk,
  input  logic                                     write_clk,

  // check memory words, one row for each half
  input  row_t [CIRCULANT_CYCLES-1:0]              aggressor_row_data,
  input  row_t [CIRCULANT_CYCLES-1:0]              victim_row_data,
  input  logic [CIRCULANT_CYCLES-1:0]              aggressor_row_load,
  input  logic [CIRCULANT_CYCLES-1:0]              victim_row_load,
  input  logic [CIRCULANT_CYCLES-1:0][SLICES-1:0]  sign_load_data,
  input  logic                                     sign_load,

  // stage 4: R_old
  input  logic                                     victim_4,
  input  logic                                     half_4,
  input  logic                                     iteration_zero_4,
  input  logic [POSITION_BITS-1:0]                 position_4,
  input  logic [1:0]                               slice_4,

  // stage 5: Q
  input  logic [APP_BITS-1:0]                      lane_input,
  input  logic                                     valid_5,
  input  logic                                     half_5,
  input  logic                                     first_5,
  input  logic [1:0]                               slice_5,
  output logic [Q_BITS-1:0]                        q_value,
  output logic [CIRCULANT_CYCLES-1:0][SLICES-1:0]  collected_signs,

  // stage 6: minima
  input  logic                                     half_6,
  input  logic                                     first_6,
  input  logic                                     finish_6,
  input  logic [POSITION_BITS-1:0]                 position_6,
  output logic                                     parity,
  output row_t [CIRCULANT_CYCLES-1:0]              final_row,

  // stages 7 and 8: write back
  input  logic [CIRCULANT_CYCLES-1:0][Q_BITS-1:0]  aggressor_q,
  input  logic [CIRCULANT_CYCLES-1:0][Q_BITS-1:0]  victim_q,
  input  logic                                     victim_7,
  input  logic                                     half_7,
  input  logic [POSITION_BITS-1:0]                 position_7,
  output logic [APP_BITS-1:0]                      app_new
);

  localparam logic [MIN_BITS-1:0] MIN_LIMIT = MIN_BITS'(MINIMUM_LIMIT);

  row_t [CIRCULANT_CYCLES-1:0]              aggressor_row;
  row_t [CIRCULANT_CYCLES-1:0]              victim_row;
  logic [CIRCULANT_CYCLES-1:0][SLICES-1:0]  stored_signs;
  row_t                                     old_row;
  logic [SLICES-1:0]                        old_signs;
  logic [MIN_BITS-1:0]                      old_minimum;
  logic [MIN_BITS-1:0]                      old_magnitude;
  logic                                     old_negative;
  logic [Q_BITS-1:0]                        old_addend;
  logic [Q_BITS-1:0]                        q_difference;
  logic                                     q_held;
  logic [Q_BITS-1:0]                        q_registered;
  logic [CIRCULANT_CYCLES-1:0]              row_parity;
  logic [Q_BITS-1:0]                        q_absolute;
  logic [MIN_BITS-1:0]                      minimum;
  row_t [CIRCULANT_CYCLES-1:0]              running_row;
  row_t                                     previous_row;
  row_t                                     updated_row;
  row_t                                     new_row;
  logic [MIN_BITS-1:0]                      new_minimum;
  logic [Q_BITS-1:0]                        q_read;
  logic [MIN_BITS-1:0]                      new_magnitude;
  logic                                     new_sgn;
  logic                                     new_negative;
  logic [7:0]                               new_addend;

  // Old row data and Q signs
  always_ff @(posedge clk) begin
    for (int h = 0; h < CIRCULANT_CYCLES; h++) begin
      if (aggressor_row_load[h]) begin
        aggressor_row[h] <= aggressor_row_data[h];
      end
      if (victim_row_load[h]) begin
        victim_row[h] <= victim_row_data[h];
      end
    end
    if (sign_load) begin
      stored_signs <= sign_load_data;
    end
  end

  // Stage 4, R_old as sign and magnitude (zero in iteration 0)
  assign old_row = victim_4 ? victim_row[half_4] : aggressor_row[half_4];
  assign old_signs = stored_signs[half_4];
  assign old_minimum = (position_4 == old_row.idx) ? old_row.min2 : old_row.min1;

  always_ff @(posedge read_clk) begin
    if (iteration_zero_4) begin
      old_magnitude <= '0;
      old_negative <= 1'b0;
    end else begin
      old_magnitude <= offset_magnitude(old_minimum);
      old_negative <= old_row.sgn ^ old_signs[slice_4];
    end
  end

  // Stage 5, Q = a - R_old with the negation in the carry. A saturated a whose R_old has
  // its sign is taken whole, because the write that added R_old may have clipped.
  assign old_addend = old_negative ? Q_BITS'(old_magnitude) : ~Q_BITS'(old_magnitude);
  assign q_difference = {lane_input[APP_BITS-1], lane_input} + old_addend + Q_BITS'(!old_negative);
  assign q_held = (lane_input == APP_HIGH && !old_negative) || (lane_input == APP_LOW && old_negative);
  assign q_value = q_held ? {lane_input[APP_BITS-1], lane_input} : q_difference;

  always_ff @(posedge read_clk) begin
    q_registered <= q_value;
    row_parity[half_5] <= (first_5 ? 1'b0 : row_parity[half_5]) ^ lane_input[APP_BITS-1];
  end

  for (genvar h = 0; h < CIRCULANT_CYCLES; h++) begin : g_collect
    always_ff @(posedge clk) begin
      if (valid_5 && half_5 == 1'(h)) begin
        collected_signs[h][slice_5] <= q_value[Q_BITS-1];
      end
    end
  end

  // Stage 6, minima, first position and sign
  assign parity = row_parity[half_6];
  assign previous_row = running_row[half_6];
  assign q_absolute = q_registered[Q_BITS-1] ? -q_registered : q_registered;
  assign minimum = (q_absolute > Q_BITS'(MIN_LIMIT)) ? MIN_LIMIT : q_absolute[MIN_BITS-1:0];

  always_comb begin
    updated_row = previous_row;
    if (first_6) begin
      updated_row.sgn = q_registered[Q_BITS-1];
      updated_row.idx = position_6;
      updated_row.min1 = minimum;
      updated_row.min2 = MIN_LIMIT;
    end else begin
      updated_row.sgn = previous_row.sgn ^ q_registered[Q_BITS-1];
      if (minimum < previous_row.min1) begin
        updated_row.idx = position_6;
        updated_row.min1 = minimum;
        updated_row.min2 = previous_row.min1;
      end else if (minimum < previous_row.min2) begin
        updated_row.min2 = minimum;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    running_row[half_6] <= updated_row;
  end

  always_ff @(posedge clk) begin
    if (finish_6) begin
      final_row[half_6] <= updated_row;
    end
  end

  // Stage 7, Q buffer read data and R_new magnitude
  assign new_row = final_row[half_7];
  assign new_minimum = (position_7 == new_row.idx) ? new_row.min2 : new_row.min1;

  always_ff @(posedge write_clk) begin
    q_read <= victim_7 ? victim_q[half_7] : aggressor_q[half_7];
    new_magnitude <= offset_magnitude(new_minimum);
    new_sgn <= new_row.sgn;
  end

  // Stage 8, sat(Q + R_new) with the negation in the carry
  assign new_negative = new_sgn ^ q_read[Q_BITS-1];
  assign new_addend = new_negative ? ~8'(new_magnitude) : 8'(new_magnitude);

  always_ff @(posedge write_clk) begin
    app_new <= saturate({q_read[Q_BITS-1], q_read} + new_addend + 8'(new_negative));
  end

endmodule
