module stage_ctrl (
  input  logic              clk,
  input  logic              rst_n,
  output logic [3:0]        alloc_slot,
  output logic              free_if_idle,
  output logic              free_if_taken,
  input  logic              claim,
  input  logic              drop,
  input  logic              beat_first,
  input  logic              drop_if_taken,
  input  logic [3:0]        beat_slot,
  input  logic              close,
  input  logic [3:0]        close_slot,
  input  logic [3:0]        write_enable,
  input  logic [7:0]        write_row,
  input  logic [255:0]      write_data,
  output logic              head_valid,
  output logic [3:0]        head_slot,
  input  logic              start,
  input  logic [3:0]        read_enable,
  input  logic [7:0]        read_row,
  input  logic              read_last,
  output logic [3:0][255:0] read_data,
  output logic [3:0]        slot_used
);

  logic [3:0]      slot_free;
  logic [3:0]      slot_free_next;
  logic [3:0][3:0] queue;
  logic [2:0]      queue_count;
  logic [2:0]      push_index;
  logic [3:0]      slot_enable;
  logic [3:0][7:0] slot_row;

  // free slots
  assign alloc_slot = slot_free & ~(slot_free - 4'd1);
  assign slot_free_next = (slot_free & ~({4{claim}} & alloc_slot))
                        | ({4{drop}} & beat_slot)
                        | ({4{read_last}} & read_enable);

  // a slot free at the next edge, worked out for both outcomes of this cycle's fabric handshake, so that
  // the fabric's valid only selects between them at fab_in_ready
  assign free_if_idle = |(slot_free | ({4{read_last}} & read_enable));
  assign free_if_taken = |((slot_free & ~({4{beat_first}} & alloc_slot))
                         | ({4{drop_if_taken}} & beat_slot)
                         | ({4{read_last}} & read_enable));
  assign slot_used = ~slot_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= 4'hF;
    end else begin
      slot_free <= slot_free_next;
    end
  end

  // full slots, oldest at the head
  assign head_valid = queue_count != 3'd0;
  assign head_slot = queue[0];
  assign push_index = queue_count - {2'b00, start};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {2'b00, close} - {2'b00, start};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (close && push_index == 3'(i)) begin
        queue[i] <= close_slot;
      end else if (start && i < 3) begin
        queue[i] <= queue[(i + 1) % 4];
      end
    end
  end

  // staging macros
  // fab_rx and dispatch never address one slot in the same cycle
  assign slot_enable = write_enable | read_enable;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_row[s] = write_enable[s] ? write_row : read_row;
    end
  end

  sram_256x256 u_slot0 (
    .clk   (clk),
    .ce    (slot_enable[0]),
    .we    (write_enable[0]),
    .addr  (slot_row[0]),
    .wdata (write_data),
    .rdata (read_data[0])
  );

  sram_256x256 u_slot1 (
    .clk   (clk),
    .ce    (slot_enable[1]),
    .we    (write_enable[1]),
    .addr  (slot_row[1]),
    .wdata (write_data),
    .rdata (read_data[1])
  );

  sram_256x256 u_slot2 (
    .clk   (clk),
    .ce    (slot_enable[2]),
    .we    (write_enable[2]),
    .addr  (slot_row[2]),
    .wdata (write_data),
    .rdata (read_data[2])
  );

  sram_256x256 u_slot3 (
    .clk   (clk),
    .ce    (slot_enable[3]),
    .we    (write_enable[3]),
    .addr  (slot_row[3]),
    .wdata (write_data),
    .rdata (read_data[3])
  );

endmodule
