// Register ring node on ring_clk. Every valid input word is forwarded one cycle
// later, requests with their hop count less one, until a request with hops at 0
// arrives: that frame is taken and its access handed to the crossing. The
// response frame goes out in an idle input cycle at a frame boundary, and words
// that arrive behind it wait in a one-word hold until a cycle in which no
// arriving word is forwarded (an idle input, or a word that the node takes).
module ring_node (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] in_data,
  input  logic        in_valid,
  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        access_start,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [7:0]  access_write_data,
  input  logic        access_done,
  input  logic [11:0] access_read_data
);

  typedef enum logic [1:0] {
    HEADER,
    FORWARD_DATA,
    ACCEPT_DATA,
    DROP_DATA
  } frame_state_t;

  frame_state_t frame;
  frame_state_t next_frame;
  logic         busy;
  logic         response_pending;
  logic         response_data_next;
  logic         response_start;
  logic         hold_valid;
  logic [15:0]  hold_data;
  logic         send_valid;
  logic [15:0]  send_data;
  logic         next_hold_valid;
  logic         sent_valid;
  logic         in_response;
  logic [3:0]   in_hops;
  logic         header_forward;
  logic         forward;
  logic [15:0]  forward_data;
  logic         header_accept;
  logic [15:0]  response_header;
  logic [15:0]  response_data;

  // Input word
  assign in_response = in_data[15];
  assign in_hops = in_data[13:10];
  assign header_forward = in_response || (in_hops != 4'd0);
  assign header_accept = in_valid && (frame == HEADER) && !header_forward && !busy;
  assign access_start = in_valid && (frame == ACCEPT_DATA);

  always_comb begin
    forward = 1'b0;
    forward_data = in_data;
    next_frame = HEADER;
    case (frame)
      HEADER: begin
        forward = in_valid && header_forward;
        if (!in_response) begin
          forward_data[13:10] = in_hops - 4'd1;
        end
        if (header_forward) begin
          next_frame = FORWARD_DATA;
        end else if (busy) begin
          next_frame = DROP_DATA;
        end else begin
          next_frame = ACCEPT_DATA;
        end
      end
      FORWARD_DATA: begin
        forward = in_valid;
      end
      default: begin
        forward = 1'b0;
      end
    endcase
  end

  // Response words
  assign response_header = {1'b1, access_write, 4'h0, 2'b00, access_address};
  assign response_data = {4'h0, access_read_data};

  // A response never splits a forwarded frame, because the next node takes
  // whatever valid word follows a header as its data word.
  assign response_start = response_pending && !in_valid && !hold_valid && (frame != FORWARD_DATA);

  // Output selection
  always_comb begin
    send_valid = forward;
    send_data = forward_data;
    next_hold_valid = 1'b0;
    if (response_data_next) begin
      send_valid = 1'b1;
      send_data = response_data;
      next_hold_valid = forward;
    end else if (hold_valid) begin
      send_valid = 1'b1;
      send_data = hold_data;
      next_hold_valid = forward;
    end else if (response_start) begin
      send_valid = 1'b1;
      send_data = response_header;
    end
  end

  // Control state
  always_ff @(posedge clk) begin
    if (reset) begin
      frame <= HEADER;
      busy <= 1'b0;
      response_pending <= 1'b0;
      response_data_next <= 1'b0;
      hold_valid <= 1'b0;
      sent_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        frame <= next_frame;
      end
      if (access_start) begin
        busy <= 1'b1;
      end else if (response_data_next) begin
        busy <= 1'b0;
      end
      if (access_done) begin
        response_pending <= 1'b1;
      end else if (response_start) begin
        response_pending <= 1'b0;
      end
      response_data_next <= response_start;
      hold_valid <= next_hold_valid;
      sent_valid <= send_valid;
    end
  end

  // Access fields, steady while the node is busy
  always_ff @(posedge clk) begin
    if (header_accept) begin
      access_write <= in_data[14];
      access_address <= in_data[7:0];
    end
    if (access_start) begin
      access_write_data <= in_data[7:0];
    end
  end

  // Output and hold words
  always_ff @(posedge clk) begin
    if (send_valid) begin
      out_data <= send_data;
    end
    if (next_hold_valid) begin
      hold_data <= forward_data;
    end
  end

  assign out_valid = sent_valid && !reset;

endmodule
