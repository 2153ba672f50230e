module tm_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rd_hit,
  input  logic [7:0]   rd_row,

  input  logic         wr_hit,
  input  logic [7:0]   wr_row,
  input  logic [575:0] wr_word,
  input  logic [31:0]  wr_link,

  output logic [575:0] word_q,
  output logic [31:0]  link_q,
  output logic [31:0]  link_raw
);

  logic         macro_ce;
  logic [7:0]   macro_addr;
  logic [575:0] word_raw;
  logic         read_q;
  logic         capture_clk;

  // macro controls; a read and a write never meet in one bank
  assign macro_ce = rd_hit | wr_hit;
  assign macro_addr = rd_hit ? rd_row : wr_row;

  tm_sram_data u_lane0 (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (wr_hit),
    .addr  (macro_addr),
    .wdata (wr_word[63:0]),
    .rdata (word_raw[63:0])
  );

  tm_sram_data u_lane1 (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (wr_hit),
    .addr  (macro_addr),
    .wdata (wr_word[127:64]),
    .rdata (word_raw[127:64])
  );

  tm_sram_data u_lane2 (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (wr_hit),
    .addr  (macro_addr),
    .wdata (wr_word[191:128]),
    .rdata (word_raw[191:128])
  );

  tm_sram_data u_lane3 (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (wr_hit),
    .addr  (macro_addr),
    .wdata (wr_word[255:192]),
    .rdata (word_raw[255:192])
  );

  tm_sram_data u_lane4 (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (wr_hit),
    .addr  (macro_addr),
    .wdata (wr_word[319:256]),
    .rdata (word_raw[319:256])
  );

  tm_sram_data u_lane5 (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (wr_hit),
    .addr  (macro_addr),
    .wdata (wr_word[383:320]),
    .rdata (word_raw[383:320])
  );

  tm_sram_data u_lane6 (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (wr_hit),
    .addr  (macro_addr),
    .wdata (wr_word[447:384]),
    .rdata (word_raw[447:384])
  );

  tm_sram_data u_lane7 (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (wr_hit),
    .addr  (macro_addr),
    .wdata (wr_word[511:448]),
    .rdata (word_raw[511:448])
  );

  tm_sram_data u_check (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (wr_hit),
    .addr  (macro_addr),
    .wdata (wr_word[575:512]),
    .rdata (word_raw[575:512])
  );

  tm_sram_link u_link (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (wr_hit),
    .addr  (macro_addr),
    .wdata (wr_link),
    .rdata (link_raw)
  );

  // read registers, loaded at the end of the access cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= rd_hit;
    end
  end

  tm_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    word_q <= word_raw;
    link_q <= link_raw;
  end

endmodule
