`timescale 1ns/1ps

module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gated_clk;

  logic [7:0] count = '0;
  logic [7:0] sampled = '0;
  logic [7:0] sampled_expected = '0;
  int         gated_edges = 0;
  int         errors = 0;

  tm_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always #1 clk = ~clk;

  // a register on clk feeding one on the gated clock: the gated one must take the old value
  always @(posedge clk) begin
    count <= count + 8'd1;
  end

  always @(posedge gated_clk) begin
    sampled <= count;
    gated_edges++;
  end

  initial begin
    int seed;
    int expected_edges;
    logic open;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    expected_edges = 0;
    repeat (2) @(posedge clk);
    for (int n = 0; n < 2000; n++) begin
      @(negedge clk);
      #0.1;
      if (gated_clk !== 1'b0) begin
        errors++;
        $display("FAIL at %0t: gated clock high in the low phase", $time);
      end
      enable = $urandom_range(0, 1) == 1;
      scan_en = $urandom_range(0, 7) == 0;
      open = enable | scan_en;

      @(posedge clk);
      #0.1;
      if (open) begin
        expected_edges++;
        sampled_expected = count - 8'd1;
      end

      // changes in the high phase must neither cut nor add a pulse
      enable = $urandom_range(0, 1) == 1;
      scan_en = $urandom_range(0, 1) == 1;
      #0.5;
      if (gated_clk !== open || sampled !== sampled_expected || gated_edges != expected_edges) begin
        errors++;
        if (errors <= 10) begin
          $display("FAIL at %0t: gated %b sampled %0d edges %0d, want %b %0d %0d", $time, gated_clk, sampled, gated_edges, open, sampled_expected, expected_edges);
        end
      end
    end
    if (errors == 0 && expected_edges > 500) begin
      $display("UNIT PASS clock gate: %0d gated edges", expected_edges);
    end else begin
      $error("UNIT FAIL clock gate: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
