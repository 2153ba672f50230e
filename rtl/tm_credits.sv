module tm_credits #(
  parameter int NUM_CLIENTS = 80
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        quota_wr_en,
  input  logic [6:0]  quota_wr_client,
  input  logic [9:0]  quota_wr_value,
  input  logic [6:0]  rd_client,
  output logic [9:0]  quota_rd_value,
  output logic [10:0] held_rd_value,
  output logic [10:0] total_value,
  output logic [10:0] excess_value,
  output logic signed [11:0] slack_rd_value,

  input  logic [6:0]  take_client,
  input  logic        take_request,
  output logic        has_credit,

  input  logic [NUM_CLIENTS-1:0] claim_hits,
  input  logic        nobuf_en,
  input  logic [6:0]  nobuf_client,
  input  logic        free_en,

  output logic        credit_valid,
  output logic [6:0]  credit_client
);

  localparam int CREDIT_CAP = 1024 - 2 * NUM_CLIENTS - 256;

  logic [9:0]             quota [NUM_CLIENTS];
  logic [10:0]            held  [NUM_CLIENTS];
  // slack: quota less stored cells, cells in their write cycle and held credits
  logic signed [11:0]     slack [NUM_CLIENTS];
  logic [NUM_CLIENTS-1:0] owed_one;
  logic [NUM_CLIENTS-1:0] owed_two;
  logic [NUM_CLIENTS-1:0] owed_one_next;
  logic [NUM_CLIENTS-1:0] owed_two_next;
  logic [10:0]            total;
  logic [6:0]             last_client;

  logic [NUM_CLIENTS-1:0] held_nonzero;
  logic [NUM_CLIENTS-1:0] in_flight;
  logic                   cap_open;
  logic [NUM_CLIENTS-1:0] eligible;
  logic [NUM_CLIENTS-1:0] after_last;
  logic [NUM_CLIENTS-1:0] upper;
  logic [NUM_CLIENTS-1:0] grant;
  logic                   grant_any;
  logic [6:0]             grant_client;

  logic [9:0]             quota_old;
  logic                   pending_valid;
  logic [6:0]             pending_client;
  logic [NUM_CLIENTS-1:0] pending_hit;
  logic signed [11:0]     pending_slack;
  logic signed [11:0]     slack_old;
  logic signed [11:0]     slack_before;
  logic signed [1:0]      early_old;
  logic                   claim_old;
  logic signed [1:0]      early [NUM_CLIENTS];

  // what clients hold above their quotas, summed
  logic signed [11:0]     current [NUM_CLIENTS];
  logic [NUM_CLIENTS-1:0] quota_hits;
  logic [NUM_CLIENTS-1:0] nobuf_hits;
  logic [NUM_CLIENTS-1:0] at_most_zero;
  logic [NUM_CLIENTS-1:0] below_zero;
  logic [NUM_CLIENTS-1:0] below_minus_one;
  logic [NUM_CLIENTS-1:0] claim_below;
  logic                   excess_up;
  logic                   excess_nobuf_down;
  logic                   excess_claim_down;
  logic [10:0]            excess;
  logic [10:0]            excess_old;
  logic [10:0]            excess_new;

  // register reads
  always_comb begin
    quota_rd_value = '0;
    held_rd_value = '0;
    has_credit = 1'b0;
    quota_old = '0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      quota_rd_value = quota_rd_value | (quota[c] & {10{rd_client == 7'(c)}});
      held_rd_value = held_rd_value | (held[c] & {11{rd_client == 7'(c)}});
      has_credit = has_credit | (held_nonzero[c] && take_client == 7'(c));
      quota_old = quota_old | (quota[c] & {10{quota_wr_client == 7'(c)}});
    end
  end

  assign total_value = total;

  // arbiter: owed flags are a cycle old, so the client granted last cycle needs two owed credits
  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      held_nonzero[c] = held[c] != 11'd0;
      in_flight[c] = credit_valid && credit_client == 7'(c);
      after_last[c] = 7'(c) > last_client;
    end
  end

  assign cap_open = credit_valid ? total < 11'(CREDIT_CAP - 1) : total < 11'(CREDIT_CAP);
  assign eligible = (in_flight & owed_two | ~in_flight & owed_one) & {NUM_CLIENTS{cap_open}};
  assign upper = eligible & after_last;

  // round robin: lowest eligible client above the last grant, else the lowest overall
  always_comb begin
    if (|upper) begin
      grant = upper & (~upper + 1'b1);
    end else begin
      grant = eligible & (~eligible + 1'b1);
    end
    grant_any = |eligible;
    grant_client = '0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      grant_client = grant_client | (7'(c) & {7{grant[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
      credit_client <= '0;
      last_client <= 7'(NUM_CLIENTS - 1);
      total <= '0;
      owed_one <= '0;
      owed_two <= '0;
    end else begin
      credit_valid <= grant_any;
      credit_client <= grant_client;
      if (grant_any) begin
        last_client <= grant_client;
      end
      total <= total + 11'(credit_valid) - 11'(free_en) - 11'(nobuf_en);
      owed_one <= owed_one_next;
      owed_two <= owed_two_next;
    end
  end

  // a quota write reaches the slack a cycle later, through a pending slack that
  // already holds the new quota and the updates of the write cycle
  always_comb begin
    slack_old = '0;
    early_old = '0;
    claim_old = 1'b0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      slack_old = slack_old | (slack[c] & {12{quota_wr_client == 7'(c)}});
      early_old = early_old | (early[c] & {2{quota_wr_client == 7'(c)}});
      claim_old = claim_old | (claim_hits[c] && quota_wr_client == 7'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= quota_wr_en;
    end
  end

  // a write right behind another to the same client starts from the pending slack
  assign slack_before = pending_valid && pending_client == quota_wr_client ? pending_slack : slack_old;

  always_ff @(posedge clk) begin
    pending_client <= quota_wr_client;
    pending_slack <= slack_before + $signed({2'b00, quota_wr_value}) - $signed({2'b00, quota_old}) + 12'(early_old) + 12'(claim_old);
  end

  // owed flags from the slack of this cycle, less the credit on the credit port
  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      pending_hit[c] = pending_valid && pending_client == 7'(c);
      current[c] = pending_hit[c] ? pending_slack : slack[c];
      owed_one_next[c] = in_flight[c] ? current[c] > 12'sd1 : current[c] > 12'sd0;
      owed_two_next[c] = in_flight[c] ? current[c] > 12'sd2 : current[c] > 12'sd1;
    end
  end

  // excess: the sum over clients of what each holds above its quota, the negative part of its
  // slack. The events of a cycle are taken in turn, credit on the port first, then the no-buffer
  // return, then the claim, each against the slack that the ones before it leave. A quota write
  // changes its client's slack through the pending slack, so that client's events of the write
  // cycle are left out here and its change is taken whole in the cycle after.
  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      quota_hits[c] = quota_wr_en && quota_wr_client == 7'(c);
      nobuf_hits[c] = nobuf_en && nobuf_client == 7'(c) && !quota_hits[c];
      at_most_zero[c] = current[c] <= 12'sd0;
      below_zero[c] = current[c] < 12'sd0;
      below_minus_one[c] = current[c] < -12'sd1;
      case ({in_flight[c], nobuf_hits[c]})
        2'b10:   claim_below[c] = at_most_zero[c];
        2'b01:   claim_below[c] = below_minus_one[c];
        default: claim_below[c] = below_zero[c];
      endcase
    end
    excess_up = |(in_flight & ~quota_hits & at_most_zero);
    excess_nobuf_down = |(nobuf_hits & (in_flight & at_most_zero | ~in_flight & below_zero));
    excess_claim_down = |(claim_hits & ~quota_hits & claim_below);
  end

  assign excess_new = pending_slack < 12'sd0 ? 11'(-pending_slack) : 11'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      excess <= '0;
    end else if (pending_valid) begin
      excess <= excess + excess_new - excess_old + 11'(excess_up) - 11'(excess_nobuf_down) - 11'(excess_claim_down);
    end else begin
      excess <= excess + 11'(excess_up) - 11'(excess_nobuf_down) - 11'(excess_claim_down);
    end
  end

  always_ff @(posedge clk) begin
    if (quota_wr_en) begin
      excess_old <= slack_before < 12'sd0 ? 11'(-slack_before) : 11'd0;
    end
  end

  assign excess_value = excess;
  assign slack_rd_value = slack_before;

  for (genvar c = 0; c < NUM_CLIENTS; c++) begin : g_client
    logic              quota_hit;
    logic              quota_clk;
    logic              take_hit;
    logic [9:0]        quota_q;

    assign quota_hit = quota_wr_en && quota_wr_client == 7'(c);
    assign take_hit = take_request && take_client == 7'(c) && held_nonzero[c];
    logic signed [11:0] base;
    logic signed [11:0] base_claimed;

    // the claim comes late, so both sums are ready before it
    assign early[c] = 2'(nobuf_en && nobuf_client == 7'(c)) - 2'(in_flight[c]);
    assign base = (pending_hit[c] ? pending_slack : slack[c]) + 12'(early[c]);
    assign base_claimed = base + 12'sd1;

    tm_clock_gate u_gate_quota (
      .clk       (clk),
      .enable    (quota_hit || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (quota_clk)
    );

    always_ff @(posedge quota_clk) begin
      if (!rst_n) begin
        quota_q <= '0;
      end else begin
        quota_q <= quota_wr_value;
      end
    end

    assign quota[c] = quota_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[c] <= '0;
        slack[c] <= '0;
      end else begin
        held[c] <= held[c] + 11'(in_flight[c]) - 11'(take_hit);
        slack[c] <= claim_hits[c] ? base_claimed : base;
      end
    end
  end

endmodule
