module eng_scan (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pair_start,
  input  logic         restart_valid,
  input  logic [11:0]  restart_position,
  input  logic [127:0] restart_window,
  input  logic [255:0] tgt_data,
  input  logic         index_done,
  input  logic         room,
  input  logic         squash,
  output logic         bucket_read,
  output logic [6:0]   bucket_row,
  output logic [3:0]   tgt_read,
  output logic [6:0]   tgt_row,
  output logic         issue_valid,
  output logic [11:0]  issue_position,
  output logic [127:0] issue_window,
  output logic [7:0]   issue_tag,
  output logic [6:0]   issue_bucket,
  output logic         issue_probe
);

  logic         head_valid;
  logic [11:0]  position;
  logic [127:0] window;
  logic [31:0]  value;
  logic [7:0]   incoming;
  logic [4:0]   incoming_offset;
  logic [31:0]  incoming_expanded;
  logic [31:0]  outgoing_expanded;
  logic [31:0]  rolled;
  logic [31:0]  restart_value;

  assign issue_valid = head_valid & index_done & room & ~squash;
  assign issue_position = position;
  assign issue_window = window;
  assign issue_tag = value[14:7];
  assign issue_bucket = value[6:0];
  assign issue_probe = position <= 12'd4080;

  assign bucket_read = issue_valid & issue_probe;
  assign bucket_row = value[6:0];

  // the four target bank registers hold the 32 bytes ahead of the window, the next byte is taken a cycle early
  assign incoming_offset = restart_valid ? {~restart_position[4], restart_position[3:0]} : position[4:0] + 5'd17;

  always_ff @(posedge clk) begin
    if (restart_valid || issue_valid) begin
      incoming <= tgt_data[8*incoming_offset +: 8];
    end
  end

  // refill the bank whose word the window has left
  always_comb begin
    tgt_read = 4'b0000;
    if (issue_valid && position[2:0] == 3'd7) begin
      tgt_read[position[4:3]] = 1'b1;
    end
  end

  assign tgt_row = position[11:5] + 7'd1;

  // parallel fingerprint of a restart window, then the rolling one
  eng_fingerprint #(
    .BITS (32)
  ) u_fingerprint (
    .block (restart_window),
    .value (restart_value)
  );

  eng_expand u_expand_incoming (
    .data     (incoming),
    .expanded (incoming_expanded)
  );

  eng_expand u_expand_outgoing (
    .data     (window[7:0]),
    .expanded (outgoing_expanded)
  );

  assign rolled = {value[30:0], value[31]} ^ {outgoing_expanded[15:0], outgoing_expanded[31:16]} ^ incoming_expanded;

  always_ff @(posedge clk) begin
    if (!rst_n || pair_start) begin
      head_valid <= 1'b0;
    end else if (restart_valid) begin
      head_valid <= 1'b1;
    end else if (squash || (issue_valid && position == 12'd4095)) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (restart_valid) begin
      position <= restart_position;
      window <= restart_window;
      value <= restart_value;
    end else if (issue_valid) begin
      position <= position + 12'd1;
      window <= {incoming, window[127:8]};
      value <= rolled;
    end
  end

endmodule
