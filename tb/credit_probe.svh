// RTL builds with BENCH_PROBES: the credit block's running excess, and the spacing of quota
// checks that the register file's check relies on

  int probe_since_write = 1000;
  int probe_since_client [NUM_CLIENTS];

  initial begin
    foreach (probe_since_client[c]) probe_since_client[c] = 1000;
  end

  // the excess equals the sum of the negative parts of every slack, except in the cycle after
  // a quota write, when the written client's part is still the old one
  always @(posedge clk) begin
    if (!core_reset_sampled && dut.core_rst_n && !dut.u_credits.pending_valid) begin
      int sum;
      sum = 0;
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        if (dut.u_credits.current[c] < 0) sum -= dut.u_credits.current[c];
      end
      if (sum != int'(dut.u_credits.excess)) begin
        fail($sformatf("credit excess %0d, slacks give %0d", dut.u_credits.excess, sum));
      end
    end
  end

  // a credit reaches a client at or above its quota only in the cycles right after a write of
  // that client's quota, and a quota check comes long after the last quota write
  always @(posedge clk) begin
    if (!core_reset_sampled && dut.core_rst_n) begin
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        if (dut.u_credits.in_flight[c] && dut.u_credits.current[c] <= 0 && probe_since_client[c] > 3) begin
          fail($sformatf("credit to client %0d with slack %0d, %0d cycles after its quota write",
                         c, dut.u_credits.current[c], probe_since_client[c]));
        end
      end
      if (dut.u_regs.quota_write && probe_since_write < 4) begin
        fail($sformatf("quota check %0d cycles after a quota write", probe_since_write));
      end
    end
    probe_since_write = dut.u_credits.quota_wr_en ? 1 : probe_since_write + 1;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      probe_since_client[c] = dut.u_credits.quota_wr_en && dut.u_credits.quota_wr_client == 7'(c)
                              ? 1 : probe_since_client[c] + 1;
    end
  end
