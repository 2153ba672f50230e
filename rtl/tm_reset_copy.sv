module tm_reset_copy (
  input  logic clk,
  input  logic rst_n_in,
  input  logic released_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic copy_q;

  // a stage behind a synchronizer's output: asserts with rst_n, and releases one edge after that
  // synchronizer, never before it
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      copy_q <= 1'b0;
    end else begin
      copy_q <= released_in;
    end
  end

  logic func_mode;

  // scan bypass of kit cells, for the same reason as in tm_reset_sync
  INVx1_ASAP7_75t_R u_mode_inv (
    .A(scan_mode),
    .Y(func_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(rst_n_in),
    .B1(func_mode),
    .B2(copy_q),
    .Y(rst_n_out)
  );

endmodule
