`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int FABRIC_CHAIN = 15;
  localparam int MAX_STEPS = 65536;
  localparam int PATTERNS = 4;
  localparam int SLACK = 8;

  // hclk runs at another period, so that a flop on the wrong clock breaks its chain
  localparam real CLK_HALF_NS = 5.0;
  localparam real HCLK_HALF_NS = 6.5;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire         credit_valid;
  wire  [6:0]  credit_client;
  wire         credit_init;
  wire         resp_valid;
  wire         resp_none;
  wire         resp_error;
  wire  [6:0]  resp_client;
  wire         resp_sop;
  wire         resp_eop;
  wire  [5:0]  resp_empty;
  wire  [511:0] resp_data;
  wire         resp_init;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;

  suriname_tm dut (
    .clk(clk),
    .rst_n(1'b1),
    .cell_valid(1'b0),
    .cell_data('0),
    .cell_client('0),
    .cell_sop(1'b0),
    .cell_eop(1'b0),
    .cell_empty('0),
    .credit_valid(credit_valid),
    .credit_client(credit_client),
    .credit_init(credit_init),
    .slot_valid(1'b0),
    .slot_id('0),
    .slot_calendar(1'b0),
    .resp_valid(resp_valid),
    .resp_none(resp_none),
    .resp_error(resp_error),
    .resp_client(resp_client),
    .resp_sop(resp_sop),
    .resp_eop(resp_eop),
    .resp_empty(resp_empty),
    .resp_data(resp_data),
    .resp_init(resp_init),
    .hclk(hclk),
    .hresetn(1'b1),
    .hsel(1'b0),
    .haddr('0),
    .htrans('0),
    .hwrite(1'b0),
    .hsize('0),
    .hburst('0),
    .hprot('0),
    .hmastlock(1'b0),
    .hready(1'b1),
    .hwdata('0),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;
  always #(HCLK_HALF_NS) hclk = ~hclk;

  int length [CHAINS];
  bit inverted [CHAINS];
  int steps [CHAINS];
  bit driven [CHAINS][MAX_STEPS];
  int step [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  bit core_done = 1'b0;
  bit fabric_done = 1'b0;

  // zeros, ones, alternating and random, each long enough to refill the chain
  function automatic bit pattern_bit(int chain, int at);
    int segment = at / (length[chain] + SLACK);
    case (segment)
      0: return 1'b0;
      1: return 1'b1;
      2: return at[0];
      default: return 1'($urandom);
    endcase
  endfunction

  // sample scan_out before driving scan_in, so that the bit driven at step n leaves at step n + length
  function automatic void shift(int chain);
    int at = step[chain];
    if (at >= length[chain]) begin
      checked[chain]++;
      if (scan_out[chain] !== (driven[chain][at - length[chain]] ^ inverted[chain])) begin
        if (errors[chain] == 0) first_error[chain] = at;
        errors[chain]++;
      end
    end
    driven[chain][at] = pattern_bit(chain, at);
    scan_in[chain] = driven[chain][at];
    step[chain] = at + 1;
  endfunction

  always @(negedge clk) begin
    if (!core_done && steps[0] > 0) begin
      for (int chain = 0; chain < FABRIC_CHAIN; chain++) begin
        if (step[chain] < steps[chain]) shift(chain);
      end
      core_done = 1'b1;
      for (int chain = 0; chain < FABRIC_CHAIN; chain++) begin
        if (step[chain] < steps[chain]) core_done = 1'b0;
      end
    end
  end

  always @(negedge hclk) begin
    if (!fabric_done && steps[FABRIC_CHAIN] > 0) begin
      shift(FABRIC_CHAIN);
      fabric_done = step[FABRIC_CHAIN] >= steps[FABRIC_CHAIN];
    end
  end

  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int inversion;
    int failed = 0;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d", chain, flops, inversion) != 3 || chain != line) begin
        $fatal(1, "line %0d of %s is not a chain", line + 1, path);
      end
      length[chain] = flops;
      inverted[chain] = inversion[0];
      steps[chain] = PATTERNS * (flops + SLACK) + flops;
      if (flops < 1 || steps[chain] > MAX_STEPS) $fatal(1, "chain %0d has %0d flops", chain, flops);
    end
    $fclose(file);

    wait (core_done && fabric_done);

    for (int index = 0; index < CHAINS; index++) begin
      $display("chain %2d  %5d flops  %s  %6d bits checked  %0d wrong%s", index, length[index],
               inverted[index] ? "inverting    " : "not inverting", checked[index], errors[index],
               errors[index] ? $sformatf(", first at step %0d", first_error[index]) : "");
      if (errors[index] != 0 || checked[index] != steps[index] - length[index]) failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS");
    $finish;
  end

  initial begin
    #(2.0 * HCLK_HALF_NS * (MAX_STEPS + 100));
    $fatal(1, "watchdog");
  end

endmodule
