module tm_dequeue (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             slot_valid,
  input  logic [6:0]       slot_id,
  input  logic             slot_calendar,
  output logic             pin_valid,
  output logic [6:0]       pin_id,
  output logic             pin_calendar,

  input  logic             lk_valid,
  input  logic [6:0]       lk_client,
  input  logic             lk_bad,

  output logic [6:0]       deq_client,
  output logic             deq_request,
  input  logic [10:0]      deq_count,
  input  logic [9:0]       deq_head,

  output logic             wb_en,
  output logic [6:0]       wb_client,
  output logic [9:0]       wb_head,

  input  logic             sel_wr_en,
  input  logic [9:0]       sel_wr_cell,
  input  logic             sel_wr_value,

  output logic [3:0]       read_hit,
  output logic [7:0]       read_row,
  input  logic [3:0][31:0] link_raw,

  output logic             free_en,
  output logic [9:0]       free_cell,

  output logic             d5_valid,
  output logic             d5_none,
  output logic [6:0]       d5_client,
  output logic [1:0]       d5_bank
);

  logic [1023:0] sel;

  logic          claim_en;
  logic          writeback3;
  logic          same4;
  logic          same5;
  logic          forward3;
  logic [9:0]    head3;

  logic          s4_valid;
  logic          s4_claim;
  logic [6:0]    s4_client;
  logic          s4_writeback;
  logic          s4_forward;
  logic [9:0]    s4_head;
  logic [9:0]    address4;
  logic          sel4;
  logic          sel_a;
  logic          sel_b;
  logic          sel_head;

  logic          s5_valid;
  logic          s5_claim;
  logic [6:0]    s5_client;
  logic          s5_writeback;
  logic [9:0]    s5_address;
  logic          s5_sel;
  logic [19:0]   link5;
  logic [9:0]    successor5;

  // stage 1: east pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_id <= slot_id;
    pin_calendar <= slot_calendar;
  end

  // stage 3: claim, and the head from the first source that applies
  assign deq_client = lk_client;
  assign deq_request = lk_valid && !lk_bad;
  assign claim_en = deq_request && deq_count != 11'd0;
  assign writeback3 = deq_count > 11'd1;
  assign same4 = s4_claim && s4_client == lk_client;
  assign same5 = s5_claim && s5_client == lk_client;
  assign forward3 = same4 && s4_writeback;
  assign head3 = !same4 && same5 && s5_writeback ? successor5 : deq_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_claim <= 1'b0;
    end else begin
      s4_valid <= lk_valid;
      s4_claim <= claim_en;
    end
  end

  always_ff @(posedge clk) begin
    s4_client <= lk_client;
    s4_writeback <= writeback3;
    s4_forward <= forward3;
    s4_head <= head3;
  end

  // stage 4: read address, forwarded from the link macro or registered
  assign address4 = s4_forward ? successor5 : s4_head;
  assign read_row = address4[7:0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_hit[b] = s4_claim && address4[9:8] == 2'(b);
    end
  end

  // select flags, a flag is always written at least a cycle before a claim can use it
  always_ff @(posedge clk) begin
    for (int x = 0; x < 1024; x++) begin
      if (sel_wr_en && sel_wr_cell == 10'(x)) begin
        sel[x] <= sel_wr_value;
      end
    end
  end

  // the flag is read at both candidates and at the registered head, so that the
  // late choices come after the 1,024-way reads
  assign sel_a = sel[link5[9:0]];
  assign sel_b = sel[link5[19:10]];
  assign sel_head = sel[s4_head];
  assign sel4 = s4_forward ? (s5_sel ? sel_b : sel_a) : sel_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_claim <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_claim <= s4_claim;
    end
  end

  always_ff @(posedge clk) begin
    s5_client <= s4_client;
    s5_writeback <= s4_writeback;
    s5_address <= address4;
    s5_sel <= sel4;
  end

  // stage 5: successor, write-back unless stage 4 holds the next claim of the client
  assign link5 = link_raw[s5_address[9:8]][19:0];
  assign successor5 = s5_sel ? link5[19:10] : link5[9:0];
  assign wb_en = s5_claim && s5_writeback && !(s4_claim && s4_client == s5_client);
  assign wb_client = s5_client;
  assign wb_head = successor5;
  assign free_en = s5_claim;
  assign free_cell = s5_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d5_valid <= 1'b0;
    end else begin
      d5_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    d5_none <= !s5_claim;
    d5_client <= s5_client;
    d5_bank <= s5_address[9:8];
  end

endmodule
