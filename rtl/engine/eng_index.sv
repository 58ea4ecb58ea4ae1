module eng_index (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_start,
  input  logic        index_start,
  output logic        ref_read,
  output logic [6:0]  ref_row,
  input  logic [255:0] ref_data,
  output logic        bucket_enable,
  output logic        bucket_write,
  output logic [6:0]  bucket_row,
  output logic [63:0] bucket_wdata,
  input  logic [63:0] bucket_data,
  input  logic [6:0]  count_bucket,
  output logic [2:0]  count_value,
  output logic        index_done
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [1:0] {
    INSERT_IDLE,
    INSERT_WAIT,
    INSERT_MERGE
  } insert_state_t;

  logic          reading;
  logic [7:0]    next_row;
  logic          read_one;
  logic          read_two;
  logic          read_three;
  logic [6:0]    row_one;
  logic [6:0]    row_two;
  logic [6:0]    row_three;
  logic [2:0]    reserved;

  logic [14:0]   low_fingerprint;
  logic [14:0]   high_fingerprint;
  logic          push;
  logic [22:0]   push_entry;
  logic          pop;
  logic [22:0]   queue [QUEUE_DEPTH];
  logic [2:0]    queue_count;
  logic [2:0]    write_slot;

  logic          load;
  logic          insert_valid;
  logic          insert_done;
  logic [22:0]   insert_entry;
  logic [2:0]    insert_count;
  logic [6:0]    read_bucket;
  logic [2:0]    read_count;
  insert_state_t insert_state;
  logic          fill_write;
  logic [2:0]    fill [128];

  // row reads, two cycles apart so both hashes see one row
  assign ref_read = reading & ~next_row[7] & ~read_one & (reserved <= 3'(QUEUE_DEPTH - 2));
  assign ref_row = next_row[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n || pair_start) begin
      reading <= 1'b0;
      next_row <= 8'd0;
      read_one <= 1'b0;
      read_two <= 1'b0;
      read_three <= 1'b0;
    end else begin
      if (index_start) begin
        reading <= 1'b1;
      end
      if (ref_read) begin
        next_row <= next_row + 8'd1;
      end
      read_one <= ref_read;
      read_two <= read_one;
      read_three <= read_two;
    end
  end

  always_ff @(posedge clk) begin
    row_one <= next_row[6:0];
    row_two <= row_one;
    row_three <= row_two;
  end

  // block 2 row from banks 0 and 1, block 2 row + 1 from banks 2 and 3, pushed in that order
  eng_fingerprint #(
    .BITS (15)
  ) u_low_fingerprint (
    .block (ref_data[127:0]),
    .value (low_fingerprint)
  );

  eng_fingerprint #(
    .BITS (15)
  ) u_high_fingerprint (
    .block (ref_data[255:128]),
    .value (high_fingerprint)
  );

  assign push = read_two | read_three;
  assign push_entry = read_three ? {high_fingerprint[6:0], high_fingerprint[14:7], row_three, 1'b1} :
                                   {low_fingerprint[6:0], low_fingerprint[14:7], row_two, 1'b0};

  // insert queue, head in slot 0
  assign write_slot = pop ? queue_count - 3'd1 : queue_count;

  always_ff @(posedge clk) begin
    if (!rst_n || pair_start) begin
      queue_count <= 3'd0;
      reserved <= 3'd0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop);
      reserved <= reserved + (ref_read ? 3'd2 : 3'd0) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (push && 3'(slot) == write_slot) begin
        queue[slot] <= push_entry;
      end else if (pop && slot < QUEUE_DEPTH - 1) begin
        queue[slot] <= queue[slot+1];
      end
    end
  end

  // fill counts, one read port shared with the probe
  assign read_bucket = index_done ? count_bucket : queue[0][22:16];
  assign read_count = fill[read_bucket];
  assign count_value = read_count;

  always_ff @(posedge clk) begin
    for (int bucket = 0; bucket < 128; bucket++) begin
      if (pair_start) begin
        fill[bucket] <= 3'd0;
      end else if (fill_write && 7'(bucket) == insert_entry[22:16]) begin
        fill[bucket] <= insert_count + 3'd1;
      end
    end
  end

  // the entry under insert holds its bucket's count, looked up as it leaves the queue
  assign insert_done = insert_valid & (((insert_state == INSERT_IDLE) & (insert_count == 3'd0 | insert_count == 3'd4)) |
                                       (insert_state == INSERT_MERGE));
  assign load = (~insert_valid | insert_done) & (queue_count != 3'd0);
  assign pop = load;

  always_ff @(posedge clk) begin
    if (!rst_n || pair_start) begin
      insert_valid <= 1'b0;
    end else if (load) begin
      insert_valid <= 1'b1;
    end else if (insert_done) begin
      insert_valid <= 1'b0;
    end
  end

  // a count written this cycle to the same bucket is taken from the write
  always_ff @(posedge clk) begin
    if (load) begin
      insert_entry <= queue[0];
      if (fill_write && queue[0][22:16] == insert_entry[22:16]) begin
        insert_count <= insert_count + 3'd1;
      end else begin
        insert_count <= read_count;
      end
    end
  end

  // inserts: a first entry is written alone, a later one is read, merged and written back
  always_comb begin
    fill_write = 1'b0;
    bucket_enable = 1'b0;
    bucket_write = 1'b0;
    bucket_wdata = {48'd0, insert_entry[15:0]};
    if (insert_valid) begin
      case (insert_state)
        INSERT_IDLE: begin
          if (insert_count == 3'd0) begin
            bucket_enable = 1'b1;
            bucket_write = 1'b1;
            fill_write = 1'b1;
          end else if (insert_count != 3'd4) begin
            bucket_enable = 1'b1;
          end
        end
        INSERT_MERGE: begin
          bucket_enable = 1'b1;
          bucket_write = 1'b1;
          fill_write = 1'b1;
          for (int entry = 0; entry < 4; entry++) begin
            bucket_wdata[16*entry +: 16] = (3'(entry) == insert_count) ? insert_entry[15:0] : bucket_data[16*entry +: 16];
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign bucket_row = insert_entry[22:16];

  always_ff @(posedge clk) begin
    if (!rst_n || pair_start) begin
      insert_state <= INSERT_IDLE;
    end else begin
      case (insert_state)
        INSERT_IDLE: begin
          if (insert_valid && insert_count != 3'd0 && insert_count != 3'd4) begin
            insert_state <= INSERT_WAIT;
          end
        end
        INSERT_WAIT: begin
          insert_state <= INSERT_MERGE;
        end
        default: begin
          insert_state <= INSERT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pair_start) begin
      index_done <= 1'b0;
    end else if (reading && next_row[7] && !read_one && !read_two && !read_three &&
                 queue_count == 3'd0 && !insert_valid) begin
      index_done <= 1'b1;
    end
  end

endmodule
