module tm_egress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [575:0] bank0_word,
  input  logic [575:0] bank1_word,
  input  logic [575:0] bank2_word,
  input  logic [575:0] bank3_word,
  input  logic [31:0]  bank0_link,
  input  logic [31:0]  bank1_link,
  input  logic [31:0]  bank2_link,
  input  logic [31:0]  bank3_link,

  input  logic         d5_valid,
  input  logic         d5_none,
  input  logic [6:0]   d5_client,
  input  logic [1:0]   d5_bank,

  output logic         resp_valid,
  output logic         resp_none,
  output logic         resp_error,
  output logic [6:0]   resp_client,
  output logic         resp_sop,
  output logic         resp_eop,
  output logic [5:0]   resp_empty,
  output logic [511:0] resp_data,

  output logic [3:0]   ecc_corrected,
  output logic [3:0]   ecc_uncorrectable
);

  logic [575:0] word_selected;
  // only the packet fields of the link word leave the block
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  link_selected;
  /* verilator lint_on UNUSEDSIGNAL */

  logic         s6_valid;
  logic         s6_none;
  logic [6:0]   s6_client;
  logic [1:0]   s6_bank;
  logic [575:0] s6_word;
  logic         s6_sop;
  logic         s6_eop;
  logic [5:0]   s6_empty;

  logic [511:0] lane_data;
  logic [7:0]   lane_corrected;
  logic [7:0]   lane_uncorrectable;
  logic         cell_present;
  logic         cell_corrected;
  logic         cell_uncorrectable;
  logic [3:0]   bank_hit;

  // bank gather. Banks 0 and 1 are merged first, west of the middle, so that one wire a bit crosses
  // to the east half, where the response is built. Synthesis regroups a plain four-way select as it
  // sees fit, and a grouping that keeps banks 0 and 1 apart takes both across the middle, which the
  // macro field's M6 cannot carry.
  (* keep *) logic [575:0] word_west;
  (* keep *) logic [31:0]  link_west;

  assign word_west = d5_bank[0] ? bank1_word : bank0_word;
  assign link_west = d5_bank[0] ? bank1_link : bank0_link;

  always_comb begin
    if (d5_bank[1]) begin
      word_selected = d5_bank[0] ? bank3_word : bank2_word;
      link_selected = d5_bank[0] ? bank3_link : bank2_link;
    end else begin
      word_selected = word_west;
      link_selected = link_west;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= d5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_none <= d5_none;
    s6_client <= d5_client;
    s6_bank <= d5_bank;
    s6_word <= word_selected;
    s6_sop <= link_selected[20];
    s6_eop <= link_selected[21];
    s6_empty <= link_selected[27:22];
  end

  // lane decoders
  for (genvar k = 0; k < 8; k++) begin : g_lane
    tm_ecc_decode u_decode (
      .data          (s6_word[64*k +: 64]),
      .check         (s6_word[512 + 8*k +: 8]),
      .data_out      (lane_data[64*k +: 64]),
      .corrected     (lane_corrected[k]),
      .uncorrectable (lane_uncorrectable[k])
    );
  end

  assign cell_present = s6_valid & ~s6_none;
  assign cell_uncorrectable = cell_present & (|lane_uncorrectable);
  assign cell_corrected = cell_present & (|lane_corrected) & ~(|lane_uncorrectable);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_hit[b] = s6_bank == 2'(b);
    end
  end

  // east port registers, all zero between responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    resp_none <= s6_valid & s6_none;
    resp_error <= cell_uncorrectable;
    resp_client <= s6_client & {7{s6_valid}};
    resp_sop <= cell_present & s6_sop;
    resp_eop <= cell_present & s6_eop;
    resp_empty <= s6_empty & {6{cell_present}};
    resp_data <= lane_data & {512{cell_present}};
    ecc_corrected <= bank_hit & {4{cell_corrected}};
    ecc_uncorrectable <= bank_hit & {4{cell_uncorrectable}};
  end

endmodule
