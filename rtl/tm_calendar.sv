module tm_calendar #(
  parameter int NUM_CLIENTS = 80
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       wr_en,
  input  logic       wr_table,
  input  logic [6:0] wr_slot,
  input  logic [6:0] wr_client,

  input  logic       rd_table,
  input  logic [6:0] rd_slot,
  output logic [6:0] rd_client,

  input  logic       slot_valid,
  input  logic [6:0] slot_id,
  input  logic       slot_calendar,

  output logic       lk_valid,
  output logic [6:0] lk_client,
  output logic       lk_bad,
  output logic       lk_bad_slot
);

  localparam int SLOTS = 80;
  localparam logic [6:0] UNASSIGNED = 7'h7F;

  logic [6:0] table_a [SLOTS];
  logic [6:0] table_b [SLOTS];

  logic       write_slot_ok;
  logic       gate_a_enable;
  logic       gate_b_enable;
  logic       table_a_clk;
  logic       table_b_clk;

  logic       lookup_slot_bad;
  logic [6:0] lookup_entry;
  logic [6:0] lookup_client;
  logic       lookup_client_bad;

  // table writes
  assign write_slot_ok = wr_en & (wr_slot < 7'(SLOTS));

  // the tables reload on reset, so each gate also opens while rst_n is low
  assign gate_a_enable = (write_slot_ok & ~wr_table) | ~rst_n;
  assign gate_b_enable = (write_slot_ok & wr_table) | ~rst_n;

  tm_clock_gate u_gate_a (
    .clk       (clk),
    .enable    (gate_a_enable),
    .scan_en   (scan_en),
    .gated_clk (table_a_clk)
  );

  tm_clock_gate u_gate_b (
    .clk       (clk),
    .enable    (gate_b_enable),
    .scan_en   (scan_en),
    .gated_clk (table_b_clk)
  );

  // the gated clock selects the table, the slot decode selects the entry
  always_ff @(posedge table_a_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        table_a[s] <= UNASSIGNED;
      end else if (wr_slot == 7'(s)) begin
        table_a[s] <= wr_client;
      end
    end
  end

  always_ff @(posedge table_b_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        table_b[s] <= UNASSIGNED;
      end else if (wr_slot == 7'(s)) begin
        table_b[s] <= wr_client;
      end
    end
  end

  // register file read-back, and-or over the decoded slot
  always_comb begin
    rd_client = '0;
    for (int s = 0; s < SLOTS; s++) begin
      rd_client = rd_client | ((rd_table ? table_b[s] : table_a[s]) & {7{rd_slot == 7'(s)}});
    end
  end

  // slot lookup
  always_comb begin
    lookup_entry = '0;
    for (int s = 0; s < SLOTS; s++) begin
      lookup_entry = lookup_entry | ((slot_calendar ? table_b[s] : table_a[s]) & {7{slot_id == 7'(s)}});
    end
  end

  assign lookup_slot_bad = slot_id >= 7'(SLOTS);
  assign lookup_client = lookup_slot_bad ? UNASSIGNED : lookup_entry;
  assign lookup_client_bad = lookup_entry >= 7'(NUM_CLIENTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= 1'b0;
      lk_bad <= 1'b0;
      lk_bad_slot <= 1'b0;
    end else begin
      lk_valid <= slot_valid;
      lk_bad <= slot_valid & (lookup_slot_bad | lookup_client_bad);
      lk_bad_slot <= slot_valid & lookup_slot_bad;
    end
  end

  always_ff @(posedge clk) begin
    lk_client <= lookup_client;
  end

endmodule
