`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.833;
  localparam real HCLK_PERIOD_NS = 2.5;

  // outputs are judged from the end of the shortest core reset allowed, two hclk cycles
  localparam real SETTLE_NS = 2.0 * HCLK_PERIOD_NS;
  localparam int RESET_CYCLES = 24;
  localparam int IDLE_CYCLES = 48;
  localparam int REPORTED = 10;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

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
  wire  [15:0] scan_out;

  suriname_tm dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .hresetn(hresetn),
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;

  bit judging = 1'b0;
  int core_samples = 0;
  int fabric_samples = 0;
  int faults = 0;

  task automatic fault(string port, string value, string clock);
    faults++;
    if (faults <= REPORTED) begin
      $display("%.3f ns: %s is %s at a %s edge, %s", $realtime, port, value, clock, rst_n ? "after the reset" : "in reset");
    end
  endtask

  // core outputs, sampled between clk edges
  always @(negedge clk) begin
    if (judging) begin
      core_samples++;
      if ($isunknown(credit_valid)) fault("credit_valid", $sformatf("%b", credit_valid), "clk");
      if ($isunknown(credit_client)) fault("credit_client", $sformatf("%b", credit_client), "clk");
      if ($isunknown(credit_init)) fault("credit_init", $sformatf("%b", credit_init), "clk");
      if ($isunknown(resp_valid)) fault("resp_valid", $sformatf("%b", resp_valid), "clk");
      if ($isunknown(resp_none)) fault("resp_none", $sformatf("%b", resp_none), "clk");
      if ($isunknown(resp_error)) fault("resp_error", $sformatf("%b", resp_error), "clk");
      if ($isunknown(resp_client)) fault("resp_client", $sformatf("%b", resp_client), "clk");
      if ($isunknown(resp_init)) fault("resp_init", $sformatf("%b", resp_init), "clk");

      // data outputs are 0 while nothing is valid
      if (credit_valid !== 1'b1 && credit_client !== '0) fault("credit_client", $sformatf("%b", credit_client), "clk");
      if (resp_valid !== 1'b1) begin
        if (resp_sop !== 1'b0) fault("resp_sop", $sformatf("%b", resp_sop), "clk");
        if (resp_eop !== 1'b0) fault("resp_eop", $sformatf("%b", resp_eop), "clk");
        if (resp_empty !== '0) fault("resp_empty", $sformatf("%b", resp_empty), "clk");
        if (resp_data !== '0) fault("resp_data", "not 0", "clk");
      end
    end
  end

  // fabric outputs, where hrdata stays 0 because no read is made
  always @(negedge hclk) begin
    if (judging) begin
      fabric_samples++;
      if ($isunknown(hreadyout)) fault("hreadyout", $sformatf("%b", hreadyout), "hclk");
      if ($isunknown(hresp)) fault("hresp", $sformatf("%b", hresp), "hclk");
      if (hrdata !== '0) fault("hrdata", $sformatf("%h", hrdata), "hclk");
    end
  end

  initial begin
    #(SETTLE_NS);
    judging = 1'b1;
  end

  // both resets from time 0 with both clocks running, released between edges of their own clock
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    @(negedge hclk);

    $display("reset %0d clk cycles, idle %0d clk cycles, %0d clk and %0d hclk samples from %.1f ns",
             RESET_CYCLES, IDLE_CYCLES, core_samples, fabric_samples, SETTLE_NS);
    if (faults != 0) begin
      $display("RESET-X FAIL: %0d unknown or non-zero output samples", faults);
      $error("outputs unknown after reset");
    end else begin
      $display("RESET-X PASS");
    end
    $finish;
  end

endmodule
