module fab_rx (
  input  logic            clk,
  input  logic            clk_stage,
  input  logic            rst_n,
  input  logic            fab_in_valid,
  output logic            fab_in_ready,
  input  logic [255:0]    fab_in_data,
  input  logic [7:0]      fab_in_tag,
  input  logic            fab_in_last,
  input  logic [3:0]      alloc_slot,
  input  logic            free_if_idle,
  input  logic            free_if_taken,
  output logic            claim,
  output logic            drop,
  output logic            beat_first,
  output logic            drop_if_taken,
  output logic [3:0]      beat_slot,
  output logic            close,
  output logic [3:0]      close_slot,
  output logic [3:0]      write_enable,
  output logic [7:0]      write_row,
  output logic [255:0]    write_data,
  output logic [3:0][7:0] slot_tag,
  output logic            stage_active,
  output logic            pair_open,
  output logic            drop_event
);

  logic         accept;
  logic         first_beat;
  logic         final_beat;
  logic         closing;
  logic [7:0]   beat_count;
  logic [3:0]   pair_slot;
  logic         take_q;
  logic         close_q;
  logic         drop_q;
  logic [7:0]   row_q;
  logic [3:0]   slot_q;
  logic [7:0]   tag_q;
  logic [255:0] data_q;

  // framing at the pin
  assign accept = fab_in_valid & fab_in_ready;
  assign first_beat = beat_count == 8'd0;
  assign final_beat = beat_count == 8'd255;
  assign closing = fab_in_last | final_beat;
  assign claim = accept & first_beat;
  assign drop_if_taken = fab_in_last ^ final_beat;
  assign drop = accept & drop_if_taken;
  assign beat_first = first_beat;
  assign beat_slot = first_beat ? alloc_slot : pair_slot;

  always_ff @(posedge clk_stage) begin
    if (!rst_n) begin
      beat_count <= '0;
      pair_slot <= '0;
    end else if (accept) begin
      beat_count <= closing ? 8'd0 : beat_count + 8'd1;
      pair_slot <= beat_slot;
    end
  end

  // ready looks one beat ahead, so a beat 0 always finds its slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_in_ready <= 1'b0;
    end else begin
      fab_in_ready <= accept ? ~closing | free_if_taken : ~first_beat | free_if_idle;
    end
  end

  // input register
  // loaded on every stage clock, used only in the cycle after a take
  always_ff @(posedge clk_stage) begin
    data_q <= fab_in_data;
    tag_q <= fab_in_tag;
    row_q <= beat_count;
    slot_q <= beat_slot;
  end

  always_ff @(posedge clk_stage) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      close_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      take_q <= accept;
      close_q <= accept & fab_in_last & final_beat;
      drop_q <= drop;
    end
  end

  // slot tags
  always_ff @(posedge clk_stage) begin
    for (int s = 0; s < 4; s++) begin
      if (take_q && row_q == 8'd0 && slot_q[s]) begin
        slot_tag[s] <= tag_q;
      end
    end
  end

  // slot write
  assign write_enable = {4{take_q}} & slot_q;
  assign write_row = row_q;
  assign write_data = data_q;

  assign close = close_q;
  assign close_slot = slot_q;
  assign drop_event = drop_q;
  assign pair_open = ~first_beat;
  assign stage_active = accept | take_q;

endmodule
