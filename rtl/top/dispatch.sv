module dispatch (
  input  logic              clk,
  input  logic              clk_dispatch,
  input  logic              rst_n,
  input  logic              head_valid,
  input  logic [3:0]        head_slot,
  input  logic [3:0][7:0]   slot_tag,
  output logic              start,
  output logic [3:0]        read_enable,
  output logic [7:0]        read_row,
  output logic              read_last,
  input  logic [3:0][255:0] read_data,
  input  logic [3:0]        engine_enable,
  input  logic [3:0]        engine_busy,
  input  logic [3:0]        engine_done,
  output logic [3:0]        load_valid,
  output logic [7:0]        load_beat,
  output logic [7:0]        load_tag,
  output logic [255:0]      load_data,
  output logic              dispatch_active
);

  logic [3:0]   given;
  logic [3:0]   given_next;
  logic         final_row;
  logic [3:0]   idle;
  logic [3:0]   pick;
  logic         reading;
  logic [7:0]   row;
  logic [3:0]   slot;
  logic [3:0]   engine;
  logic [7:0]   tag;
  logic [7:0]   head_tag;
  logic         fetch_valid;
  logic [3:0]   fetch_slot;
  logic [3:0]   fetch_engine;
  logic [7:0]   fetch_row;
  logic [7:0]   fetch_tag;
  logic [255:0] fetch_data;

  // engine choice
  // an engine is taken from the start of its load until its stat_done
  assign pick = idle & ~(idle - 4'd1);
  assign read_last = final_row;
  assign start = head_valid & (|idle) & (~reading | read_last);
  assign given_next = (given | ({4{start}} & pick)) & ~engine_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      given <= '0;
      idle <= '0;
    end else begin
      given <= given_next;
      idle <= engine_enable & ~engine_busy & ~given_next;
    end
  end

  always_comb begin
    head_tag = '0;
    for (int s = 0; s < 4; s++) begin
      head_tag = head_tag | ({8{head_slot[s]}} & slot_tag[s]);
    end
  end

  // slot read, one row a cycle
  always_ff @(posedge clk_dispatch) begin
    if (!rst_n) begin
      reading <= 1'b0;
      final_row <= 1'b0;
      row <= '0;
    end else if (start) begin
      reading <= 1'b1;
      final_row <= 1'b0;
      row <= '0;
    end else if (reading) begin
      reading <= ~final_row;
      final_row <= row == 8'd254;
      row <= row + 8'd1;
    end
  end

  always_ff @(posedge clk_dispatch) begin
    if (start) begin
      slot <= head_slot;
      engine <= pick;
      tag <= head_tag;
    end
  end

  assign read_enable = {4{reading}} & slot;
  assign read_row = row;

  // macro output stage
  always_ff @(posedge clk_dispatch) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_slot <= '0;
    end else begin
      fetch_valid <= reading;
      fetch_slot <= read_enable;
    end
  end

  always_ff @(posedge clk_dispatch) begin
    fetch_engine <= engine;
    fetch_row <= row;
    fetch_tag <= tag;
  end

  // the select is zero outside a fetch, so the bus settles to zero when idle
  always_comb begin
    fetch_data = '0;
    for (int s = 0; s < 4; s++) begin
      fetch_data = fetch_data | ({256{fetch_slot[s]}} & read_data[s]);
    end
  end

  // load bus
  always_ff @(posedge clk_dispatch) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else begin
      load_valid <= {4{fetch_valid}} & fetch_engine;
    end
  end

  always_ff @(posedge clk_dispatch) begin
    load_beat <= fetch_row;
    load_tag <= fetch_tag;
    load_data <= fetch_data;
  end

  assign dispatch_active = start | reading | fetch_valid | (|load_valid);

endmodule
