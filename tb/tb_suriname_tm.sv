`timescale 1ns/1ps

module tb_suriname_tm;

  // a build at another size defines BENCH_CLIENTS, which also sizes the block
`ifdef BENCH_CLIENTS
  localparam int NUM_CLIENTS = `BENCH_CLIENTS;
`else
  localparam int NUM_CLIENTS = 80;
`endif
  localparam int CREDIT_CAP = 1024 - 2 * NUM_CLIENTS - 256;
  localparam int LATENCY = 7;
  localparam int CLK_WORDS = 32768;
  localparam int AHB_WORDS = 4096;
  localparam int HISTORY = 65536;

  // clk program
  localparam logic [3:0] CLK_END = 4'd0;
  localparam logic [3:0] CLK_CYCLE = 4'd1;
  localparam logic [3:0] CLK_IDLE = 4'd2;
  localparam logic [3:0] CLK_MARK = 4'd3;
  localparam logic [3:0] CLK_WAIT_AHB = 4'd4;
  localparam logic [3:0] CLK_RESET_ASSERT = 4'd5;
  localparam logic [3:0] CLK_RESET_RELEASE = 4'd6;
  localparam logic [3:0] CLK_WAIT_INIT = 4'd7;
  localparam logic [3:0] CLK_CHECK_HELD = 4'd8;
  localparam logic [3:0] CLK_CHECK_TOTAL = 4'd9;
  localparam logic [3:0] CLK_CREDIT_QUIET = 4'd10;
  localparam logic [3:0] CLK_WINDOW_START = 4'd11;
  localparam logic [3:0] CLK_WINDOW_END = 4'd12;
  localparam logic [3:0] CLK_CHECK_WHOLE = 4'd13;
  localparam logic [3:0] CLK_LIMIT = 4'd14;
  localparam logic [3:0] CLK_FLIP = 4'd15;

  localparam logic [1:0] CELL_ACCEPT = 2'd0;
  localparam logic [1:0] CELL_NO_CREDIT = 2'd1;
  localparam logic [1:0] CELL_BAD_CLIENT = 2'd2;
  localparam logic [1:0] CELL_IGNORED = 2'd3;

  localparam logic [2:0] EXP_NONE = 3'd0;
  localparam logic [2:0] EXP_CELL = 3'd1;
  localparam logic [2:0] EXP_NONE_EITHER = 3'd2;
  localparam logic [2:0] EXP_INJECT_EITHER = 3'd3;
  localparam logic [2:0] EXP_INJECT_AFTER = 3'd4;
  localparam logic [2:0] EXP_IGNORED = 3'd5;
  localparam logic [2:0] EXP_FREE = 3'd7;

  // hclk program
  localparam logic [3:0] AHB_END = 4'd0;
  localparam logic [3:0] AHB_XFER = 4'd1;
  localparam logic [3:0] AHB_IDLE = 4'd2;
  localparam logic [3:0] AHB_MARK = 4'd3;
  localparam logic [3:0] AHB_WAIT_CLK = 4'd4;
  localparam logic [3:0] AHB_FABRIC_RESET = 4'd5;
  localparam logic [3:0] AHB_WAIT_CORE_RESET = 4'd6;
  localparam logic [3:0] AHB_WAIT_CORE_RELEASE = 4'd7;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_ERROR = 2'd1;
  localparam logic [1:0] RESP_EITHER = 2'd2;

  localparam logic [2:0] CHECK_NONE = 3'd0;
  localparam logic [2:0] CHECK_EXACT = 3'd1;
  localparam logic [2:0] CHECK_RECORDED = 3'd2;
  localparam logic [2:0] CHECK_OCCUPANCY = 3'd3;
  localparam logic [2:0] CHECK_TOTAL = 3'd4;
  localparam logic [2:0] CHECK_BAD_SLOT_RANGE = 3'd5;
  localparam logic [2:0] CHECK_EITHER = 3'd6;

  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_THIS = 2'd1;
  localparam logic [1:0] OWNER_OTHER = 2'd2;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic         cell_valid = 1'b0;
  logic [511:0] cell_data = '0;
  logic [6:0]   cell_client = '0;
  logic         cell_sop = 1'b0;
  logic         cell_eop = 1'b0;
  logic [5:0]   cell_empty = '0;
  logic         credit_valid;
  logic [6:0]   credit_client;
  logic         credit_init;

  logic         slot_valid = 1'b0;
  logic [6:0]   slot_id = '0;
  logic         slot_calendar = 1'b0;
  logic         resp_valid;
  logic         resp_none;
  logic         resp_error;
  logic [6:0]   resp_client;
  logic         resp_sop;
  logic         resp_eop;
  logic [5:0]   resp_empty;
  logic [511:0] resp_data;
  logic         resp_init;

  logic         hsel = 1'b0;
  logic [31:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = '0;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = '0;
  logic         hmastlock = 1'b0;
  logic         hready;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

`ifdef BENCH_CLIENTS
  suriname_tm #(.NUM_CLIENTS(NUM_CLIENTS)) dut (
