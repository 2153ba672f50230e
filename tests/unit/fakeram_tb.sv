`timescale 1ns/1ps

module fakeram_tb;

  logic        clk = 1'b0;
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [63:0] data_rd;
  logic [31:0] link_rd;

  logic [63:0] data_ref [256];
  logic [31:0] link_ref [256];
  logic [63:0] data_expected;
  logic [31:0] link_expected;
  logic        written [256];
  logic        check_read = 1'b0;
  int          errors = 0;
  int          reads = 0;
  int          holds = 0;

  fakeram_256x64 u_data (
    .rd_out  (data_rd),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram7_256x32 u_link (
    .rd_out  (link_rd),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[31:0]),
    .clk     (clk),
    .ce_in   (ce)
  );

  always #1 clk = ~clk;

  // one access per cycle, inputs changed away from the rising edge
  task automatic access(logic enable, logic write, logic [7:0] address, logic [63:0] value);
    @(negedge clk);
    ce = enable;
    we = write;
    addr = address;
    wdata = value;
    @(posedge clk);
    #0.5;
    if (enable && !write) begin
      check_read = written[address];
      data_expected = data_ref[address];
      link_expected = link_ref[address];
      reads++;
    end else if (check_read) begin
      holds++;
    end
    if (enable && write) begin
      data_ref[address] = value;
      link_ref[address] = value[31:0];
      written[address] = 1'b1;
    end
    if (check_read && (data_rd !== data_expected || link_rd !== link_expected)) begin
      errors++;
      if (errors <= 10) begin
        $display("FAIL at %0t: addr %h ce %b we %b gave %h %h, want %h %h", $time, address, enable, write, data_rd, link_rd, data_expected, link_expected);
      end
    end
  endtask

  initial begin
    int seed;
    logic [63:0] value;
    logic [7:0]  address;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int a = 0; a < 256; a++) begin
      written[a] = 1'b0;
    end

    // every word set to ones, then overwritten: a write that ORs shows here
    for (int a = 0; a < 256; a++) begin
      access(1'b1, 1'b1, 8'(a), '1);
    end
    for (int a = 0; a < 256; a++) begin
      value = {$urandom(), $urandom()};
      access(1'b1, 1'b1, 8'(a), value);
    end
    for (int a = 0; a < 256; a++) begin
      access(1'b1, 1'b0, 8'(a), {$urandom(), $urandom()});
    end

    // read, then idle and write cycles, during which rd_out holds
    access(1'b1, 1'b0, 8'h5A, '0);
    access(1'b0, 1'b0, 8'h00, '1);
    access(1'b0, 1'b1, 8'h01, '1);
    access(1'b1, 1'b1, 8'h5A, 64'h0123_4567_89AB_CDEF);
    access(1'b0, 1'b0, 8'h5A, '1);
    access(1'b1, 1'b0, 8'h5A, '0);

    // write with ce low changes nothing
    access(1'b0, 1'b1, 8'h33, '0);
    access(1'b1, 1'b0, 8'h33, '0);

    // random traffic, reads straight after writes of the same word included
    for (int n = 0; n < 4000; n++) begin
      address = 8'($urandom_range(0, 15));
      value = {$urandom(), $urandom()};
      access($urandom_range(0, 3) != 0, $urandom_range(0, 1) == 1, address, value);
    end

    if (errors == 0 && reads > 1000 && holds > 1000) begin
      $display("UNIT PASS fakeram: %0d reads, %0d held cycles", reads, holds);
    end else begin
      $error("UNIT FAIL fakeram: %0d mismatches, %0d reads, %0d held cycles", errors, reads, holds);
    end
    $finish;
  end

endmodule
