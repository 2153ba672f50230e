module tm_enqueue #(
  parameter int NUM_CLIENTS = 80
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            in_valid,
  input  logic [6:0]      in_client,
  input  logic            in_sop,
  input  logic            in_eop,
  input  logic [5:0]      in_empty,

  output logic            take_request,
  input  logic            has_credit,

  output logic [6:0]      e2_client,
  input  logic [9:0]      enq_tail,
  input  logic [9:0]      enq_a,
  input  logic [9:0]      enq_b,
  output logic            enq_en,
  input  logic            enq_empty,
  output logic [9:0]      enq_cell,
  output logic [9:0]      enq_kept,
  output logic [9:0]      enq_fresh,

  input  logic [3:0]      read_hit,

  input  logic [3:0][9:0] fresh_cell,
  input  logic [3:0]      fresh_ok,
  output logic            alloc_en,
  output logic [1:0]      alloc_bank,

  output logic            sel_wr_en,
  output logic [9:0]      sel_wr_cell,
  output logic            sel_wr_value,

  output logic [3:0]      wr_hit,
  output logic [3:0][7:0] wr_row,
  output logic [3:0][31:0] wr_link,

  output logic            no_buffer,
  output logic            ev_drop_bad_client,
  output logic            ev_drop_no_credit,
  output logic            ev_drop_no_buffer
);

  logic        client_ok;
  logic        take_en;
  logic        e2_valid;
  logic        e2_sop;
  logic        e2_eop;
  logic [5:0]  e2_empty;

  logic [1:0]  bank_a;
  logic [1:0]  bank_b;
  logic [9:0]  fresh_keep_a;
  logic [9:0]  fresh_keep_b;
  logic        fresh_everywhere;
  logic [31:0] link_into_a;
  logic [31:0] link_into_b;
  logic        a_blocked;

  // cycle 1: client check and credit take
  assign client_ok = in_client < 7'(NUM_CLIENTS);
  assign take_request = in_valid && client_ok;
  assign take_en = take_request && has_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      ev_drop_bad_client <= 1'b0;
      ev_drop_no_credit <= 1'b0;
      ev_drop_no_buffer <= 1'b0;
    end else begin
      e2_valid <= take_en;
      ev_drop_bad_client <= in_valid && !client_ok;
      ev_drop_no_credit <= in_valid && client_ok && !has_credit;
      ev_drop_no_buffer <= no_buffer;
    end
  end

  always_ff @(posedge clk) begin
    e2_client <= in_client;
    e2_sop <= in_sop;
    e2_eop <= in_eop;
    e2_empty <= in_empty;
  end

  // cycle 2, early: both outcomes of the candidate choice
  assign bank_a = enq_a[9:8];
  assign bank_b = enq_b[9:8];
  assign fresh_keep_a = fresh_cell[bank_a];
  assign fresh_keep_b = fresh_cell[bank_b];

  // a cell is dropped unless every bank could be the kept one, so the drop is known early
  assign fresh_everywhere = &fresh_ok;
  assign enq_en = e2_valid && fresh_everywhere;
  assign no_buffer = e2_valid && !fresh_everywhere;

  // written into A, the successor pair is (B, fresh outside B), and the other way round
  assign link_into_a = {4'b0000, e2_empty, e2_eop, e2_sop, fresh_keep_b, enq_b};
  assign link_into_b = {4'b0000, e2_empty, e2_eop, e2_sop, fresh_keep_a, enq_a};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (bank_a == 2'(b)) begin
        wr_row[b] = enq_a[7:0];
        wr_link[b] = link_into_a;
      end else begin
        wr_row[b] = enq_b[7:0];
        wr_link[b] = link_into_b;
      end
    end
  end

  // cycle 2, late: the bank read by stage 4 decides
  assign a_blocked = read_hit[bank_a];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      wr_hit[b] = enq_en && ((bank_a == 2'(b) && !read_hit[b]) || (bank_b == 2'(b) && a_blocked));
    end
  end

  assign enq_cell = a_blocked ? enq_b : enq_a;
  assign enq_kept = a_blocked ? enq_a : enq_b;
  assign enq_fresh = a_blocked ? fresh_keep_a : fresh_keep_b;
  assign alloc_en = enq_en;
  assign alloc_bank = enq_fresh[9:8];

  // the tail's flag records the candidate taken
  assign sel_wr_en = enq_en && !enq_empty;
  assign sel_wr_cell = enq_tail;
  assign sel_wr_value = a_blocked;

endmodule
