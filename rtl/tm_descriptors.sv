module tm_descriptors #(
  parameter int NUM_CLIENTS = 80
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [6:0]  deq_client,
  input  logic        deq_request,
  output logic [10:0] deq_count,
  output logic [9:0]  deq_head,
  output logic [NUM_CLIENTS-1:0] claim_hits,

  input  logic [6:0]  enq_client,
  output logic [9:0]  enq_tail,
  output logic [9:0]  enq_a,
  output logic [9:0]  enq_b,
  input  logic        enq_en,
  output logic        enq_empty,
  input  logic [9:0]  enq_cell,
  input  logic [9:0]  enq_kept,
  input  logic [9:0]  enq_fresh,

  input  logic        wb_en,
  input  logic [6:0]  wb_client,
  input  logic [9:0]  wb_head,

  input  logic [6:0]  rd_client,
  output logic [10:0] count_rd_value
);

  logic [10:0] count [NUM_CLIENTS];
  logic [9:0]  head  [NUM_CLIENTS];
  logic [9:0]  tail  [NUM_CLIENTS];
  logic [9:0]  pair_a [NUM_CLIENTS];
  logic [9:0]  pair_b [NUM_CLIENTS];

  logic [NUM_CLIENTS-1:0] empty_after_claim;
  logic [10:0] enq_count;
  logic        same_client;
  logic [10:0] enq_count_next;
  logic [10:0] deq_count_next;

  // read ports
  always_comb begin
    deq_count = '0;
    deq_head = '0;
    enq_count = '0;
    enq_tail = '0;
    enq_a = '0;
    enq_b = '0;
    count_rd_value = '0;
    enq_empty = 1'b0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      deq_count = deq_count | (count[c] & {11{deq_client == 7'(c)}});
      deq_head = deq_head | (head[c] & {10{deq_client == 7'(c)}});
      enq_count = enq_count | (count[c] & {11{enq_client == 7'(c)}});
      enq_tail = enq_tail | (tail[c] & {10{enq_client == 7'(c)}});
      enq_a = enq_a | (pair_a[c] & {10{enq_client == 7'(c)}});
      enq_b = enq_b | (pair_b[c] & {10{enq_client == 7'(c)}});
      count_rd_value = count_rd_value | (count[c] & {11{rd_client == 7'(c)}});
      enq_empty = enq_empty | (empty_after_claim[c] && enq_client == 7'(c));
    end
  end

  // new counts: the enqueue's own count less a claim of the same cycle
  assign same_client = |claim_hits && deq_client == enq_client;
  assign enq_count_next = enq_count + 11'd1 - 11'(same_client);
  assign deq_count_next = deq_count - 11'd1;

  for (genvar c = 0; c < NUM_CLIENTS; c++) begin : g_client
    logic enq_hit;
    logic claim_hit;
    logic wb_hit;
    logic count_clk;
    logic head_clk;
    logic link_clk;
    logic count_zero;
    logic count_one;
    logic [10:0] count_q;
    logic [9:0]  head_q;
    logic [9:0]  tail_q;
    logic [9:0]  pair_a_q;
    logic [9:0]  pair_b_q;

    // claims and the empty test from the client's own count, off the 80-way read
    assign count_zero = count_q == 11'd0;
    assign count_one = count_q == 11'd1;
    assign claim_hit = deq_request && deq_client == 7'(c) && !count_zero;
    assign claim_hits[c] = claim_hit;
    assign empty_after_claim[c] = count_zero || (count_one && claim_hit);
    assign enq_hit = enq_en && enq_client == 7'(c);
    assign wb_hit = wb_en && wb_client == 7'(c);

    tm_clock_gate u_gate_count (
      .clk       (clk),
      .enable    (enq_hit || claim_hit || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    tm_clock_gate u_gate_head (
      .clk       (clk),
      .enable    ((enq_hit && empty_after_claim[c]) || wb_hit),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    tm_clock_gate u_gate_link (
      .clk       (clk),
      .enable    (enq_hit || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (link_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (enq_hit) begin
        count_q <= enq_count_next;
      end else begin
        count_q <= deq_count_next;
      end
    end

    // the enqueue's head write wins over a write-back of the same cycle
    always_ff @(posedge head_clk) begin
      if (enq_hit && empty_after_claim[c]) begin
        head_q <= enq_cell;
      end else begin
        head_q <= wb_head;
      end
    end

    // reset pair: A at bank c mod 4, row c / 4; B at bank (c + 2) mod 4, row 128 + c / 4
    always_ff @(posedge link_clk) begin
      if (!rst_n) begin
        pair_a_q <= {2'(c % 4), 8'(c / 4)};
        pair_b_q <= {2'((c + 2) % 4), 8'(128 + c / 4)};
      end else begin
        tail_q <= enq_cell;
        pair_a_q <= enq_kept;
        pair_b_q <= enq_fresh;
      end
    end

    assign count[c] = count_q;
    assign head[c] = head_q;
    assign tail[c] = tail_q;
    assign pair_a[c] = pair_a_q;
    assign pair_b[c] = pair_b_q;
  end

endmodule
