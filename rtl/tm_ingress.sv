module tm_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cell_valid,
  input  logic [511:0] cell_data,
  input  logic [6:0]   cell_client,
  input  logic         cell_sop,
  input  logic         cell_eop,
  input  logic [5:0]   cell_empty,

  input  logic         inj_armed,
  input  logic         inj_double,
  input  logic [2:0]   inj_lane,
  output logic         inj_taken,

  output logic         in_valid,
  output logic [6:0]   in_client,
  output logic         in_sop,
  output logic         in_eop,
  output logic [5:0]   in_empty,
  output logic [575:0] wr_word
);

  logic         pin_clk;
  logic         word_clk;
  logic [511:0] in_data;
  logic [511:0] code_data;
  logic [63:0]  code_check;

  // west pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cell_valid;
    end
  end

  tm_clock_gate u_gate_pins (
    .clk       (clk),
    .enable    (cell_valid),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    in_data <= cell_data;
    in_client <= cell_client;
    in_sop <= cell_sop;
    in_eop <= cell_eop;
    in_empty <= cell_empty;
  end

  // lane encoders, check bits always taken from the clean data
  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic inject;

    tm_ecc_encode u_encode (
      .data  (in_data[64*k +: 64]),
      .check (code_check[8*k +: 8])
    );

    // the injected flips reach only the stored data, so the next read sees a bad syndrome
    assign inject = inj_armed & (inj_lane == 3'(k));
    assign code_data[64*k +: 64] = in_data[64*k +: 64] ^ {62'b0, inject & inj_double, inject};
  end

  assign inj_taken = in_valid & inj_armed;

  // code word register
  tm_clock_gate u_gate_word (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    wr_word <= {code_check, code_data};
  end

endmodule
