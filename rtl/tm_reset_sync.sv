module tm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic released_out
);

  logic stage1_q;
  logic stage2_q;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign released_out = stage2_q;

  logic func_mode;

  // the reset pin drives the tree directly in scan so that the tester controls it.
  // the bypass is built of kit cells because synthesis maps a plain mux with a
  // consensus term that lets the raw reset reach the tree in functional mode.
  INVx1_ASAP7_75t_R u_mode_inv (
    .A(scan_mode),
    .Y(func_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(rst_n_in),
    .B1(func_mode),
    .B2(stage2_q),
    .Y(rst_n_out)
  );

endmodule
