module axil_regs (
  input  logic             clk_axi,
  input  logic             rst_n,
  input  logic [11:0]      axi_awaddr,
  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  output logic [1:0]       axi_bresp,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  input  logic [11:0]      axi_araddr,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,
  output logic             axi_rvalid,
  input  logic             axi_rready,
  input  logic [3:0]       engine_busy,
  input  logic [3:0]       engine_extend,
  input  logic [3:0]       slot_used,
  input  logic             pair_open,
  input  logic             fifo_holding,
  input  logic             frame_error,
  input  logic [31:0]      drop_count,
  input  logic [31:0]      pairs_in,
  input  logic [31:0]      pairs_out,
  input  logic [15:0]      cycles_max,
  input  logic [3:0][31:0] extend_cycles,
  input  logic [31:0]      extend_all_cycles,
  output logic [3:0]       engine_enable,
  output logic             run_enable,
  output logic             cache_enable,
  output logic             error_clear,
  output logic             cycles_clear
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [9:0] LAST_INDEX = 10'd12;

  logic        aw_take;
  logic        w_take;
  logic        aw_have;
  logic        w_have;
  logic        write_now;
  logic        aw_held;
  logic        w_held;
  logic        aw_pending;
  logic        b_pending;
  logic [9:0]  aw_index_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        ar_take;
  logic        r_pending;
  logic [9:0]  read_index;
  logic [31:0] read_value;

  // write channels
  // a write takes effect at the edge where the later of aw and w is taken
  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign aw_have = aw_held | aw_take;
  assign w_have = w_held | w_take;
  assign write_now = aw_have & w_have;
  assign write_index = aw_held ? aw_index_q : axi_awaddr[11:2];
  assign write_data = w_held ? w_data_q : axi_wdata;
  assign write_strb = w_held ? w_strb_q : axi_wstrb;
  assign aw_pending = aw_have & ~write_now;
  assign b_pending = write_now | (axi_bvalid & ~axi_bready);

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
    end else begin
      aw_held <= aw_pending;
      w_held <= w_have & ~write_now;
      axi_awready <= ~aw_pending & ~b_pending;
      axi_wready <= ~(w_have & ~write_now) & ~b_pending;
      axi_bvalid <= b_pending;
      if (write_now) begin
        axi_bresp <= write_index > LAST_INDEX ? SLVERR : OKAY;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (aw_take) begin
      aw_index_q <= axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data_q <= axi_wdata;
      w_strb_q <= axi_wstrb;
    end
  end

  // CTRL
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      engine_enable <= 4'hF;
      run_enable <= 1'b1;
      cache_enable <= 1'b1;
    end else if (write_now && write_index == 10'd1) begin
      if (write_strb[0]) begin
        engine_enable <= write_data[3:0];
      end
      if (write_strb[1]) begin
        run_enable <= write_data[8];
        cache_enable <= write_data[9];
      end
    end
  end

  // side effects in the clk domain, one clk_axi cycle long
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      error_clear <= 1'b0;
      cycles_clear <= 1'b0;
    end else begin
      error_clear <= write_now & (write_index == 10'd3) & write_strb[0] & write_data[0];
      cycles_clear <= write_now & (write_index == 10'd7);
    end
  end

  // read channel
  assign ar_take = axi_arvalid & axi_arready;
  assign read_index = axi_araddr[11:2];
  assign r_pending = ar_take | (axi_rvalid & ~axi_rready);

  always_comb begin
    case (read_index)
      10'd0: read_value = 32'h4445_4E43;
      10'd1: read_value = {22'd0, cache_enable, run_enable, 4'd0, engine_enable};
      10'd2: read_value = {18'd0, fifo_holding, pair_open, slot_used, engine_extend, engine_busy};
      10'd3: read_value = {31'd0, frame_error};
      10'd4: read_value = drop_count;
      10'd5: read_value = pairs_in;
      10'd6: read_value = pairs_out;
      10'd7: read_value = {16'd0, cycles_max};
      10'd8: read_value = extend_cycles[0];
      10'd9: read_value = extend_cycles[1];
      10'd10: read_value = extend_cycles[2];
      10'd11: read_value = extend_cycles[3];
      10'd12: read_value = extend_all_cycles;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
    end else begin
      axi_arready <= ~r_pending;
      axi_rvalid <= r_pending;
      if (ar_take) begin
        axi_rresp <= read_index > LAST_INDEX ? SLVERR : OKAY;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (ar_take) begin
      axi_rdata <= read_value;
    end
  end

endmodule
