module denc_tb;

  localparam int MAX_BLOCKS = 128;
  localparam int MAX_PAIRS = 256;
  localparam int MAX_WORDS = 32768;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERROR = 12'h00c;
  localparam logic [11:0] DROP_COUNT = 12'h010;
  localparam logic [11:0] PAIRS_IN = 12'h014;
  localparam logic [11:0] PAIRS_OUT = 12'h018;
  localparam logic [11:0] PAIR_CYCLES_MAX = 12'h01c;
  localparam logic [11:0] EXT_CYCLES0 = 12'h020;
  localparam logic [11:0] EXT_ALL_CYCLES = 12'h030;

  localparam logic [31:0] ID_VALUE = 32'h4445_4e43;
  localparam logic [31:0] CTRL_RESET = 32'h0000_030f;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int GOOD = 0;
  localparam int MISSING_LAST = 1;
  localparam int EARLY_LAST = 2;

  localparam int RESET_CYCLES = 16;
  localparam int NOMATCH_PAIR_LIMIT = 5000;
  localparam real NOMATCH_RATE_LIMIT = 3.2;
  localparam int WINDOW_MIN_CYCLES = 64;
  localparam int DISPATCH_LATENCY_MAX = 6;
  localparam int END_LATENCY_MAX = 6;
  localparam int FIFO_BEATS = 256;
  localparam int OUTPUT_REGISTER_BEATS = 2;
  localparam int ROTATION_BEATS = 16;
  localparam int SLOW_READ_CYCLES = 16;
  localparam int PACKING_STALL_CYCLES = 3000;
  localparam int PACKING_TAIL_WORDS = 17;
  localparam int CAPTURE_RESET_PERIODS = 8;
  localparam int CAPTURE_RELEASE_PERIODS = 4;

  // inputs change a little after the clk edge, so the design and the bench never race on an edge
  localparam real DRIVE_NS = 0.05;

  // ports
  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic clk_axi_en = 1'b0;
  logic axi_rst_n = 1'b0;
  logic fab_in_valid = 1'b0;
  logic fab_in_ready;
  logic [255:0] fab_in_data = '0;
  logic [7:0] fab_in_tag = '0;
  logic fab_in_last = 1'b0;
  logic fab_out_valid;
  logic fab_out_ready = 1'b0;
  logic [255:0] fab_out_data;
  logic [11:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_clk_top = 1'b0;
  logic scan_clk_eng0 = 1'b0;
  logic scan_clk_eng1 = 1'b0;
  logic scan_clk_eng2 = 1'b0;
  logic scan_clk_eng3 = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // the design's outputs as they stood just before the last clk edge
  wire fab_in_ready_pin;
  wire fab_out_valid_pin;
  wire [255:0] fab_out_data_pin;
  wire axi_awready_pin;
  wire axi_wready_pin;
  wire [1:0] axi_bresp_pin;
  wire axi_bvalid_pin;
  wire axi_arready_pin;
  wire [31:0] axi_rdata_pin;
  wire [1:0] axi_rresp_pin;
  wire axi_rvalid_pin;
  wire [23:0] scan_out_pin;

  denc_slice dut (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .clk_axi_en    (clk_axi_en),
    .axi_rst_n     (axi_rst_n),
    .fab_in_valid  (fab_in_valid),
    .fab_in_ready  (fab_in_ready_pin),
    .fab_in_data   (fab_in_data),
    .fab_in_tag    (fab_in_tag),
    .fab_in_last   (fab_in_last),
    .fab_out_valid (fab_out_valid_pin),
    .fab_out_ready (fab_out_ready),
    .fab_out_data  (fab_out_data_pin),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready_pin),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready_pin),
    .axi_bresp     (axi_bresp_pin),
    .axi_bvalid    (axi_bvalid_pin),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready_pin),
    .axi_rdata     (axi_rdata_pin),
    .axi_rresp     (axi_rresp_pin),
    .axi_rvalid    (axi_rvalid_pin),
    .axi_rready    (axi_rready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_clk_top  (scan_clk_top),
    .scan_clk_eng0 (scan_clk_eng0),
    .scan_clk_eng1 (scan_clk_eng1),
    .scan_clk_eng2 (scan_clk_eng2),
    .scan_clk_eng3 (scan_clk_eng3),
    .scan_in       (scan_in),
    .scan_out      (scan_out_pin)
  );

  // run control
  string test_name = "";
  int seed = 1;
  int errors = 0;
  real watchdog_ns = 100000.0;

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    end
    if (errors == 10) begin
      finish_run();
    end
  endfunction

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        finish_run();
      end
    end
  end

  // clocks
  real period_ns = 0.937;
  real high_ns;
  real low_ns;
  bit clock_on = 1'b0;
  bit divider_on = 1'b1;
  longint cycle = 0;
  longint axi_cycle = 0;
  bit axi_tick = 1'b0;
  logic axi_phase = 1'b0;

  // the edge count is advanced before the edge, so every process woken by the edge reads its number
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      if (clock_on) begin
        cycle++;
        fab_in_ready = fab_in_ready_pin;
        fab_out_valid = fab_out_valid_pin;
        fab_out_data = fab_out_data_pin;
        axi_awready = axi_awready_pin;
        axi_wready = axi_wready_pin;
        axi_bresp = axi_bresp_pin;
        axi_bvalid = axi_bvalid_pin;
        axi_arready = axi_arready_pin;
        axi_rdata = axi_rdata_pin;
        axi_rresp = axi_rresp_pin;
        axi_rvalid = axi_rvalid_pin;
        scan_out = scan_out_pin;

        axi_tick = axi_phase;
        if (axi_tick) begin
          axi_cycle++;
        end
        clk = 1'b1;
      end
      #(high_ns);
      clk = 1'b0;
    end
  end

  // clk_axi rises on the clk edge after the one that samples clk_axi_en high
  always @(posedge clk) begin
    axi_phase <= clk_axi_en;
    if (divider_on) begin
      clk_axi_en <= ~clk_axi_en;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic axi_edge();
    do begin
      @(posedge clk);
    end while (!axi_tick);
  endtask

  // cases
  logic [255:0] block_mem [MAX_BLOCKS * 128];
  logic [127:0] pair_mem [MAX_PAIRS + 1];
  logic [127:0] word_mem [MAX_WORDS];
  int pair_count = 0;

  function automatic int pair_ref(input int p);
    return int'(pair_mem[p + 1][15:0]);
  endfunction

  function automatic int pair_tgt(input int p);
    return int'(pair_mem[p + 1][31:16]);
  endfunction

  function automatic logic [7:0] pair_tag(input int p);
    return pair_mem[p + 1][39:32];
  endfunction

  function automatic int pair_frame(input int p);
    return int'(pair_mem[p + 1][47:40]);
  endfunction

  function automatic int pair_early(input int p);
    return int'(pair_mem[p + 1][55:48]);
  endfunction

  function automatic logic [1:0] pair_config(input int p);
    return pair_mem[p + 1][57:56];
  endfunction

  function automatic bit pair_after_idle(input int p);
    return pair_mem[p + 1][58];
  endfunction

  function automatic logic [3:0] pair_engines(input int p);
    return pair_mem[p + 1][62:59] == 0 ? 4'hf : pair_mem[p + 1][62:59];
  endfunction

  function automatic int pair_offset(input int p);
    return int'(pair_mem[p + 1][95:64]);
  endfunction

  function automatic int pair_words(input int p);
    return int'(pair_mem[p + 1][127:96]);
  endfunction

  function automatic logic [255:0] beat_data(input int p, input int beat);
    if (beat < 128) begin
      return block_mem[pair_ref(p) * 128 + beat];
    end
    return block_mem[pair_tgt(p) * 128 + beat - 128];
  endfunction

  task automatic load_cases(input string name);
    $readmemh("tests/cases/blocks.hex", block_mem);
    $readmemh({"tests/cases/", name, "_pairs.hex"}, pair_mem);
    $readmemh({"tests/cases/", name, "_words.hex"}, word_mem);
    pair_count = int'(pair_mem[0]);
    if (pair_count == 0 || pair_count > MAX_PAIRS) begin
      fail($sformatf("no pairs read for %s", name));
      finish_run();
    end
  endtask

  // scoreboard: words of each tag in order, against the model's stream of the pair sent with that tag
  int tag_queue [256][$];
  int tag_position [256];
  int outstanding = 0;
  int pairs_ended = 0;
  int pairs_lost = 0;
  longint words_checked = 0;
  longint end_edges [$];
  longint last_output_edge = 0;

  function automatic void expect_pair(input int p);
    tag_queue[pair_tag(p)].push_back(p);
    outstanding++;
  endfunction

  function automatic void forget_pairs();
    for (int tag = 0; tag < 256; tag++) begin
      pairs_lost += tag_queue[tag].size();
      tag_queue[tag].delete();
      tag_position[tag] = 0;
    end
    outstanding = 0;
  endfunction

  function automatic void check_word(input logic [127:0] value, input int half);
    int tag;
    int p;
    int position;
    logic [127:0] expected;
    if (value == '0) begin
      if (half == 0) begin
        fail("NOP word in bits 127:0 of an output beat");
      end
      return;
    end
    tag = int'(value[124:117]);
    if (tag_queue[tag].size() == 0) begin
      fail($sformatf("unexpected word %032h with tag %0d: no pair of that tag is open", value, tag));
      return;
    end
    p = tag_queue[tag][0];
    position = tag_position[tag];
    expected = word_mem[pair_offset(p) + position];
    if (value !== expected) begin
      fail($sformatf("pair %0d tag %0d word %0d of %0d: got %032h, expected %032h", p, tag, position,
                     pair_words(p), value, expected));
    end
    words_checked++;
    position++;
    tag_position[tag] = position;
    if (position == pair_words(p)) begin
      void'(tag_queue[tag].pop_front());
      tag_position[tag] = 0;
      outstanding--;
      pairs_ended++;
      end_edges.push_back(cycle);
    end
  endfunction

  // core reset bookkeeping: the slice enters reset by the 4th edge after the fall and leaves by the 4th after the rise
  bit core_resetting = 1'b0;
  int core_epoch = 0;
  longint core_fall_edge = NEVER;
  longint core_rise_edge = NEVER;
  bit axi_resetting = 1'b0;
  int axi_epoch = 0;
  longint axi_fall_edge = NEVER;
  longint axi_rise_edge = NEVER;
  longint axi_fall_clk = NEVER;

  // functional operation, from the release of a full reset until test mode is entered
  bit functional = 1'b0;
  int noise_seed;
  longint scan_en_fault_edge = NEVER;

  // the func-mode false paths into the scan inputs hold only while scan_en and test_mode stay low, and then
  // no scan input may decide a flop's next state, so the scan inputs carry noise and every result is checked
  always @(functional, scan_en, test_mode) begin
    if (functional) begin
      assert (!scan_en && !test_mode)
        else $error("scan_en %b and test_mode %b in functional operation at edge %0d", scan_en, test_mode, cycle);
    end
  end

  always @(posedge clk) begin
    if (functional) begin
      scan_in <= #DRIVE_NS 24'($random(noise_seed));
    end
  end

  // negative test of the assertion, kept out of the run list: +scan_en_fault=EDGE raises scan_en there
  always @(posedge clk) begin
    if (functional && cycle == scan_en_fault_edge) begin
      scan_en <= #DRIVE_NS 1'b1;
    end
  end

  logic [255:0] held_data;
  bit held = 1'b0;

  // engines of the output words, by tag
  bit order_recording = 1'b0;
  int order_beats = 0;
  int order_engine [$];
  int order_beat [$];
  int tag_engine [256];

  function automatic void record_order(input logic [255:0] data);
    order_beats++;
    for (int half = 0; half < 2; half++) begin
      if (data[128 * half +: 128] != '0) begin
        order_engine.push_back(tag_engine[int'(data[128 * half + 117 +: 8])]);
        order_beat.push_back(order_beats);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (fab_out_valid && fab_out_ready) begin
      check_word(fab_out_data[127:0], 0);
      check_word(fab_out_data[255:128], 1);
      last_output_edge = cycle;
      if (order_recording) begin
        record_order(fab_out_data);
      end
    end
    if (held && !(cycle >= core_fall_edge && cycle <= core_rise_edge + 8)
        && (!fab_out_valid || fab_out_data != held_data)) begin
      fail("fab_out_valid fell or fab_out_data changed before the beat was taken");
    end
    held = fab_out_valid && !fab_out_ready;
    held_data = fab_out_data;
    if (cycle >= core_fall_edge + 5 && cycle <= core_rise_edge + 1) begin
      if (fab_in_ready) begin
        fail($sformatf("fab_in_ready high during core reset (fall after edge %0d)", core_fall_edge));
      end
      if (fab_out_valid) begin
        fail($sformatf("fab_out_valid high during core reset (fall after edge %0d)", core_fall_edge));
      end
    end
    if (cycle == core_fall_edge + 4) begin
      forget_pairs();
    end
  end

  always @(posedge clk) begin
    if (axi_tick && axi_cycle >= axi_fall_edge + 5 && axi_cycle <= axi_rise_edge + 1) begin
      if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid) begin
        fail($sformatf("AXI ready or valid high during AXI reset: aw %b w %b b %b ar %b r %b", axi_awready,
                       axi_wready, axi_bvalid, axi_arready, axi_rvalid));
      end
    end
  end

  // resets
  task automatic core_reset(input int low_cycles, input real phase);
    #(period_ns * phase);
    core_rst_n = 1'b0;
    core_resetting = 1'b1;
    core_epoch++;
    core_fall_edge = cycle;
    core_rise_edge = NEVER;
    #(period_ns * low_cycles);
    core_rst_n = 1'b1;
    core_rise_edge = cycle;
    core_resetting = 1'b0;
  endtask

  task automatic axi_reset(input int low_cycles, input real phase);
    #(period_ns * phase);
    axi_rst_n = 1'b0;
    axi_resetting = 1'b1;
    axi_epoch++;
    axi_fall_edge = axi_cycle;
    axi_fall_clk = cycle;
    axi_rise_edge = NEVER;
    #(period_ns * low_cycles);
    axi_rst_n = 1'b1;
    axi_rise_edge = axi_cycle;
    axi_resetting = 1'b0;
  endtask

  task automatic both_reset(input int low_cycles, input real phase);
    fork
      core_reset(low_cycles, phase);
      axi_reset(low_cycles, phase);
    join
  endtask

  // both resets from now, with the clocks running, for longer than the minimum
  // outputs are judged only once the reset has acted, since the design may start in any state
  task automatic full_reset();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_resetting = 1'b1;
    axi_resetting = 1'b1;
    core_epoch++;
    axi_epoch++;
    core_fall_edge = cycle;
    core_rise_edge = NEVER;
    // after stopped clocks the design's clk_axi phase register may disagree with the bench's for one edge
    axi_fall_edge = axi_cycle + (clock_on ? 0 : 1);
    axi_fall_clk = cycle;
    axi_rise_edge = NEVER;
    clock_on = 1'b1;
    fab_out_ready <= #DRIVE_NS 1'b0;
    cycles(RESET_CYCLES + 4);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_rise_edge = cycle;
    axi_rise_edge = axi_cycle;
    core_resetting = 1'b0;
    axi_resetting = 1'b0;
    functional = 1'b1;
    fab_out_ready <= #DRIVE_NS 1'b1;
    cycles(8);
  endtask

  task automatic start_up();
    full_reset();
  endtask

  // fabric input
  int hold_at_beat = -1;
  bit hold_release = 1'b0;
  longint beat0_edge = 0;
  longint last_beat_edge = 0;
  int next_pair = 0;

  task automatic send_pair(input int p, input int gap_percent, output bit sent);
    int beats;
    int frame;
    int epoch;
    frame = pair_frame(p);
    beats = frame == EARLY_LAST ? pair_early(p) + 1 : 256;
    epoch = core_epoch;
    sent = 1'b0;
    for (int beat = 0; beat < beats; beat++) begin
      while ((gap_percent > 0 && $urandom_range(99) < gap_percent) || (beat == hold_at_beat && !hold_release)) begin
        fab_in_valid <= #DRIVE_NS 1'b0;
        @(posedge clk);
        if (epoch != core_epoch || core_resetting) begin
          return;
        end
      end
      fab_in_valid <= #DRIVE_NS 1'b1;
      fab_in_data <= #DRIVE_NS beat_data(p, beat);
      fab_in_tag <= #DRIVE_NS beat == 0 ? pair_tag(p) : 8'(beat);
      fab_in_last <= #DRIVE_NS (frame == GOOD && beat == 255) || (frame == EARLY_LAST && beat == beats - 1);
      do begin
        @(posedge clk);
        if (epoch != core_epoch || core_resetting) begin
          return;
        end
      end while (!fab_in_ready);
      if (beat == 0) begin
        beat0_edge = cycle;
        if (frame == GOOD) begin
          expect_pair(p);
        end
      end
      if (beat == beats - 1) begin
        last_beat_edge = cycle;
      end
    end
    fab_in_valid <= #DRIVE_NS 1'b0;
    fab_in_last <= #DRIVE_NS 1'b0;
    sent = 1'b1;
  endtask

  task automatic send_one(input int p, input int gap_percent);
    bit sent;
    send_pair(p, gap_percent, sent);
    if (!sent) begin
      fail($sformatf("pair %0d was cut by a reset that the test did not expect", p));
    end
  endtask

  // one beat with fab_in_last, which drops a pair at beat 0
  task automatic send_drop();
    fab_in_valid <= #DRIVE_NS 1'b1;
    fab_in_data <= #DRIVE_NS {8{32'hdead_beef}};
    fab_in_tag <= #DRIVE_NS 8'hee;
    fab_in_last <= #DRIVE_NS 1'b1;
    do begin
      @(posedge clk);
    end while (!fab_in_ready);
    fab_in_valid <= #DRIVE_NS 1'b0;
    fab_in_last <= #DRIVE_NS 1'b0;
  endtask

  task automatic wait_ended(input int limit);
    int waited = 0;
    while (outstanding != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d pairs still open after %0d cycles", outstanding, limit));
        return;
      end
    end
  endtask

  task automatic drain(input int quiet);
    wait_ended(60000);
    cycles(quiet);
    if (fab_out_valid) begin
      fail("fab_out_valid high after every pair ended");
    end
  endtask

  // AXI4-Lite master on the clk_axi edges
  longint read_edge = 0;
  real read_time = 0.0;
  longint write_edge = 0;
  logic [1:0] ctrl_config = 2'b11;
  logic [3:0] ctrl_engines = 4'hf;

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    data = 'x;
    response = 'x;
    axi_araddr <= #DRIVE_NS address;
    axi_arvalid <= #DRIVE_NS 1'b1;
    do begin
      axi_edge();
      if (++waited > 100) begin
        fail($sformatf("read of %03h: arready never rose", address));
        axi_arvalid <= #DRIVE_NS 1'b0;
        return;
      end
    end while (!axi_arready);
    read_edge = cycle;
    read_time = $realtime;
    axi_arvalid <= #DRIVE_NS 1'b0;
    axi_rready <= #DRIVE_NS 1'b1;
    waited = 0;
    do begin
      axi_edge();
      if (++waited > 100) begin
        fail($sformatf("read of %03h: rvalid never rose", address));
        axi_rready <= #DRIVE_NS 1'b0;
        return;
      end
    end while (!axi_rvalid);
    data = axi_rdata;
    response = axi_rresp;
    axi_rready <= #DRIVE_NS 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    int waited = 0;
    response = 'x;
    axi_awaddr <= #DRIVE_NS address;
    axi_awvalid <= #DRIVE_NS 1'b1;
    axi_wdata <= #DRIVE_NS data;
    axi_wstrb <= #DRIVE_NS strobe;
    axi_wvalid <= #DRIVE_NS 1'b1;
    while (!(address_taken && data_taken)) begin
      axi_edge();
      if (axi_bvalid) begin
        fail($sformatf("write of %03h: bvalid before both AW and W were taken", address));
      end
      if (axi_awvalid && axi_awready) begin
        address_taken = 1'b1;
        axi_awvalid <= #DRIVE_NS 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        data_taken = 1'b1;
        axi_wvalid <= #DRIVE_NS 1'b0;
      end
      if (++waited > 100) begin
        fail($sformatf("write of %03h: awready or wready never rose", address));
        axi_awvalid <= #DRIVE_NS 1'b0;
        axi_wvalid <= #DRIVE_NS 1'b0;
        return;
      end
    end
    write_edge = cycle;
    axi_bready <= #DRIVE_NS 1'b1;
    waited = 0;
    do begin
      axi_edge();
      if (++waited > 100) begin
        fail($sformatf("write of %03h: bvalid never rose", address));
        axi_bready <= #DRIVE_NS 1'b0;
        return;
      end
    end while (!axi_bvalid);
    response = axi_bresp;
    axi_bready <= #DRIVE_NS 1'b0;
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of %03h: response %0d, expected OKAY", address, response));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hf, response);
    if (response !== OKAY) begin
      fail($sformatf("write of %03h: response %0d, expected OKAY", address, response));
    end
  endtask

  // W taken two clk_axi cycles before AW is offered
  task automatic write_data_first(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    bit data_taken = 1'b0;
    bit address_taken = 1'b0;
    int waited = 0;
    axi_edge();
    axi_wdata <= #DRIVE_NS data;
    axi_wstrb <= #DRIVE_NS strobe;
    axi_wvalid <= #DRIVE_NS 1'b1;
    while (!data_taken && waited < 20) begin
      axi_edge();
      waited++;
      if (axi_wvalid && axi_wready) begin
        data_taken = 1'b1;
        axi_wvalid <= #DRIVE_NS 1'b0;
        axi_wstrb <= #DRIVE_NS ~strobe;
      end
    end
    repeat (2) begin
      axi_edge();
    end
    axi_awaddr <= #DRIVE_NS address;
    axi_awvalid <= #DRIVE_NS 1'b1;
    axi_bready <= #DRIVE_NS 1'b1;
    while (waited < 40) begin
      axi_edge();
      waited++;
      if (axi_awvalid && axi_awready) begin
        address_taken = 1'b1;
        axi_awvalid <= #DRIVE_NS 1'b0;
      end
      if (axi_bvalid && axi_bready) begin
        axi_bready <= #DRIVE_NS 1'b0;
        if (axi_bresp !== OKAY) begin
          fail($sformatf("write of %03h with W first: response %0d", address, axi_bresp));
        end
        break;
      end
    end
    axi_awvalid <= #DRIVE_NS 1'b0;
    axi_bready <= #DRIVE_NS 1'b0;
    if (!data_taken || !address_taken) begin
      fail($sformatf("write of %03h with W first: W taken %b, AW taken %b", address, data_taken, address_taken));
    end
  endtask

  task automatic set_ctrl(input logic [31:0] value);
    write_reg(CTRL, value);
    ctrl_config = value[9:8];
    ctrl_engines = value[3:0];
  endtask

  // a stream of pairs from the list; a pair with other RUN_EN or CACHE_EN waits until the slice is empty
  bit feed_aborted = 1'b0;
  bit feeding = 1'b0;

  task automatic feed(input int first, input int last, input int gap_percent, input bit manage_ctrl);
    bit sent;
    feed_aborted = 1'b0;
    for (int p = first; p <= last; p++) begin
      if (pair_after_idle(p)) begin
        wait_ended(60000);
      end
      if (manage_ctrl && (pair_config(p) != ctrl_config || pair_engines(p) != ctrl_engines)) begin
        wait_ended(60000);
        set_ctrl({22'd0, pair_config(p), 4'h0, pair_engines(p)});
      end
      send_pair(p, gap_percent, sent);
      if (!sent) begin
        feed_aborted = 1'b1;
        return;
      end
      next_pair = p + 1;
    end
  endtask

  // register polling in the background
  bit polling = 1'b0;
  longint sample_edge [$];
  longint sample_value [$];
  real sample_time [$];
  logic [31:0] status_seen = '0;

  bit poll_busy = 1'b0;

  task automatic poll(input logic [11:0] address);
    logic [31:0] data;
    logic [1:0] response;
    poll_busy = 1'b1;
    while (polling) begin
      axi_read(address, data, response);
      sample_edge.push_back(read_edge);
      sample_value.push_back(longint'(data));
      sample_time.push_back(read_time);
      if (address == STATUS) begin
        status_seen |= data;
      end
    end
    poll_busy = 1'b0;
  endtask

  task automatic stop_polling();
    polling = 1'b0;
    wait (!poll_busy);
  endtask

  // tests

  task automatic test_workload();
    longint best_start;
    longint best_end;
    real best_start_ns;
    real best_end_ns;
    int windows;
    int first;
    logic [31:0] total;
    load_cases("workload");
    watchdog_ns = 40000.0;
    start_up();
    polling = 1'b1;
    feeding = 1'b1;
    fork
      begin
        feed(0, pair_count - 1, 0, 1'b0);
        feeding = 1'b0;
      end
      poll(EXT_ALL_CYCLES);
    join_none
    wait (!feeding);
    wait_ended(60000);
    stop_polling();

    // a window is a chain of reads between which EXT_ALL_CYCLES grew by exactly the clk edges in between
    windows = 0;
    best_start = 0;
    best_end = 0;
    first = 0;
    for (int i = 1; i <= sample_edge.size(); i++) begin
      if (i == sample_edge.size() || sample_value[i] - sample_value[i - 1] != sample_edge[i] - sample_edge[i - 1]) begin
        if (sample_edge[i - 1] - sample_edge[first] >= WINDOW_MIN_CYCLES) begin
          windows++;
          $display("workload: all four engines extended from %0.3f to %0.3f ns (%0d cycles)", sample_time[first],
                   sample_time[i - 1], sample_edge[i - 1] - sample_edge[first]);
        end
        if (sample_edge[i - 1] - sample_edge[first] > best_end - best_start) begin
          best_start = sample_edge[first];
          best_end = sample_edge[i - 1];
          best_start_ns = sample_time[first];
          best_end_ns = sample_time[i - 1];
        end
        first = i;
      end
    end
    read_reg(EXT_ALL_CYCLES, total);
    $display("workload: %0d reads of EXT_ALL_CYCLES, %0d windows of at least %0d cycles, longest %0d cycles, total %0d",
             sample_edge.size(), windows, WINDOW_MIN_CYCLES, best_end - best_start, total);
    if (windows < pair_count / 4) begin
      fail($sformatf("all four engines extended together in %0d bursts, expected %0d", windows, pair_count / 4));
    end
    if (longint'(total) < best_end - best_start) begin
      fail("EXT_ALL_CYCLES is below its longest measured window");
    end
    $display("FIGURE window_start_ns %0.3f", best_start_ns);
    $display("FIGURE window_end_ns %0.3f", best_end_ns);
    $display("FIGURE ext_all_window_cycles %0d", best_end - best_start);
    drain(100);
  endtask

  task automatic test_nomatch();
    logic [31:0] longest;
    real rate;
    load_cases("nomatch");
    watchdog_ns = 40000.0;
    start_up();
    feed(0, pair_count - 1, 0, 1'b0);
    wait_ended(30000);
    rate = 4096.0 * (pair_count - 4) / real'(end_edges[pair_count - 1] - end_edges[3]);
    read_reg(PAIR_CYCLES_MAX, longest);
    $display("nomatch: END words at edges %0d (4th) and %0d (last)", end_edges[3], end_edges[pair_count - 1]);
    $display("FIGURE nomatch_bytes_per_cycle %0.4f", rate);
    $display("FIGURE nomatch_max_pair_cycles %0d", longest);
    if (rate <= NOMATCH_RATE_LIMIT) begin
      fail($sformatf("no-match throughput %0.4f target bytes per cycle, not above %0.1f", rate, NOMATCH_RATE_LIMIT));
    end
    if (longest > NOMATCH_PAIR_LIMIT || longest == 0) begin
      fail($sformatf("PAIR_CYCLES_MAX is %0d, limit %0d", longest, NOMATCH_PAIR_LIMIT));
    end
    read_expect(PAIRS_IN, pair_count, "nomatch");
    read_expect(PAIRS_OUT, pair_count, "nomatch");
    drain(100);
  endtask

  task automatic test_idle();
    real start_ns;
    watchdog_ns = 20000.0;
    start_up();
    read_expect(ID, ID_VALUE, "idle");
    write_reg(CTRL, CTRL_RESET);
    read_expect(CTRL, CTRL_RESET, "idle");
    axi_edge();
    start_ns = $realtime;
    for (int i = 0; i < 4000; i++) begin
      @(posedge clk);
      if (fab_out_valid || !fab_in_ready || axi_bvalid || axi_rvalid) begin
        fail($sformatf("outputs not idle: fab_out_valid %b fab_in_ready %b bvalid %b rvalid %b", fab_out_valid,
                       fab_in_ready, axi_bvalid, axi_rvalid));
        break;
      end
    end
    $display("FIGURE idle_start_ns %0.3f", start_ns);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    read_expect(STATUS, 0, "idle");
    read_expect(PAIRS_IN, 0, "idle");
    read_expect(EXT_ALL_CYCLES, 0, "idle");
  endtask

  task automatic scan_clock(input int group, input int periods);
    #(2.0 * group);
    repeat (periods) begin
      case (group)
        0: scan_clk_top = 1'b1;
        1: scan_clk_eng0 = 1'b1;
        2: scan_clk_eng1 = 1'b1;
        3: scan_clk_eng2 = 1'b1;
        default: scan_clk_eng3 = 1'b1;
      endcase
      #5.0;
      case (group)
        0: scan_clk_top = 1'b0;
        1: scan_clk_eng0 = 1'b0;
        2: scan_clk_eng1 = 1'b0;
        3: scan_clk_eng2 = 1'b0;
        default: scan_clk_eng3 = 1'b0;
      endcase
      #5.0;
    end
  endtask

  // core_rst_n held low over capture pulses of every scan clock, moved half a period after the top's edge as
  // the tester drives it
  task automatic capture_reset(input int low_periods, input int high_periods);
    core_resetting = 1'b1;
    core_epoch++;
    core_fall_edge = cycle;
    core_rise_edge = NEVER;
    forget_pairs();
    fork
      scan_clock(0, low_periods + high_periods);
      scan_clock(1, low_periods + high_periods);
      scan_clock(2, low_periods + high_periods);
      scan_clock(3, low_periods + high_periods);
      scan_clock(4, low_periods + high_periods);
      begin
        #5.0;
        core_rst_n = 1'b0;
        #(10.0 * low_periods);
        core_rst_n = 1'b1;
      end
    join
    core_rise_edge = cycle;
    core_resetting = 1'b0;
  endtask

  task automatic test_shift();
    int periods = 400;
    int polls;
    logic [31:0] status;
    load_cases("shift");
    watchdog_ns = 30000.0;
    start_up();

    // test_mode changes only while every clock stands still
    fab_out_ready <= #DRIVE_NS 1'b0;
    cycles(2);
    functional = 1'b0;
    clock_on = 1'b0;
    #10.0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #10.0;
    $display("FIGURE shift_start_ns %0.3f", $realtime);
    fork
      scan_clock(0, periods);
      scan_clock(1, periods);
      scan_clock(2, periods);
      scan_clock(3, periods);
      scan_clock(4, periods);
      begin
        #9.0;
        repeat (periods) begin
          scan_in = 24'($urandom);
          #10.0;
        end
      end
    join
    $display("FIGURE shift_end_ns %0.3f", $realtime);
    #10.0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    #10.0;

    // functional again, from a full reset
    full_reset();
    read_expect(CTRL, CTRL_RESET, "after shift");
    feed(0, 0, 0, 1'b0);
    drain(100);

    // a core reset in capture mode, with a pair on every engine
    load_cases("workload");
    feeding = 1'b1;
    fork
      begin
        feed(0, 3, 0, 1'b0);
        feeding = 1'b0;
      end
    join_none
    polls = 0;
    do begin
      read_reg(STATUS, status);
      polls++;
    end while (status[3:0] != 4'hf && polls < 400);
    if (status[3:0] != 4'hf) begin
      fail($sformatf("STATUS %08h: not every engine busy before the capture reset", status));
    end
    wait (!feeding);
    cycles(1);
    functional = 1'b0;
    clock_on = 1'b0;
    #10.0;
    test_mode = 1'b1;
    #10.0;
    capture_reset(CAPTURE_RESET_PERIODS, CAPTURE_RELEASE_PERIODS);
    $display("shift: core reset in capture mode after edge %0d, %0d reads of STATUS until every engine was busy, %0d pairs lost",
             core_fall_edge, polls, pairs_lost);
    #10.0;
    test_mode = 1'b0;
    #10.0;
    functional = 1'b1;
    clock_on = 1'b1;

    // no functional reset follows, so the one in capture mode must have cleared every partition
    cycles(8);
    read_expect(STATUS, 0, "after a core reset in capture mode");
    check_cleared("after a core reset in capture mode");
    read_expect(PAIRS_IN, 0, "after a core reset in capture mode");
    read_expect(PAIRS_OUT, 0, "after a core reset in capture mode");
    read_expect(CTRL, CTRL_RESET, "after a core reset in capture mode");
    feed(0, 3, 0, 1'b0);
    drain(100);
    read_expect(PAIRS_IN, 4, "pairs after a core reset in capture mode");
    read_expect(PAIRS_OUT, 4, "pairs after a core reset in capture mode");
  endtask

  // a beat offered through a core reset must not be taken inside it, and must be taken soon after the release
  int first_beat_latency_max = 0;

  task automatic offer_through_reset(input int p);
    fab_in_valid <= #DRIVE_NS 1'b1;
    fab_in_data <= #DRIVE_NS beat_data(p, 0);
    fab_in_tag <= #DRIVE_NS pair_tag(p);
    fab_in_last <= #DRIVE_NS 1'b0;
    while (core_resetting || cycle < core_fall_edge + 5) begin
      @(posedge clk);
    end
  endtask

  task automatic send_after_reset(input int p);
    longint latency;
    offer_through_reset(p);
    send_one(p, 0);
    latency = beat0_edge - core_rise_edge;
    if (latency > first_beat_latency_max) begin
      first_beat_latency_max = int'(latency);
    end
    if (latency > 7) begin
      fail($sformatf("beat 0 taken %0d edges after the core reset rose, expected at most 7", latency));
    end
  endtask

  task automatic check_cleared(input string what);
    read_expect(ERROR, 0, what);
    read_expect(DROP_COUNT, 0, what);
    read_expect(PAIR_CYCLES_MAX, 0, what);
    for (int engine = 0; engine < 4; engine++) begin
      read_expect(EXT_CYCLES0 + 12'(4 * engine), 0, what);
    end
    read_expect(EXT_ALL_CYCLES, 0, what);
  endtask

  // the pair being sent when a reset falls is lost, so the stream goes on with the one after it
  task automatic reset_in_traffic(input int kind, input int delay, input int last);
    fork
      feed(next_pair, last, 0, 1'b0);
      begin
        cycles(delay);
        case (kind)
          0: core_reset(RESET_CYCLES, 0.1 + 0.8 * $urandom_range(1000) / 1000.0);
          1: axi_reset(RESET_CYCLES, 0.1 + 0.8 * $urandom_range(1000) / 1000.0);
          default: both_reset(RESET_CYCLES, 0.1 + 0.8 * $urandom_range(1000) / 1000.0);
        endcase
      end
    join
    if (feed_aborted) begin
      next_pair++;
    end
  endtask

  task automatic after_core_reset(input logic [31:0] ctrl_value, input string what);
    fork
      send_after_reset(next_pair);
      begin
        read_expect(CTRL, ctrl_value, what);
        check_cleared(what);
      end
    join
    next_pair++;
  endtask

  task automatic test_reset_core();
    logic [31:0] earlier;
    logic [31:0] data;
    logic [1:0] response;
    int first_after;
    load_cases("reset_core");
    watchdog_ns = 40000.0;
    start_up();
    set_ctrl(32'h0000_0307);

    // mid-traffic, with pairs on the engines and words on the output
    next_pair = 0;
    for (int round = 0; round < 3; round++) begin
      reset_in_traffic(0, 1500 + $urandom_range(1500), next_pair + 7);
      $display("reset_core: round %0d, reset after edge %0d, %0d pairs ended, %0d lost so far", round, core_fall_edge,
               pairs_ended, pairs_lost);
      after_core_reset(32'h0000_0307, "after a core reset in traffic");
      feed(next_pair, next_pair + 1, 0, 1'b0);
      wait_ended(20000);
    end

    // in each cycle of AXI transfers that cross into the clk domain, on both clk_axi phases
    for (int offset = 0; offset < 12; offset++) begin
      send_drop();
      cycles(12);
      read_reg(DROP_COUNT, earlier);
      if (earlier == 0) begin
        fail("DROP_COUNT is 0 after a drop");
      end
      core_fall_edge = NEVER;
      fork
        begin
          axi_write(ERROR, 32'h1, 4'hf, response);
          if (response !== OKAY) begin
            fail("W1C write across a core reset did not complete with OKAY");
          end
          repeat (4) begin
            axi_read(DROP_COUNT, data, response);
            if (read_edge <= core_fall_edge && data != earlier || read_edge >= core_fall_edge + 5 && data != 0) begin
              fail($sformatf("DROP_COUNT taken at edge %0d reads %0d, core reset fell after edge %0d", read_edge,
                             data, core_fall_edge));
            end
          end
        end
        begin
          cycles(offset);
          core_reset(RESET_CYCLES, 0.3);
        end
      join
      after_core_reset(32'h0000_0307, "after a core reset during AXI transfers");
    end

    first_after = next_pair - 1;
    feed(next_pair, pair_count - 1, 10, 1'b0);
    drain(200);
    read_expect(PAIRS_IN, pair_count - first_after, "pairs since the last core reset");
    read_expect(PAIRS_OUT, pair_count - first_after, "pairs since the last core reset");
    $display("FIGURE core_reset_first_beat_edges %0d", first_beat_latency_max);
    $display("reset_core: %0d pairs ended, %0d lost in resets", pairs_ended, pairs_lost);
  endtask

  task automatic test_reset_beats();
    bit sent;
    longint previous_rise;
    load_cases("reset_beats");
    watchdog_ns = 60000.0;
    start_up();

    // the reset falls in the cycle after beat k of a pair, for every k
    for (int k = 0; k < 256; k++) begin
      previous_rise = core_rise_edge;
      fork
        send_pair(0, 0, sent);
        begin
          int taken = 0;
          while (taken <= k) begin
            @(posedge clk);
            if (fab_in_valid && fab_in_ready) begin
              taken++;
            end
          end
          core_reset(RESET_CYCLES, 0.1 + 0.8 * $urandom_range(1000) / 1000.0);
        end
      join
      if (k > 0 && beat0_edge - previous_rise > 7) begin
        fail($sformatf("beat 0 taken %0d edges after the core reset rose, expected at most 7",
                       beat0_edge - previous_rise));
      end
      if (k > 0 && beat0_edge - previous_rise > first_beat_latency_max) begin
        first_beat_latency_max = int'(beat0_edge - previous_rise);
      end
      offer_through_reset(0);
    end
    next_pair = 1;
    after_core_reset(CTRL_RESET, "after cut pairs");
    feed(next_pair, pair_count - 1, 0, 1'b0);
    drain(200);
    read_expect(PAIRS_IN, pair_count - 1, "good pairs after cut ones");
    read_expect(DROP_COUNT, 0, "good pairs after cut ones");
    $display("FIGURE core_reset_first_beat_edges %0d", first_beat_latency_max);
  endtask

  task automatic test_reset_axi();
    logic [31:0] data;
    logic [31:0] earlier;
    bit write_done;
    bit read_done;
    int latency;
    int latency_max;
    load_cases("reset_axi");
    watchdog_ns = 60000.0;
    start_up();
    set_ctrl(32'h0000_0001);

    // AXI reset alone in mid-traffic: pairs keep flowing and new dispatches take the reset CTRL
    status_seen = '0;
    polling = 1'b1;
    feeding = 1'b1;
    fork
      begin
        feed(0, 9, 0, 1'b0);
        feeding = 1'b0;
      end
      poll(STATUS);
    join_none
    cycles(1500);
    stop_polling();
    if (status_seen[3:1] != 0) begin
      fail($sformatf("engines %04b busy with ENGINE_EN 0001", status_seen[3:0]));
    end
    read_reg(PAIRS_IN, earlier);
    axi_edge();
    fork
      axi_reset(RESET_CYCLES, 0.4);
      begin
        // AR, AW and W are offered from inside the reset, and must be taken only after it
        wait (axi_resetting);
        while (axi_cycle < axi_fall_edge + 4) begin
          axi_edge();
        end
        axi_araddr <= #DRIVE_NS CTRL;
        axi_arvalid <= #DRIVE_NS 1'b1;
        axi_awaddr <= #DRIVE_NS ERROR;
        axi_wdata <= #DRIVE_NS 32'h0;
        axi_wstrb <= #DRIVE_NS 4'hf;
        axi_awvalid <= #DRIVE_NS 1'b1;
        axi_wvalid <= #DRIVE_NS 1'b1;
        axi_rready <= #DRIVE_NS 1'b1;
        axi_bready <= #DRIVE_NS 1'b1;
      end
    join
    read_done = 1'b0;
    write_done = 1'b0;
    latency_max = 0;
    for (int i = 0; i < 24 && !(read_done && write_done); i++) begin
      axi_edge();
      latency = int'(axi_cycle - axi_rise_edge);
      if (axi_arvalid && axi_arready) begin
        axi_arvalid <= #DRIVE_NS 1'b0;
        latency_max = latency > latency_max ? latency : latency_max;
      end
      if (axi_awvalid && axi_awready) begin
        axi_awvalid <= #DRIVE_NS 1'b0;
        latency_max = latency > latency_max ? latency : latency_max;
      end
      if (axi_wvalid && axi_wready) begin
        axi_wvalid <= #DRIVE_NS 1'b0;
        latency_max = latency > latency_max ? latency : latency_max;
      end
      if (axi_rvalid && axi_rready) begin
        read_done = 1'b1;
        axi_rready <= #DRIVE_NS 1'b0;
        if (axi_rdata !== CTRL_RESET || axi_rresp !== OKAY) begin
          fail($sformatf("first read after the AXI reset: CTRL %08h response %0d", axi_rdata, axi_rresp));
        end
      end
      if (axi_bvalid && axi_bready) begin
        write_done = 1'b1;
        axi_bready <= #DRIVE_NS 1'b0;
        if (axi_bresp !== OKAY) begin
          fail("first write after the AXI reset: not OKAY");
        end
      end
    end
    if (!(read_done && write_done)) begin
      fail("the read and write offered through the AXI reset did not complete");
    end
    axi_arvalid <= #DRIVE_NS 1'b0;
    axi_awvalid <= #DRIVE_NS 1'b0;
    axi_wvalid <= #DRIVE_NS 1'b0;
    axi_rready <= #DRIVE_NS 1'b0;
    axi_bready <= #DRIVE_NS 1'b0;
    $display("FIGURE axi_reset_first_access_edges %0d", latency_max);
    read_reg(PAIRS_IN, data);
    if (data < earlier) begin
      fail($sformatf("PAIRS_IN fell from %0d to %0d over an AXI reset", earlier, data));
    end
    status_seen = '0;
    polling = 1'b1;
    fork
      poll(STATUS);
    join_none
    wait (!feeding);
    wait_ended(40000);
    stop_polling();
    if (status_seen[3:1] == 0) begin
      fail("no engine but engine 0 took a pair after the AXI reset restored ENGINE_EN");
    end
    ctrl_config = 2'b11;
    ctrl_engines = 4'hf;

    // AXI reset in each cycle of a W1C write that crosses into the clk domain, on both clk_axi phases
    for (int offset = 0; offset < 12; offset++) begin
      longint address_edge;
      longint data_edge;
      bit response_taken;
      send_drop();
      cycles(12);
      read_expect(ERROR, 1, "a dropped pair sets ERROR.FRAME");
      axi_edge();
      address_edge = NEVER;
      data_edge = NEVER;
      response_taken = 1'b0;
      fork
        begin
          cycles(offset);
          axi_reset(RESET_CYCLES, 0.5);
        end
        begin
          axi_awaddr <= #DRIVE_NS ERROR;
          axi_wdata <= #DRIVE_NS 32'h1;
          axi_wstrb <= #DRIVE_NS 4'hf;
          axi_awvalid <= #DRIVE_NS 1'b1;
          axi_wvalid <= #DRIVE_NS 1'b1;
          axi_bready <= #DRIVE_NS 1'b1;
          for (int i = 0; i < 40; i++) begin
            axi_edge();
            if (axi_awvalid && axi_awready) begin
              address_edge = cycle;
              axi_awvalid <= #DRIVE_NS 1'b0;
            end
            if (axi_wvalid && axi_wready) begin
              data_edge = cycle;
              axi_wvalid <= #DRIVE_NS 1'b0;
            end
            if (axi_bvalid && axi_bready) begin
              response_taken = 1'b1;
              axi_bready <= #DRIVE_NS 1'b0;
            end
            if (response_taken || axi_resetting && axi_cycle >= axi_fall_edge + 4) begin
              break;
            end
          end
          // the master gives up its requests once the slave is in reset
          axi_awvalid <= #DRIVE_NS 1'b0;
          axi_wvalid <= #DRIVE_NS 1'b0;
          axi_bready <= #DRIVE_NS 1'b0;
        end
      join
      read_expect(CTRL, CTRL_RESET, "CTRL after an AXI reset");
      read_reg(ERROR, data);
      if (address_edge <= axi_fall_clk && data_edge <= axi_fall_clk && data != 0) begin
        fail($sformatf("offset %0d: W1C write taken at edges %0d and %0d, before the AXI reset fell after %0d, did not clear ERROR",
                       offset, address_edge, data_edge, axi_fall_clk));
      end
      if ((address_edge == NEVER || data_edge == NEVER) && data != 1) begin
        fail($sformatf("offset %0d: a W1C write that was never taken cleared ERROR", offset));
      end
    end

    // both resets together in each cycle of a W1C write, on both clk_axi phases
    for (int offset = 0; offset < 12; offset++) begin
      bit response_taken;
      send_drop();
      cycles(12);
      read_expect(ERROR, 1, "a dropped pair sets ERROR.FRAME");
      axi_edge();
      response_taken = 1'b0;
      fork
        begin
          cycles(offset);
          both_reset(RESET_CYCLES, 0.5);
        end
        begin
          axi_awaddr <= #DRIVE_NS ERROR;
          axi_wdata <= #DRIVE_NS 32'h1;
          axi_wstrb <= #DRIVE_NS 4'hf;
          axi_awvalid <= #DRIVE_NS 1'b1;
          axi_wvalid <= #DRIVE_NS 1'b1;
          axi_bready <= #DRIVE_NS 1'b1;
          for (int i = 0; i < 40; i++) begin
            axi_edge();
            if (axi_awvalid && axi_awready) begin
              axi_awvalid <= #DRIVE_NS 1'b0;
            end
            if (axi_wvalid && axi_wready) begin
              axi_wvalid <= #DRIVE_NS 1'b0;
            end
            if (axi_bvalid && axi_bready) begin
              response_taken = 1'b1;
              axi_bready <= #DRIVE_NS 1'b0;
            end
            if (response_taken || axi_resetting && axi_cycle >= axi_fall_edge + 4) begin
              break;
            end
          end
          axi_awvalid <= #DRIVE_NS 1'b0;
          axi_wvalid <= #DRIVE_NS 1'b0;
          axi_bready <= #DRIVE_NS 1'b0;
        end
      join
      read_expect(ERROR, 0, "ERROR after both resets");
      read_expect(CTRL, CTRL_RESET, "CTRL after both resets");
    end

    // both resets together, with pairs in flight
    for (int round = 0; round < 2; round++) begin
      reset_in_traffic(2, 900 + 700 * round, pair_count - 4);
      after_core_reset(CTRL_RESET, "after both resets");
      wait_ended(20000);
    end
    feed(next_pair, pair_count - 1, 20, 1'b0);
    drain(200);
  endtask

  task automatic test_protocol();
    logic [31:0] data;
    int drops;
    int good;
    load_cases("protocol");
    watchdog_ns = 60000.0;
    start_up();
    drops = 0;
    good = 0;
    for (int p = 0; p < 15; p++) begin
      if (pair_frame(p) == GOOD) begin
        good++;
      end else begin
        drops++;
      end
    end

    // a missing last and early lasts, each followed at once by a good pair
    feed(0, 14, 0, 1'b0);
    drain(100);
    read_expect(DROP_COUNT, drops, "framing drops");
    read_expect(ERROR, 1, "ERROR.FRAME after drops");
    read_expect(PAIRS_IN, good, "good pairs among drops");
    read_expect(PAIRS_OUT, good, "good pairs among drops");
    write_reg(ERROR, 32'h0);
    read_expect(ERROR, 1, "ERROR after writing 0");
    write_reg(ERROR, 32'hffff_fffe);
    read_expect(ERROR, 1, "ERROR after writing 1s to other bits");
    write_reg(DROP_COUNT, 32'h0);
    read_expect(DROP_COUNT, drops, "DROP_COUNT is read-only");
    write_reg(ERROR, 32'h1);
    read_expect(ERROR, 0, "ERROR after W1C");

    // clears of ERROR.FRAME around the cycle of a drop
    for (int offset = -8; offset <= 8; offset++) begin
      logic [31:0] count;
      longint drop_edge;
      read_reg(DROP_COUNT, count);
      axi_edge();
      fork
        begin
          cycles(20);
          send_drop();
          drop_edge = cycle;
        end
        begin
          cycles(20 + offset);
          write_reg(ERROR, 32'h1);
        end
      join
      cycles(20);
      read_reg(ERROR, data);
      if (write_edge + 2 < drop_edge && data != 1) begin
        fail($sformatf("ERROR cleared at edge %0d, drop at edge %0d: ERROR.FRAME is %0d", write_edge, drop_edge, data));
      end
      if (write_edge > drop_edge + 16 && data != 0) begin
        fail($sformatf("ERROR cleared at edge %0d, after the drop at edge %0d: ERROR.FRAME is %0d", write_edge,
                       drop_edge, data));
      end
      read_expect(DROP_COUNT, count + 1, "one drop");
      write_reg(ERROR, 32'h1);
    end
    feed(pair_count - 2, pair_count - 1, 0, 1'b0);
    drain(100);
    read_expect(PAIRS_IN, good + 2, "good pairs");
  endtask

  // while every engine has words waiting, four words in a row come from four engines
  task automatic check_rotation(input int first_beat, input int last_beat);
    int window [$];
    for (int i = 0; i < order_engine.size(); i++) begin
      if (order_beat[i] >= first_beat && order_beat[i] <= last_beat) begin
        window.push_back(order_engine[i]);
      end
    end
    for (int i = 0; i + 3 < window.size(); i++) begin
      if (window[i] == window[i + 1] || window[i] == window[i + 2] || window[i] == window[i + 3]
          || window[i + 1] == window[i + 2] || window[i + 1] == window[i + 3] || window[i + 2] == window[i + 3]) begin
        fail($sformatf("merge order in beats %0d to %0d: engines %0d %0d %0d %0d follow one another while all four have words waiting",
                       first_beat, last_beat, window[i], window[i + 1], window[i + 2], window[i + 3]));
        return;
      end
    end
    if (window.size() < last_beat - first_beat + 1) begin
      fail($sformatf("merge order: %0d words in beats %0d to %0d, expected at least one a beat", window.size(),
                     first_beat, last_beat));
    end
  endtask

  task automatic test_backpressure();
    bit done;
    logic [31:0] data;
    load_cases("backpressure");
    watchdog_ns = 60000.0;
    start_up();
    done = 1'b0;

    // random stalls on both sides
    fork
      begin
        feed(0, 9, 30, 1'b0);
        wait_ended(40000);
        done = 1'b1;
      end
      while (!done) begin
        @(posedge clk);
        fab_out_ready <= #DRIVE_NS $urandom_range(99) < 50;
      end
    join

    // output stopped long enough to fill the output FIFO and stall the engines
    fab_out_ready <= #DRIVE_NS 1'b0;
    feed(10, 13, 0, 1'b0);
    cycles(3000);
    read_reg(STATUS, data);
    if (!data[13]) begin
      fail($sformatf("STATUS %08h: output FIFO empty while fab_out_ready is low", data));
    end

    // round robin once the output runs again
    // the FIFO and the output register hold what was granted before the rise. Every later word was granted
    // while each engine had a full instruction buffer, with pairs 10 to 13 on engines 0 to 3 by the dispatch rule
    for (int p = 10; p <= 13; p++) begin
      tag_engine[pair_tag(p)] = p - 10;
    end
    order_recording = 1'b1;
    fab_out_ready <= #DRIVE_NS 1'b1;
    while (order_beats < FIFO_BEATS + OUTPUT_REGISTER_BEATS + ROTATION_BEATS) begin
      @(posedge clk);
    end
    order_recording = 1'b0;
    fab_out_ready <= #DRIVE_NS 1'b0;
    check_rotation(FIFO_BEATS + OUTPUT_REGISTER_BEATS + 1, FIFO_BEATS + OUTPUT_REGISTER_BEATS + ROTATION_BEATS);
    done = 1'b0;
    fork
      begin
        feed(14, pair_count - 1, 50, 1'b0);
        wait_ended(60000);
        done = 1'b1;
      end
      while (!done) begin
        int length;
        length = $urandom_range(200);
        fab_out_ready <= #DRIVE_NS $urandom_range(99) < 40;
        repeat (length) begin
          @(posedge clk);
          if (done) begin
            break;
          end
        end
      end
    join
    fab_out_ready <= #DRIVE_NS 1'b1;
    drain(100);
  endtask

  // words of each pair taken so far, and the beats judged for packing
  int packing_scanned = 0;
  int packing_sent [4] = '{default: 0};
  bit packing_open = 1'b1;
  int packing_judged = 0;
  int packing_single = 0;
  int packing_first = 0;
  int packing_last = 0;

  // the output FIFO keeps grant order, so when a beat was formed each pair had sent exactly its words in
  // that beat and the ones before it
  function automatic void judge_packing();
    int beat;
    int words;
    int fewest;
    while (packing_scanned < order_engine.size()) begin
      beat = order_beat[packing_scanned];
      words = 0;
      while (packing_scanned < order_engine.size() && order_beat[packing_scanned] == beat) begin
        packing_sent[order_engine[packing_scanned]]++;
        words++;
        packing_scanned++;
      end
      fewest = MAX_WORDS;
      for (int p = 0; p < 4; p++) begin
        if (pair_words(p) - packing_sent[p] < fewest) begin
          fewest = pair_words(p) - packing_sent[p];
        end
      end

      // an engine in the last words of its pair may have nothing waiting, so the tail is not judged
      if (fewest <= PACKING_TAIL_WORDS) begin
        packing_open = 1'b0;
      end
      if (packing_open && beat > FIFO_BEATS + OUTPUT_REGISTER_BEATS) begin
        if (packing_judged == 0) begin
          packing_first = beat;
        end
        packing_last = beat;
        packing_judged++;
        if (words == 1) begin
          packing_single++;
        end
      end
    end
  endfunction

  task automatic test_packing();
    logic [31:0] data;
    load_cases("nomatch");
    watchdog_ns = 40000.0;
    start_up();
    fab_out_ready <= #DRIVE_NS 1'b0;

    // pairs 0 to 3 go to engines 0 to 3 on an idle slice
    for (int p = 0; p < 4; p++) begin
      tag_engine[pair_tag(p)] = p;
    end
    order_recording = 1'b1;

    // four pairs behind a stopped output
    // the output FIFO is full about 1,750 cycles after the last input beat and the engines' buffers soon
    // after, so the wait leaves over a thousand cycles to spare
    feed(0, 3, 0, 1'b0);
    cycles(PACKING_STALL_CYCLES);
    read_reg(STATUS, data);
    if (data[3:0] != 4'hf || !data[13]) begin
      fail($sformatf("STATUS %08h before the slow reads: expected four busy engines and a queued output", data));
    end

    // slow reads
    // every beat after those already held is formed after a read frees its place, while all four engines wait
    while (packing_open && outstanding != 0) begin
      fab_out_ready <= #DRIVE_NS 1'b1;
      cycles(1);
      fab_out_ready <= #DRIVE_NS 1'b0;
      cycles(SLOW_READ_CYCLES - 1);
      judge_packing();
    end

    // full speed to the end
    fab_out_ready <= #DRIVE_NS 1'b1;
    drain(100);
    order_recording = 1'b0;
    judge_packing();
    $display("packing: beats %0d to %0d formed behind slow reads with every pair over %0d words from its end, %0d of %0d with one word",
             packing_first, packing_last, PACKING_TAIL_WORDS, packing_single, packing_judged);
    if (packing_judged == 0) begin
      fail("packing: no beat was formed behind the slow reads while every engine had words waiting");
    end
    if (packing_single != 0) begin
      fail($sformatf("packing: %0d of %0d beats formed while all four engines had words waiting carry one word and a NOP",
                     packing_single, packing_judged));
    end
    check_rotation(FIFO_BEATS + OUTPUT_REGISTER_BEATS + 1, packing_last);
    read_expect(PAIRS_OUT, 4, "packing");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] longest;
    logic [1:0] response;
    logic [11:0] unmapped [6] = '{12'h034, 12'h038, 12'h040, 12'h100, 12'h800, 12'hffc};
    longint address_edge;
    longint data_edge;
    longint ar_edge;
    load_cases("registers");
    watchdog_ns = 60000.0;
    start_up();

    // reset values
    read_expect(ID, ID_VALUE, "reset value");
    read_expect(CTRL, CTRL_RESET, "reset value");
    read_expect(STATUS, 0, "reset value");
    read_expect(ERROR, 0, "reset value");
    read_expect(DROP_COUNT, 0, "reset value");
    read_expect(PAIRS_IN, 0, "reset value");
    read_expect(PAIRS_OUT, 0, "reset value");
    read_expect(PAIR_CYCLES_MAX, 0, "reset value");
    for (int engine = 0; engine < 4; engine++) begin
      read_expect(EXT_CYCLES0 + 12'(4 * engine), 0, "reset value");
    end
    read_expect(EXT_ALL_CYCLES, 0, "reset value");

    // unmapped addresses
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, response);
      if (response !== SLVERR || data !== 0) begin
        fail($sformatf("read of unmapped %03h: response %0d data %08h", unmapped[i], response, data));
      end
      axi_write(unmapped[i], 32'hffff_ffff, 4'hf, response);
      if (response !== SLVERR) begin
        fail($sformatf("write of unmapped %03h: response %0d", unmapped[i], response));
      end
    end
    read_expect(CTRL, CTRL_RESET, "after writes to unmapped addresses");

    // read-only registers
    for (int address = 'h000; address <= 'h030; address += 4) begin
      if (address != CTRL && address != ERROR && address != PAIR_CYCLES_MAX) begin
        write_reg(12'(address), 32'hffff_ffff);
      end
    end
    read_expect(ID, ID_VALUE, "ID after a write");
    read_expect(STATUS, 0, "STATUS after a write");
    read_expect(DROP_COUNT, 0, "DROP_COUNT after a write");
    read_expect(PAIRS_IN, 0, "PAIRS_IN after a write");
    read_expect(EXT_ALL_CYCLES, 0, "EXT_ALL_CYCLES after a write");

    // CTRL fields and byte strobes
    write_reg(CTRL, 32'hffff_ffff);
    read_expect(CTRL, CTRL_RESET, "CTRL written with ones");
    write_reg(CTRL, 32'h0);
    read_expect(CTRL, 32'h0, "CTRL written with zeros");
    write_reg(CTRL, 32'h0000_0305);
    read_expect(CTRL, 32'h0000_0305, "CTRL");
    axi_write(CTRL, 32'hffff_ffff, 4'b0001, response);
    read_expect(CTRL, 32'h0000_030f, "CTRL after a write of byte 0");
    axi_write(CTRL, 32'h0, 4'b0010, response);
    read_expect(CTRL, 32'h0000_000f, "CTRL after a write of byte 1");
    axi_write(CTRL, 32'hffff_ffff, 4'b1100, response);
    read_expect(CTRL, 32'h0000_000f, "CTRL after a write of bytes 2 and 3");
    axi_write(CTRL, 32'hffff_ffff, 4'b0000, response);
    read_expect(CTRL, 32'h0000_000f, "CTRL after a write with no strobe");
    axi_write(CTRL, 32'h0000_0200, 4'b0010, response);
    read_expect(CTRL, 32'h0000_020f, "CTRL after a write of byte 1");

    // AW before W, then W before AW
    for (int order = 0; order < 2; order++) begin
      address_edge = NEVER;
      data_edge = NEVER;
      axi_edge();
      if (order == 0) begin
        axi_awaddr <= #DRIVE_NS CTRL;
        axi_awvalid <= #DRIVE_NS 1'b1;
      end else begin
        axi_wdata <= #DRIVE_NS 32'h0000_0106 + order;
        axi_wstrb <= #DRIVE_NS 4'hf;
        axi_wvalid <= #DRIVE_NS 1'b1;
      end
      repeat (4) begin
        axi_edge();
        if (axi_awvalid && axi_awready) begin
          address_edge = cycle;
          axi_awvalid <= #DRIVE_NS 1'b0;
        end
        if (axi_wvalid && axi_wready) begin
          data_edge = cycle;
          axi_wvalid <= #DRIVE_NS 1'b0;
        end
        if (axi_bvalid) begin
          fail("bvalid with only one of AW and W given");
        end
      end
      if (order == 0) begin
        axi_wdata <= #DRIVE_NS 32'h0000_0106;
        axi_wstrb <= #DRIVE_NS 4'hf;
        axi_wvalid <= #DRIVE_NS data_edge == NEVER;
      end else begin
        axi_awaddr <= #DRIVE_NS CTRL;
        axi_awvalid <= #DRIVE_NS address_edge == NEVER;
      end
      axi_bready <= #DRIVE_NS 1'b1;
      repeat (12) begin
        axi_edge();
        if (axi_awvalid && axi_awready) begin
          address_edge = cycle;
          axi_awvalid <= #DRIVE_NS 1'b0;
        end
        if (axi_wvalid && axi_wready) begin
          data_edge = cycle;
          axi_wvalid <= #DRIVE_NS 1'b0;
        end
        if (axi_bvalid && axi_bready) begin
          axi_bready <= #DRIVE_NS 1'b0;
          break;
        end
      end
      axi_awvalid <= #DRIVE_NS 1'b0;
      axi_wvalid <= #DRIVE_NS 1'b0;
      axi_bready <= #DRIVE_NS 1'b0;
      if (address_edge == NEVER || data_edge == NEVER) begin
        fail($sformatf("write with %s first was not taken", order == 0 ? "AW" : "W"));
      end
      read_expect(CTRL, 32'h0000_0106 + order, order == 0 ? "CTRL written AW first" : "CTRL written W first");
    end

    // W first with part of the strobes, which must be the ones held with the data
    write_data_first(CTRL, 32'h0000_0200, 4'b0010);
    read_expect(CTRL, 32'h0000_0207, "CTRL after a write of byte 1 with W first");
    write_data_first(CTRL, 32'h0000_010a, 4'b0001);
    read_expect(CTRL, 32'h0000_020a, "CTRL after a write of byte 0 with W first");
    write_data_first(CTRL, 32'hffff_fcf5, 4'b1110);
    read_expect(CTRL, 32'h0000_000a, "CTRL after a write of bytes 1 to 3 with W first");

    // one write outstanding: AW and W wait while bvalid is high
    write_reg(CTRL, CTRL_RESET);
    axi_edge();
    axi_awaddr <= #DRIVE_NS CTRL;
    axi_awvalid <= #DRIVE_NS 1'b1;
    axi_wdata <= #DRIVE_NS 32'h0000_0203;
    axi_wstrb <= #DRIVE_NS 4'hf;
    axi_wvalid <= #DRIVE_NS 1'b1;
    address_edge = NEVER;
    data_edge = NEVER;
    repeat (10) begin
      axi_edge();
      if (axi_awvalid && axi_awready) begin
        address_edge = cycle;
        axi_awvalid <= #DRIVE_NS 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        data_edge = cycle;
        axi_wvalid <= #DRIVE_NS 1'b0;
      end
      if (axi_bvalid) begin
        break;
      end
    end
    if (!axi_bvalid) begin
      fail("no write response");
    end
    axi_awaddr <= #DRIVE_NS CTRL;
    axi_awvalid <= #DRIVE_NS 1'b1;
    axi_wdata <= #DRIVE_NS 32'h0000_0301;
    axi_wvalid <= #DRIVE_NS 1'b1;
    repeat (6) begin
      axi_edge();
      if (axi_awready || axi_wready) begin
        fail("awready or wready high while bvalid waits for bready");
      end
      if (!axi_bvalid) begin
        fail("bvalid fell before bready");
      end
    end
    axi_bready <= #DRIVE_NS 1'b1;
    address_edge = NEVER;
    data_edge = NEVER;
    repeat (16) begin
      axi_edge();
      if (axi_awvalid && axi_awready) begin
        address_edge = cycle;
        axi_awvalid <= #DRIVE_NS 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        data_edge = cycle;
        axi_wvalid <= #DRIVE_NS 1'b0;
      end
    end
    axi_bready <= #DRIVE_NS 1'b0;
    axi_awvalid <= #DRIVE_NS 1'b0;
    axi_wvalid <= #DRIVE_NS 1'b0;
    if (address_edge == NEVER || data_edge == NEVER) begin
      fail("the second write was not taken after bready");
    end
    read_expect(CTRL, 32'h0000_0301, "CTRL after two writes");

    // AR waits while rvalid is high
    axi_edge();
    axi_araddr <= #DRIVE_NS ID;
    axi_arvalid <= #DRIVE_NS 1'b1;
    repeat (10) begin
      axi_edge();
      if (axi_arvalid && axi_arready) begin
        axi_arvalid <= #DRIVE_NS 1'b0;
      end
      if (axi_rvalid) begin
        break;
      end
    end
    axi_araddr <= #DRIVE_NS CTRL;
    axi_arvalid <= #DRIVE_NS 1'b1;
    repeat (6) begin
      axi_edge();
      if (axi_arready) begin
        fail("arready high while rvalid waits for rready");
      end
      if (!axi_rvalid || axi_rdata !== ID_VALUE) begin
        fail("rvalid fell or rdata changed before rready");
      end
    end
    axi_rready <= #DRIVE_NS 1'b1;
    axi_edge();
    axi_rready <= #DRIVE_NS 1'b0;
    repeat (10) begin
      axi_edge();
      if (axi_arvalid && axi_arready) begin
        axi_arvalid <= #DRIVE_NS 1'b0;
        axi_rready <= #DRIVE_NS 1'b1;
      end
      if (axi_rvalid && axi_rready) begin
        axi_rready <= #DRIVE_NS 1'b0;
        if (axi_rdata !== 32'h0000_0301) begin
          fail($sformatf("second read of CTRL: %08h", axi_rdata));
        end
        break;
      end
    end
    axi_arvalid <= #DRIVE_NS 1'b0;
    axi_rready <= #DRIVE_NS 1'b0;

    // a read and a write of CTRL offered in one cycle
    axi_edge();
    axi_awaddr <= #DRIVE_NS CTRL;
    axi_awvalid <= #DRIVE_NS 1'b1;
    axi_wdata <= #DRIVE_NS 32'h0000_0102;
    axi_wstrb <= #DRIVE_NS 4'hf;
    axi_wvalid <= #DRIVE_NS 1'b1;
    axi_araddr <= #DRIVE_NS CTRL;
    axi_arvalid <= #DRIVE_NS 1'b1;
    axi_bready <= #DRIVE_NS 1'b1;
    axi_rready <= #DRIVE_NS 1'b1;
    address_edge = NEVER;
    data_edge = NEVER;
    ar_edge = NEVER;
    data = 'x;
    repeat (12) begin
      axi_edge();
      if (axi_awvalid && axi_awready) begin
        address_edge = cycle;
        axi_awvalid <= #DRIVE_NS 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        data_edge = cycle;
        axi_wvalid <= #DRIVE_NS 1'b0;
      end
      if (axi_arvalid && axi_arready) begin
        ar_edge = cycle;
        axi_arvalid <= #DRIVE_NS 1'b0;
      end
      if (axi_rvalid && axi_rready) begin
        data = axi_rdata;
        axi_rready <= #DRIVE_NS 1'b0;
      end
      if (axi_bvalid && axi_bready) begin
        axi_bready <= #DRIVE_NS 1'b0;
      end
    end
    axi_awvalid <= #DRIVE_NS 1'b0;
    axi_wvalid <= #DRIVE_NS 1'b0;
    axi_arvalid <= #DRIVE_NS 1'b0;
    axi_bready <= #DRIVE_NS 1'b0;
    axi_rready <= #DRIVE_NS 1'b0;
    if (ar_edge == NEVER || address_edge == NEVER || data_edge == NEVER) begin
      fail("read and write in one cycle: not all taken");
    end else if (ar_edge <= (address_edge > data_edge ? address_edge : data_edge)) begin
      if (data !== 32'h0000_0301) begin
        fail($sformatf("read taken with or before the write reads %08h, expected the old 00000301", data));
      end
    end else if (data !== 32'h0000_0102) begin
      fail($sformatf("read taken after the write reads %08h, expected 00000102", data));
    end
    $display("registers: same-cycle access took AW at %0d, W at %0d, AR at %0d", address_edge, data_edge, ar_edge);
    read_expect(CTRL, 32'h0000_0102, "CTRL after the same-cycle write");

    // ERROR is write-one-to-clear
    send_drop();
    cycles(12);
    read_expect(ERROR, 1, "ERROR after a drop");
    read_expect(DROP_COUNT, 1, "DROP_COUNT after a drop");
    write_reg(ERROR, 32'h0);
    read_expect(ERROR, 1, "ERROR after writing 0");
    write_reg(ERROR, 32'h1);
    read_expect(ERROR, 0, "ERROR after writing 1");

    // ENGINE_EN: only engine 1
    set_ctrl(32'h0000_0302);
    status_seen = '0;
    polling = 1'b1;
    fork
      poll(STATUS);
    join_none
    feed(0, 2, 0, 1'b0);
    wait_ended(20000);
    stop_polling();
    if (status_seen[3:0] != 4'b0010 || status_seen[7:4] != 4'b0010) begin
      fail($sformatf("busy bits seen %04b, extending bits %04b with ENGINE_EN 0010", status_seen[3:0],
                     status_seen[7:4]));
    end
    if (status_seen[11:8] == 0) begin
      fail("no slot ever held a pair");
    end
    read_reg(EXT_CYCLES0 + 12'h4, data);
    if (data == 0) begin
      fail("EXT_CYCLES1 is 0 after three copies on engine 1");
    end
    read_expect(EXT_CYCLES0, 0, "EXT_CYCLES0 with engine 0 disabled");
    read_expect(EXT_CYCLES0 + 12'h8, 0, "EXT_CYCLES2 with engine 2 disabled");

    // ENGINE_EN 1010: the lowest enabled idle engine first
    set_ctrl(32'h0000_030a);
    feed(3, 3, 0, 1'b0);
    cycles(20);
    read_reg(STATUS, data);
    if (data[3:0] != 4'b0010) begin
      fail($sformatf("busy bits %04b for one pair with ENGINE_EN 1010", data[3:0]));
    end
    feed(4, 4, 0, 1'b0);
    cycles(20);
    read_reg(STATUS, data);
    if (data[3:0] != 4'b1010) begin
      fail($sformatf("busy bits %04b for two pairs with ENGINE_EN 1010", data[3:0]));
    end
    wait_ended(20000);

    // no engine enabled: pairs wait in their slots
    set_ctrl(32'h0000_0300);
    feed(5, 6, 0, 1'b0);
    cycles(1500);
    read_reg(STATUS, data);
    if (data[3:0] != 0 || $countones(data[11:8]) != 2 || outstanding != 2) begin
      fail($sformatf("STATUS %08h with two pairs and no engine enabled", data));
    end
    set_ctrl(32'h0000_030f);
    wait_ended(20000);

    // clearing an engine's bit lets its pair finish
    set_ctrl(32'h0000_0301);
    feed(7, 7, 0, 1'b0);
    cycles(20);
    read_reg(STATUS, data);
    if (data[3:0] != 4'b0001) begin
      fail($sformatf("busy bits %04b with ENGINE_EN 0001", data[3:0]));
    end
    set_ctrl(32'h0000_0300);
    wait_ended(20000);
    set_ctrl(32'h0000_030f);

    // STATUS: input pair in progress, output FIFO not empty
    hold_at_beat = 100;
    hold_release = 1'b0;
    fab_out_ready <= #DRIVE_NS 1'b0;
    fork
      feed(8, 8, 0, 1'b0);
      begin
        cycles(150);
        read_reg(STATUS, data);
        if (!data[12]) begin
          fail($sformatf("STATUS %08h: no input pair in progress at beat 100", data));
        end
        hold_release = 1'b1;
      end
    join
    hold_at_beat = -1;
    cycles(1500);
    read_reg(STATUS, data);
    if (!data[13]) begin
      fail($sformatf("STATUS %08h: output FIFO empty with words held", data));
    end
    fab_out_ready <= #DRIVE_NS 1'b1;
    wait_ended(20000);
    cycles(20);
    read_expect(STATUS, 0, "STATUS when idle");

    // PAIR_CYCLES_MAX holds the largest, and a write clears it
    feed(16, 16, 0, 1'b0);
    wait_ended(20000);
    read_reg(PAIR_CYCLES_MAX, longest);
    feed(9, 9, 0, 1'b0);
    wait_ended(20000);
    read_reg(PAIR_CYCLES_MAX, data);
    $display("registers: PAIR_CYCLES_MAX %0d after a no-match pair, %0d after a copy", longest, data);
    if (longest < 256 || longest > NOMATCH_PAIR_LIMIT || data != longest) begin
      fail($sformatf("PAIR_CYCLES_MAX %0d then %0d", longest, data));
    end
    write_reg(PAIR_CYCLES_MAX, 32'h0);
    read_expect(PAIR_CYCLES_MAX, 0, "PAIR_CYCLES_MAX after a write");
    feed(10, 10, 0, 1'b0);
    wait_ended(20000);
    read_reg(PAIR_CYCLES_MAX, data);
    if (data == 0 || data >= longest) begin
      fail($sformatf("PAIR_CYCLES_MAX %0d after a copy pair, no-match pair took %0d", data, longest));
    end

    // PAIR_CYCLES_MAX of a pair alone on each engine
    // load beat 0 reaches the engine 1 to DISPATCH_LATENCY_MAX edges after beat 255, and the END word leaves
    // fab_out 1 to END_LATENCY_MAX edges after the engine gave it. The two pairs end on counts of either parity.
    for (int engine = 0; engine < 4; engine++) begin
      set_ctrl(32'h0000_0300 | (32'h1 << engine));
      for (int i = 0; i < 2; i++) begin
        int p;
        longint span;
        p = i == 0 ? engine : 4;
        write_reg(PAIR_CYCLES_MAX, 32'h0);
        feed(p, p, 0, 1'b0);
        wait_ended(20000);
        span = end_edges[end_edges.size() - 1] - last_beat_edge;
        read_reg(PAIR_CYCLES_MAX, data);
        if (longint'(data) > span - 2 || longint'(data) < span - DISPATCH_LATENCY_MAX - END_LATENCY_MAX) begin
          fail($sformatf("engine %0d pair %0d: PAIR_CYCLES_MAX %0d, END left %0d edges after beat 255, so expected %0d to %0d",
                         engine, p, data, span, span - DISPATCH_LATENCY_MAX - END_LATENCY_MAX, span - 2));
        end
      end
    end
    set_ctrl(32'h0000_030f);
    read_expect(PAIRS_IN, 20, "PAIRS_IN");
    read_expect(PAIRS_OUT, 20, "PAIRS_OUT");
    drain(100);
  endtask

  task automatic test_runs();
    load_cases("runs");
    watchdog_ns = 60000.0;
    start_up();
    feed(0, pair_count - 1, 0, 1'b1);
    drain(100);
    read_expect(PAIRS_IN, pair_count, "PAIRS_IN");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scan_en_fault=%d", scan_en_fault_edge));
    void'($urandom(seed));
    noise_seed = seed;
    for (int tag = 0; tag < 256; tag++) begin
      tag_position[tag] = 0;
    end
    case (test_name)
      "workload": test_workload();
      "nomatch": test_nomatch();
      "idle": test_idle();
      "shift": test_shift();
      "reset_core": test_reset_core();
      "reset_beats": test_reset_beats();
      "reset_axi": test_reset_axi();
      "protocol": test_protocol();
      "backpressure": test_backpressure();
      "packing": test_packing();
      "registers": test_registers();
      "runs": test_runs();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    $display("%s: %0d pairs ended, %0d words checked, %0d clk cycles", test_name, pairs_ended, words_checked, cycle);
    finish_run();
  end

endmodule