`else
  suriname_tm dut (
`endif
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .cell_valid    (cell_valid),
    .cell_data     (cell_data),
    .cell_client   (cell_client),
    .cell_sop      (cell_sop),
    .cell_eop      (cell_eop),
    .cell_empty    (cell_empty),
    .credit_valid  (credit_valid),
    .credit_client (credit_client),
    .credit_init   (credit_init),
    .slot_valid    (slot_valid),
    .slot_id       (slot_id),
    .slot_calendar (slot_calendar),
    .resp_valid    (resp_valid),
    .resp_none     (resp_none),
    .resp_error    (resp_error),
    .resp_client   (resp_client),
    .resp_sop      (resp_sop),
    .resp_eop      (resp_eop),
    .resp_empty    (resp_empty),
    .resp_data     (resp_data),
    .resp_init     (resp_init),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hmastlock     (hmastlock),
    .hready        (hready),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run selection and programs
  string test_name = "workload";
  real period_ns = 0.833;
  logic [127:0] clk_program [CLK_WORDS];
  logic [255:0] ahb_program [AHB_WORDS];

  int errors = 0;
  int max_errors = 20;
  int core_cycle = 0;
  int fabric_cycle = 0;
  int limit_cycles = 100000;

  logic finished = 1'b0;

  task automatic fail(input string message);
    if (finished) return;
    errors++;
    $display("MISMATCH %s (clk cycle %0d, hclk cycle %0d, %0t)", message, core_cycle, fabric_cycle, $realtime);
    if (errors >= max_errors) begin
      $display("stopping after %0d mismatches", errors);
      $display("BENCH FAIL");
      finished = 1'b1;
      $finish;
    end
  endtask

  // cell contents from a tag
  function automatic logic [63:0] splitmix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [511:0] payload(input logic [23:0] tag);
    logic [511:0] data;
    for (int lane = 0; lane < 8; lane++) begin
      data[64 * lane +: 64] = splitmix64({37'd0, tag, lane[2:0]});
    end
    return data;
  endfunction

  function automatic logic [7:0] flags(input logic [23:0] tag);
    logic [63:0] mix;
    mix = splitmix64({23'd0, 1'b1, 16'd0, tag});
    return mix[7:0];
  endfunction

  // hsiao columns: the 56 weight-3 bytes in increasing order, then the first eight of weight 5
  logic [7:0] column [64];

  initial begin
    int weight3;
    int weight5;
    weight3 = 0;
    weight5 = 56;
    for (int v = 0; v < 256; v++) begin
      if ($countones(v) == 3 && weight3 < 56) begin
        column[weight3] = 8'(v);
        weight3++;
      end else if ($countones(v) == 5 && weight5 < 64) begin
        column[weight5] = 8'(v);
        weight5++;
      end
    end
  end

  function automatic logic [63:0] check_word(input logic [511:0] data);
    logic [63:0] check;
    check = '0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int i = 0; i < 64; i++) begin
        if (data[64 * lane + i]) check[8 * lane +: 8] = check[8 * lane +: 8] ^ column[i];
      end
    end
    return check;
  endfunction

  // stored faults, put into the data macro models' table
  int fault_next = 0;

  task automatic add_fault(input logic [23:0] tag, input logic [2:0] lane, input logic [6:0] code_bit);
    logic [511:0] data;
    logic [63:0] target;
    logic [63:0] mask;
    data = payload(tag);
    mask = '0;
    if (code_bit < 7'd64) begin
      target = data[64 * lane +: 64];
      mask[code_bit[5:0]] = 1'b1;
    end else if (code_bit < 7'd72) begin
      target = check_word(data);
      mask[8 * lane + int'(code_bit) - 64] = 1'b1;
    end else begin
      fail($sformatf("cell %0h: no code word bit %0d", tag, code_bit));
      return;
    end
    fakeram_faults::word[fault_next] = target;
    fakeram_faults::mask[fault_next] = mask;
    fault_next = (fault_next + 1) % fakeram_faults::ENTRIES;
  endtask

  function automatic logic [511:0] lane_flip(input logic [2:0] lane);
    logic [511:0] mask;
    mask = '0;
    mask[64 * lane +: 2] = 2'b11;
    return mask;
  endfunction

  // clocks
  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_errors=%d", max_errors));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(high_ps * 0.001) clk = 1'b1;
      #(low_ps * 0.001) clk = 1'b0;
    end
  end

  initial begin
    #0.31;
    forever begin
      #1.25 hclk = ~hclk;
    end
  end

  // reset as the flops saw it at the last rising edge
  logic core_reset_sampled = 1'b1;
  logic fabric_reset_sampled = 1'b1;
  always @(posedge clk) core_reset_sampled <= ~rst_n;
  always @(posedge hclk) fabric_reset_sampled <= ~hresetn;

  // upstream credit accounting and the requests in flight
  typedef struct {
    int          cycle;
    logic [2:0]  kind;
    logic [6:0]  client;
    logic [6:0]  alt_client;
    logic [23:0] tag;
    logic        error;
    logic [2:0]  lane;
    logic        flip;
    logic [2:0]  alt_lane;
    logic [511:0] flip_mask;
    logic        in_window;
  } request_t;

  request_t requests [$];

  // cells of the free-running upstream in the order sent, for the claims of its requests
  typedef struct {
    int          client;
    logic [23:0] tag;
    int          cycle;
  } sent_t;

  sent_t sent [$];
  logic [23:0] free_tag = 24'hC00000;
  int free_turn = 0;
  int free_last = 0;

  int held [NUM_CLIENTS];
  int stored [NUM_CLIENTS];
  int quota [NUM_CLIENTS];
  int quota_bound [NUM_CLIENTS];
  int quota_bound_until [NUM_CLIENTS];
  int held_total = 0;
  int stored_total = 0;
  int unfreed = 0;
  int quiet_cycles = 0;
  int bad_slot_history [HISTORY];
  int bad_slot_events = 0;
  logic either_switched = 1'b0;
  logic inject_option = 1'b0;
  logic [511:0] pending_flip = '0;

  int clk_marker = 0;
  int ahb_marker = 0;
  logic clk_done = 1'b0;
  logic ahb_done = 1'b0;
  logic core_started = 1'b0;
  logic judge_core = 1'b0;
  logic judge_fabric = 1'b0;

  // figures
  int latency_max = 0;
  int latency_min = 1000;
  int responses_seen = 0;
  logic window_open = 1'b0;
  int window_start = 0;
  int window_cycles = 0;
  int window_cells = 0;
  int window_dequeued = 0;
  int window_least = 0;
  realtime window_start_ns = 0;
  realtime window_end_ns = 0;

  initial begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      held[c] = 0;
      stored[c] = 0;
      quota[c] = 0;
      quota_bound[c] = 0;
      quota_bound_until[c] = 0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      bad_slot_history[i] = 0;
    end
  end

  function automatic int history(input int cycle);
    if (cycle < 0) return 0;
    if (cycle >= HISTORY) return bad_slot_events;
    if (cycle > core_cycle) return bad_slot_events;
    return bad_slot_history[cycle];
  endfunction

  task automatic clear_core_state();
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      held[c] = 0;
      stored[c] = 0;
      quota[c] = 0;
      quota_bound[c] = 0;
      quota_bound_until[c] = 0;
    end
    held_total = 0;
    stored_total = 0;
    unfreed = 0;
    requests.delete();
    sent.delete();
  endtask

  // response of one request
  task automatic check_response(input request_t r);
    logic [511:0] data;
    logic [7:0] tag_flags;
    logic [511:0] other;
    string what;
    what = $sformatf("request of cycle %0d", r.cycle);
    if (r.kind == EXP_NONE || r.kind == EXP_NONE_EITHER) begin
      if (resp_none !== 1'b1) fail($sformatf("%s: resp_none %b, expected an empty answer", what, resp_none));
      if (resp_error !== 1'b0 || resp_sop !== 1'b0 || resp_eop !== 1'b0 || resp_empty !== '0 || resp_data !== '0) begin
        fail($sformatf("%s: cell fields not 0 with resp_none", what));
      end
      if (r.kind == EXP_NONE) begin
        if (resp_client !== r.client) fail($sformatf("%s: resp_client %0d, expected %0d", what, resp_client, r.client));
      end else begin
        if (resp_client === r.alt_client) begin
          either_switched = 1'b1;
        end else if (resp_client === r.client) begin
          if (either_switched) fail($sformatf("%s: old calendar entry %0d after the new one", what, r.client));
        end else begin
          fail($sformatf("%s: resp_client %0d, expected %0d or %0d", what, resp_client, r.client, r.alt_client));
        end
      end
      return;
    end

    data = payload(r.tag);
    tag_flags = flags(r.tag);
    if (resp_none !== 1'b0) begin
      fail($sformatf("%s: resp_none, expected cell %0h of client %0d", what, r.tag, r.client));
      return;
    end
    if (resp_client !== r.client) fail($sformatf("%s: resp_client %0d, expected %0d", what, resp_client, r.client));
    if (resp_sop !== tag_flags[0] || resp_eop !== tag_flags[1] || resp_empty !== tag_flags[7:2]) begin
      fail($sformatf("%s: sop/eop/empty %b/%b/%0d, expected %b/%b/%0d for cell %0h", what, resp_sop, resp_eop,
                     resp_empty, tag_flags[0], tag_flags[1], tag_flags[7:2], r.tag));
    end
    case (r.kind)
      EXP_CELL: begin
        if (r.flip) data = data ^ r.flip_mask;
        if (resp_error !== r.error) fail($sformatf("%s: resp_error %b, expected %b", what, resp_error, r.error));
        if (resp_data !== data) fail($sformatf("%s: data of cell %0h differs in bits %h", what, r.tag, resp_data ^ data));
      end
      EXP_INJECT_EITHER: begin
        other = data ^ lane_flip(r.alt_lane);
        data = data ^ lane_flip(r.lane);
        if (resp_error !== 1'b1) fail($sformatf("%s: resp_error 0, expected an injected double error", what));
        if (resp_data === data) inject_option = 1'b0;
        else if (resp_data === other) inject_option = 1'b1;
        else fail($sformatf("%s: data of cell %0h matches neither injected lane", what, r.tag));
      end
      EXP_INJECT_AFTER: begin
        if (!inject_option) data = data ^ lane_flip(r.lane);
        if (resp_error !== !inject_option) fail($sformatf("%s: resp_error %b after the injection collision", what, resp_error));
        if (resp_data !== data) fail($sformatf("%s: data of cell %0h after the injection collision", what, r.tag));
      end
      default: fail($sformatf("%s: unknown expectation %0d", what, r.kind));
    endcase
  endtask

  function automatic logic claims(input request_t r);
    return r.kind == EXP_CELL || r.kind == EXP_INJECT_EITHER || r.kind == EXP_INJECT_AFTER;
  endfunction

  // outputs of the core clock domain in this cycle
  task automatic observe_core();
    int total;
    int oldest;
    request_t r;
    if (!judge_core) return;

    if (resp_init !== credit_init) fail($sformatf("resp_init %b and credit_init %b differ", resp_init, credit_init));
    if (core_reset_sampled && credit_init !== 1'b1) fail("credit_init low while rst_n is asserted");
    if (credit_init !== 1'b0) begin
      if (credit_valid !== 1'b0 || credit_client !== '0) fail("credit port active while credit_init is high");
      if (resp_valid !== 1'b0 || resp_none !== 1'b0 || resp_error !== 1'b0 || resp_client !== '0 ||
          resp_sop !== 1'b0 || resp_eop !== 1'b0 || resp_empty !== '0 || resp_data !== '0) begin
        fail("response port active while resp_init is high");
      end
      clear_core_state();
      quiet_cycles = 0;
      return;
    end

    // claims in stage 3 and frees after stage 5 of the requests in flight
    foreach (requests[i]) begin
      // a free request claims the oldest cell of its client that was on the west pins before it
      if (requests[i].kind == EXP_FREE && requests[i].cycle + 2 == core_cycle) begin
        oldest = -1;
        foreach (sent[k]) begin
          if (oldest < 0 && sent[k].client == int'(requests[i].client)) oldest = k;
        end
        if (oldest >= 0 && sent[oldest].cycle < requests[i].cycle) begin
          requests[i].kind = EXP_CELL;
          requests[i].tag = sent[oldest].tag;
          sent.delete(oldest);
        end else begin
          requests[i].kind = EXP_NONE;
        end
      end
      if (claims(requests[i])) begin
        if (requests[i].cycle + 2 == core_cycle) begin
          stored[requests[i].client]--;
          stored_total--;
          unfreed++;
        end
        if (requests[i].cycle + 5 == core_cycle) unfreed--;
      end
    end
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      if (quota_bound_until[c] != 0 && core_cycle >= quota_bound_until[c]) begin
        quota_bound[c] = quota[c];
        quota_bound_until[c] = 0;
      end
    end

    // credit port
    if (credit_valid === 1'b1) begin
      quiet_cycles = 0;
      if (credit_client >= NUM_CLIENTS) begin
        fail($sformatf("credit for client %0d", credit_client));
      end else begin
        held[credit_client]++;
        held_total++;
        if (held[credit_client] + stored[credit_client] > quota_bound[credit_client]) begin
          fail($sformatf("credit for client %0d beyond its quota: %0d held, %0d stored, quota %0d",
                         credit_client, held[credit_client], stored[credit_client], quota_bound[credit_client]));
        end
        total = held_total + stored_total + unfreed;
        if (total > CREDIT_CAP) fail($sformatf("credit for client %0d beyond the cap: total %0d", credit_client, total));
      end
    end else begin
      quiet_cycles++;
      if (credit_valid !== 1'b0 || credit_client !== '0) fail($sformatf("credit_client %0d without credit_valid", credit_client));
    end

    // response port
    if (requests.size() > 0 && (resp_valid === 1'b1 || core_cycle - requests[0].cycle >= LATENCY)) begin
      if (resp_valid === 1'b1) begin
        r = requests.pop_front();
        if (core_cycle - r.cycle > latency_max) latency_max = core_cycle - r.cycle;
        if (core_cycle - r.cycle < latency_min) latency_min = core_cycle - r.cycle;
        responses_seen++;
        if (core_cycle - r.cycle != LATENCY) fail($sformatf("response to the request of cycle %0d after %0d cycles", r.cycle, core_cycle - r.cycle));
        check_response(r);
        if (r.in_window && resp_none === 1'b0) window_dequeued++;
      end else if (core_cycle - requests[0].cycle == LATENCY) begin
        fail($sformatf("no response to the request of cycle %0d", requests[0].cycle));
      end else if (core_cycle - requests[0].cycle > 4 * LATENCY) begin
        void'(requests.pop_front());
      end
    end else if (resp_valid !== 1'b0) begin
      fail("response without a request");
    end
    if (resp_valid !== 1'b1) begin
      if (resp_none !== 1'b0 || resp_error !== 1'b0 || resp_client !== '0 || resp_sop !== 1'b0 ||
          resp_eop !== 1'b0 || resp_empty !== '0 || resp_data !== '0) begin
        fail("resp_* not 0 without resp_valid");
      end
    end
  endtask

  // The first stage of the core reset synchronizer is held at its reset value over the first edge
  // after rst_n rises, as a metastable sample of the release would be, so the second stage sees 0
  // at the second edge and the west and east copies at the third. It forces a flop inside the
  // block, so it exists in RTL builds with BENCH_RESET_HOLD alone, and a run that asks for it fails
  // in any other build. After the second edge the flop is forced to 1, its own value by then, and
  // released only after the third edge, because the simulator keeps a released flop at its forced
  // value in some builds and returns it to its own value in others.
  task automatic hold_first_stage();
`ifdef BENCH_RESET_HOLD
    force dut.u_core_reset_sync.stage1_q = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk);
        #0.05;
        force dut.u_core_reset_sync.stage1_q = 1'b1;
        @(posedge clk);
        #0.05;
        release dut.u_core_reset_sync.stage1_q;
        if (dut.u_core_reset_sync.stage1_q !== 1'b1) fail("first stage of the core reset synchronizer not 1 after its hold");
      end
    join_none
`else
    fail("this run holds the core reset synchronizer, which needs an RTL build with BENCH_RESET_HOLD");
`endif
  endtask

  // clk program
  int clk_pc = 1;
  int idle_left = 0;
  int release_cycle = 0;

  task automatic drive_cycle(input logic [127:0] w);
    logic [6:0] client;
    logic [23:0] tag;
    logic [7:0] tag_flags;
    request_t r;
    client = w[120:114];
    tag = w[113:90];
    if (w[123]) begin
      tag_flags = flags(tag);
      cell_valid = 1'b1;
      cell_client = client;
      cell_data = payload(tag);
      cell_sop = tag_flags[0];
      cell_eop = tag_flags[1];
      cell_empty = tag_flags[7:2];
      for (int i = 0; i < 3; i++) begin
        if (w[21 - 10 * i +: 7] != '0) add_fault(tag, w[28 - 10 * i +: 3], w[21 - 10 * i +: 7] - 7'd1);
      end
      case (w[122:121])
        CELL_ACCEPT: begin
          if (held[client] < 1) begin
            fail($sformatf("no credit held for the cell %0h of client %0d: the scripted rate cannot be kept", tag, client));
          end else begin
            held[client]--;
            held_total--;
          end
          stored[client]++;
          stored_total++;
          if (window_open) window_cells++;
          if (w[89] && w[80:78] == EXP_FREE) begin
            sent.push_back('{client: int'(client), tag: tag, cycle: core_cycle});
          end else if (sent.size() > 0) begin
            fail($sformatf("scripted cell %0h while cells of the free traffic are stored", tag));
          end
        end
        CELL_NO_CREDIT: begin
          if (held[client] != 0) fail($sformatf("client %0d holds %0d credits where the script expects none", client, held[client]));
        end
        default: begin
        end
      endcase
    end
    if (w[89]) begin
      slot_valid = 1'b1;
      slot_id = w[88:82];
      slot_calendar = w[81];
      r.cycle = core_cycle;
      r.kind = w[80:78];
      r.client = w[77:71];
      r.alt_client = w[70:64];
      r.tag = w[63:40];
      r.error = w[39];
      r.lane = w[38:36];
      r.flip = w[35];
      r.alt_lane = w[34:32];
      r.flip_mask = pending_flip;
      r.in_window = window_open;
      if (r.kind == EXP_CELL && r.flip != (pending_flip != '0)) begin
        fail($sformatf("request of cycle %0d: flip flag %b and delivered-data mask disagree", core_cycle, r.flip));
      end
      pending_flip = '0;
      if (r.kind != EXP_FREE && r.kind != EXP_IGNORED && sent.size() > 0) begin
        fail($sformatf("scripted request of cycle %0d while cells of the free traffic are stored", core_cycle));
      end
      if (r.kind != EXP_IGNORED) begin
        requests.push_back(r);
        if (w[88:82] >= 7'd80) bad_slot_events++;
      end
    end
  endtask

  // one cycle of free traffic: the upstream sends a cell of the next client in the range that
  // holds a credit, and the shim requests a random slot of calendar A or every slot in turn
  task automatic drive_free(input logic [127:0] w);
    logic [127:0] c;
    int low;
    int span;
    int client;
    int slot;
    c = '0;
    c[127:124] = CLK_CYCLE;
    low = int'(w[54:48]);
    span = int'(w[61:55]) - low + 1;
    for (int k = 1; k <= span; k++) begin
      client = low + (free_last - low + k) % span;
      if (held[client] >= 1) begin
        free_last = client;
        free_tag++;
        c[123] = 1'b1;
        c[122:121] = CELL_ACCEPT;
        c[120:114] = 7'(client);
        c[113:90] = free_tag;
        break;
      end
    end
    slot = w[33] ? free_turn % 80 : int'($urandom_range(79, 0));
    free_turn++;
    c[89] = 1'b1;
    c[88:82] = 7'(slot);
    c[80:78] = EXP_FREE;
    c[77:71] = 7'(w[34] ? slot % int'(w[47:41]) : int'(w[47:41]));
    drive_cycle(c);
  endtask

  task automatic run_clk_program();
    logic [127:0] w;
    int total;
    cell_valid = 1'b0;
    slot_valid = 1'b0;
    forever begin
      w = clk_program[clk_pc];
      case (w[127:124])
        CLK_END: begin
          clk_done = 1'b1;
          return;
        end
        CLK_CYCLE: begin
          // the upstream sends this cell as soon as it holds a credit of its client
          if (w[31] && w[123] && held[w[120:114]] < 1) return;
          drive_cycle(w);
          clk_pc++;
          return;
        end
        CLK_IDLE: begin
          if (idle_left == 0) begin
            idle_left = int'(w[31:0]);
            free_last = int'(w[61:55]);
          end
          if (w[32]) drive_free(w);
          idle_left--;
          if (idle_left <= 0) begin
            idle_left = 0;
            clk_pc++;
          end
          return;
        end
        CLK_MARK: begin
          clk_marker = int'(w[31:0]);
          clk_pc++;
        end
        CLK_WAIT_AHB: begin
          if (ahb_marker < int'(w[31:0])) return;
          clk_pc++;
        end
        CLK_RESET_ASSERT: begin
          rst_n = 1'b0;
          requests.delete();
          clk_pc++;
        end
        CLK_RESET_RELEASE: begin
          rst_n = 1'b1;
          release_cycle = core_cycle;
          if (w[0]) hold_first_stage();
          clk_pc++;
        end
        CLK_WAIT_INIT: begin
          // the init outputs fall one edge after the core copy releases, and a held first stage
          // delays both by one more edge
          if (credit_init !== 1'b0 || resp_init !== 1'b0) begin
            if (core_cycle - release_cycle == 3 + int'(w[0])) begin
              fail($sformatf("credit_init still high on clk edge %0d after rst_n rose", 3 + int'(w[0])));
            end
            return;
          end
          if (core_cycle - release_cycle != 3 + int'(w[0])) begin
            fail($sformatf("credit_init fell %0d cycles after rst_n rose", core_cycle - release_cycle));
          end
          if (w[0]) $display("held release: init outputs low %0d cycles after rst_n rose", core_cycle - release_cycle);
          clk_pc++;
        end
        CLK_CHECK_HELD: begin
          if (held[w[120:114]] != int'(w[31:0])) begin
            fail($sformatf("client %0d holds %0d credits, expected %0d", w[120:114], held[w[120:114]], w[31:0]));
          end
          clk_pc++;
        end
        CLK_CHECK_TOTAL: begin
          total = held_total + stored_total + unfreed;
          if (total != int'(w[31:0])) fail($sformatf("stored cells plus held credits %0d, expected %0d", total, w[31:0]));
          clk_pc++;
        end
        CLK_CREDIT_QUIET: begin
          if (quiet_cycles < int'(w[31:0])) return;
          clk_pc++;
        end
        CLK_WINDOW_START: begin
          window_open = 1'b1;
          window_start = core_cycle;
          window_start_ns = $realtime;
          clk_pc++;
        end
        CLK_WINDOW_END: begin
          window_open = 1'b0;
          window_least = int'(w[31:0]);
          window_cycles = core_cycle - window_start;
          window_end_ns = $realtime;
          clk_pc++;
        end
        CLK_CHECK_WHOLE: begin
          for (int c = 0; c < NUM_CLIENTS; c++) begin
            if (held[c] + stored[c] != quota[c]) begin
              fail($sformatf("client %0d: %0d held and %0d stored against a quota of %0d", c, held[c], stored[c], quota[c]));
            end
          end
          clk_pc++;
        end
        CLK_LIMIT: begin
          limit_cycles = int'(w[31:0]);
          clk_pc++;
        end
        CLK_FLIP: begin
          pending_flip[64 * w[66:64] +: 64] = pending_flip[64 * w[66:64] +: 64] | w[63:0];
          clk_pc++;
        end
        default: begin
          fail($sformatf("unknown clk program word %h", w));
          clk_pc++;
        end
      endcase
    end
  endtask

  // core clock domain, one step per cycle
  function automatic string case_path(input string suffix);
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    return {"tests/cases/", name, suffix};
  endfunction

  initial begin
    string path;
    path = case_path(".clk.hex");
    $readmemh(path, clk_program);
    if (clk_program[0][127:124] != CLK_LIMIT) begin
      $display("cannot read %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    limit_cycles = int'(clk_program[0][31:0]);

    repeat (3) @(negedge clk);
    judge_core = 1'b1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    forever begin
      @(negedge clk);
      core_cycle++;
      observe_core();
      if (core_cycle < HISTORY) bad_slot_history[core_cycle] = bad_slot_events;
      if (!core_started && credit_init === 1'b0 && resp_init === 1'b0) core_started = 1'b1;
      if (core_started) run_clk_program();
      if (core_cycle < HISTORY) bad_slot_history[core_cycle] = bad_slot_events;
      if (clk_done && ahb_done && owner == OWNER_NONE && owner_next == OWNER_NONE && requests.size() == 0) finish_run();
      if (core_cycle > limit_cycles) begin
        fail($sformatf("watchdog: %0d clk cycles, clk program at word %0d, hclk program at word %0d", core_cycle, clk_pc, ahb_pc));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  task automatic finish_run();
    if (window_cycles > 0) begin
      $display("FIGURE enqueue_cells_per_cycle %0.3f", real'(window_cells) / real'(window_cycles));
      $display("FIGURE dequeue_cells_per_cycle %0.3f", real'(window_dequeued) / real'(window_cycles));
      $display("FIGURE sustained_from_ns %0.1f", window_start_ns);
      $display("FIGURE sustained_to_ns %0.1f", window_end_ns);
      $display("window: %0d cycles, %0d cells in, %0d cells out", window_cycles, window_cells, window_dequeued);
      if (window_dequeued < window_least) begin
        fail($sformatf("window of %0d cycles: %0d cells out, at least %0d expected", window_cycles, window_dequeued, window_least));
      end
    end
    if (responses_seen > 0) begin
      $display("FIGURE slot_latency_cycles %0d", latency_max);
      $display("FIGURE slot_latency_spread_cycles %0d", latency_max - latency_min);
    end
    $display("FIGURE cycles %0d", core_cycle);
    $display("run %s: %0d clk cycles, %0d hclk cycles, %0d responses, %0d mismatches",
             test_name, core_cycle, fabric_cycle, responses_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  endtask

  // AHB-Lite master and checker
  typedef struct {
    logic [255:0] word;
    int           start_cycle;
    int           cycles;
    logic         error_first;
  } transfer_t;

  logic [1:0] owner = OWNER_NONE;
  logic [1:0] owner_next = OWNER_NONE;
  logic other_ready = 1'b1;
  logic other_ready_next = 1'b1;
  logic [31:0] hwdata_next = '0;
  int other_left = 0;

  always @(posedge hclk) begin
    owner <= owner_next;
    other_ready <= other_ready_next;
    hwdata <= hwdata_next;
  end

  assign hready = (owner == OWNER_OTHER) ? other_ready : ((owner == OWNER_THIS) ? hreadyout : 1'b1);

  transfer_t data_phase;
  logic [255:0] address_word = '0;
  logic pending = 1'b0;
  int ahb_pc = 0;
  int ahb_count = 0;
  int ahb_idle_left = 0;
  int reset_delay = -1;
  int reset_left = 0;
  logic [1:0] recorded [16];
  int clear_from = -1000000;
  int clear_to = -1000000;

  // a carried transfer has 6 or 7 wait states unless the case allows more
  function automatic int wait_limit(input logic [255:0] w);
    return w[58:51] == 0 ? 7 : int'(w[58:51]);
  endfunction

  task automatic complete_transfer(input logic error);
    logic [255:0] w;
    logic [31:0] addr;
    logic [31:0] expect_value;
    logic [31:0] alt_value;
    logic [31:0] mask;
    logic [31:0] value;
    int client;
    int low;
    int high;
    logic quota_write;
    string what;
    w = data_phase.word;
    addr = w[251:220];
    mask = w[135:104];
    expect_value = w[167:136];
    alt_value = w[103:72];
    what = $sformatf("%s %h", w[219] ? "write" : "read", addr);
    if (w[172:171] == RESP_OKAY && error) fail($sformatf("%s: ERROR, expected OKAY", what));
    if (w[172:171] == RESP_ERROR && !error) fail($sformatf("%s: OKAY, expected ERROR", what));
    if (w[172:171] == RESP_ERROR && error && !w[42] && !w[43] && data_phase.cycles != 2) begin
      fail($sformatf("%s: ERROR after %0d cycles, expected 2", what, data_phase.cycles));
    end
    // a write that the register file refuses is carried first, so its ERROR follows the wait states
    if (w[172:171] == RESP_ERROR && error && w[43] && data_phase.cycles - 2 < 6) begin
      fail($sformatf("%s: ERROR after %0d wait states, expected the 6 or 7 of a carried transfer", what, data_phase.cycles - 2));
    end
    if (!error && w[58:51] == 0 && data_phase.cycles - 1 < 6) begin
      fail($sformatf("%s: OKAY after %0d wait states, expected 6 or 7", what, data_phase.cycles - 1));
    end
    if (w[71:68] != 0 && w[170:168] != CHECK_RECORDED) recorded[w[71:68]] = error ? RESP_ERROR : RESP_OKAY;
    quota_write = w[219] && addr[11:0] >= 12'h400 && addr[11:0] < 12'h400 + 4 * NUM_CLIENTS;
    client = int'(addr[11:2]) - 'h100;

    // a refused quota write changes nothing, so the bound raised at its address phase falls back
    if (error) begin
      if (quota_write) quota_bound_until[client] = core_cycle + 6;
      return;
    end

    if (w[219]) begin
      // the bench follows the quotas that the block has been given
      if (quota_write) begin
        quota[client] = int'(w[204:173] & 32'h7FF);
        quota_bound_until[client] = core_cycle + 6;
        if (quota[client] > quota_bound[client]) quota_bound[client] = quota[client];
      end
      if (addr[11:0] == 12'h80C) begin
        clear_from = data_phase.start_cycle;
        clear_to = core_cycle;
      end
      return;
    end

    value = hrdata;
    case (w[170:168])
      CHECK_NONE: begin
      end
      CHECK_EXACT: begin
        if ((value & mask) !== (expect_value & mask)) fail($sformatf("%s: read %h, expected %h under mask %h", what, value, expect_value, mask));
      end
      CHECK_RECORDED: begin
        if (recorded[w[71:68]] == RESP_ERROR) expect_value = alt_value;
        if ((value & mask) !== (expect_value & mask)) fail($sformatf("%s: read %h, expected %h", what, value, expect_value));
      end
      CHECK_EITHER: begin
        if ((value & mask) !== (expect_value & mask) && (value & mask) !== (alt_value & mask)) begin
          fail($sformatf("%s: read %h, expected %h or %h", what, value, expect_value, alt_value));
        end
      end
      CHECK_OCCUPANCY: begin
        client = int'(addr[11:2]) - 'h180;
        expect_value = {5'd0, 11'(held[client]), 5'd0, 11'(stored[client])};
        if (value !== expect_value) fail($sformatf("%s: occupancy %h, the upstream sees %h", what, value, expect_value));
      end
      CHECK_TOTAL: begin
        if (value !== 32'(held_total + stored_total)) fail($sformatf("%s: total %0d, the upstream sees %0d", what, value, held_total + stored_total));
      end
      CHECK_BAD_SLOT_RANGE: begin
        low = history(data_phase.start_cycle - 6) - history(clear_to);
        high = history(core_cycle + 1) - history(clear_from - 6);
        if (low < 0) low = 0;
        if (int'(value) < low || int'(value) > high) fail($sformatf("%s: BAD_SLOT %0d outside %0d to %0d", what, value, low, high));
      end
      default: fail($sformatf("%s: unknown check", what));
    endcase
  endtask

  task automatic observe_fabric();
    if (!judge_fabric) return;
    if (fabric_reset_sampled) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("slave not idle in fabric reset");
      return;
    end
    if (owner != OWNER_THIS) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== '0) begin
        fail($sformatf("idle slave shows hreadyout %b hresp %b hrdata %h", hreadyout, hresp, hrdata));
      end
      return;
    end

    data_phase.cycles++;
    case ({hresp, hreadyout})
      2'b00: begin
        if (data_phase.error_first) fail("ERROR response without its second cycle");
        if (hrdata !== '0) fail($sformatf("hrdata %h in a wait state", hrdata));
        if (data_phase.cycles == wait_limit(data_phase.word) + 1) begin
          fail($sformatf("transfer to %h has more than %0d wait states", data_phase.word[251:220], wait_limit(data_phase.word)));
        end
      end
      2'b10: begin
        if (data_phase.error_first) fail("ERROR first cycle repeated");
        if (hrdata !== '0) fail($sformatf("hrdata %h in an ERROR response", hrdata));
        data_phase.error_first = 1'b1;
      end
      2'b11: begin
        if (!data_phase.error_first) fail("ERROR response with hreadyout high in its first cycle");
        if (hrdata !== '0) fail($sformatf("hrdata %h in an ERROR response", hrdata));
        complete_transfer(1'b1);
      end
      2'b01: begin
        if (data_phase.error_first) fail("ERROR response ended as OKAY");
        if (data_phase.word[219] && hrdata !== '0) fail($sformatf("hrdata %h at the end of a write", hrdata));
        complete_transfer(1'b0);
      end
      default: fail($sformatf("hresp %b hreadyout %b", hresp, hreadyout));
    endcase
  endtask

  task automatic drive_address(input logic [255:0] w);
    hsel = w[213];
    haddr = w[251:220];
    hwrite = w[219];
    hsize = w[218:216];
    htrans = w[215:214];
    hburst = w[212:210];
    hprot = w[209:206];
    hmastlock = w[205];
    address_word = w;
  endtask

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    address_word = '0;
  endtask

  // the next address phase, or idle; returns when this cycle's phase is set
  task automatic run_ahb_program();
    logic [255:0] w;
    forever begin
      w = ahb_program[ahb_pc];
      case (w[255:252])
        AHB_END: begin
          ahb_done = 1'b1;
          drive_idle();
          return;
        end
        AHB_XFER: begin
          if (!w[67] && (owner != OWNER_NONE || owner_next != OWNER_NONE)) begin
            drive_idle();
            return;
          end
          drive_address(w);
          ahb_count++;
          ahb_pc++;
          return;
        end
        AHB_IDLE: begin
          if (ahb_idle_left == 0) ahb_idle_left = int'(w[31:0]);
          ahb_idle_left--;
          drive_idle();
          if (ahb_idle_left <= 0) begin
            ahb_idle_left = 0;
            ahb_pc++;
          end
          return;
        end
        AHB_MARK: begin
          // a marker stands for every transfer before it having ended
          if (owner != OWNER_NONE || owner_next != OWNER_NONE) begin
            drive_idle();
            return;
          end
          ahb_marker = int'(w[31:0]);
          ahb_pc++;
        end
        AHB_WAIT_CLK: begin
          if (clk_marker < int'(w[31:0])) begin
            drive_idle();
            return;
          end
          ahb_pc++;
        end
        AHB_FABRIC_RESET: begin
          if (reset_delay < 0) reset_delay = int'(w[63:32]);
          if (reset_delay > 0) begin
            reset_delay--;
            drive_idle();
            return;
          end
          reset_delay = -1;
          reset_left = int'(w[31:0]);
          hresetn = 1'b0;
          pending = 1'b0;
          owner_next = OWNER_NONE;
          other_ready_next = 1'b1;
          drive_idle();
          ahb_pc++;
          return;
        end
        AHB_WAIT_CORE_RESET: begin
          if (rst_n !== 1'b0) begin
            drive_idle();
            return;
          end
          ahb_pc++;
        end
        AHB_WAIT_CORE_RELEASE: begin
          if (rst_n !== 1'b1) begin
            drive_idle();
            return;
          end
          ahb_pc++;
        end
        default: begin
          fail($sformatf("unknown hclk program word %h", w));
          ahb_pc++;
        end
      endcase
    end
  endtask

  task automatic step_fabric();
    logic bus_ready;
    int client;
    bus_ready = hready;

    if (owner == OWNER_OTHER && !other_ready) begin
      other_left--;
      other_ready_next = (other_left <= 0);
    end
    if (hresetn === 1'b0) begin
      reset_left--;
      if (reset_left > 0) return;
      hresetn = 1'b1;
      bus_ready = 1'b1;
    end

    if (!pending) run_ahb_program();
    if (hresetn === 1'b0) return;

    if (bus_ready) begin
      pending = 1'b0;
      other_ready_next = 1'b1;
      if (address_word[255:252] == AHB_XFER && address_word[215]) begin
        if (address_word[213]) begin
          owner_next = OWNER_THIS;
          data_phase.word = address_word;
          data_phase.start_cycle = core_cycle;
          data_phase.cycles = 0;
          data_phase.error_first = 1'b0;
          hwdata_next = address_word[204:173];
          if (address_word[219] && address_word[231:220] >= 12'h400 && address_word[231:220] < 12'h400 + 4 * NUM_CLIENTS
              && address_word[221:220] == 2'b00 && address_word[218:216] == 3'd2) begin
            client = int'(address_word[231:222]) - 'h100;
            if (int'(address_word[204:173] & 32'h7FF) > quota_bound[client]) quota_bound[client] = int'(address_word[204:173] & 32'h7FF);
            quota_bound_until[client] = 0;
          end
        end else begin
          owner_next = OWNER_OTHER;
          other_left = int'(address_word[66:59]);
          other_ready_next = (other_left == 0);
        end
      end else begin
        owner_next = OWNER_NONE;
      end
    end else begin
      pending = (address_word[255:252] == AHB_XFER && address_word[215]);
    end
  endtask

  initial begin
    string path;
    for (int i = 0; i < 16; i++) recorded[i] = RESP_OKAY;
    data_phase.word = '0;
    data_phase.start_cycle = 0;
    data_phase.cycles = 0;
    data_phase.error_first = 1'b0;
    path = case_path(".ahb.hex");
    $readmemh(path, ahb_program);

    repeat (3) @(negedge hclk);
    judge_fabric = 1'b1;
    hresetn = 1'b1;
    wait (rst_n === 1'b1);
    repeat (4) @(negedge hclk);
    forever begin
      @(negedge hclk);
      fabric_cycle++;
      observe_fabric();
      step_fabric();
    end
  end

`ifdef BENCH_PROBES
`include "credit_probe.svh"
`endif

endmodule
