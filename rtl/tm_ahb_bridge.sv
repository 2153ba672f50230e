module tm_ahb_bridge (
  input  logic        hclk,
  input  logic        bridge_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acc_start,
  input  logic        acc_write,
  input  logic [11:2] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_busy,
  output logic        acc_done,
  output logic        acc_error,
  output logic [31:0] acc_rdata,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  logic        req_toggle;
  logic        write_hold;
  logic [11:2] addr_hold;
  logic [31:0] wdata_hold;
  logic        hold_load;
  logic        ack_synced;
  logic        ack_seen;
  logic        ack_arrived;

  logic        req_synced;
  logic        req_seen;
  logic        req_arrived;
  logic        ack_toggle;
  logic        rdata_load;
  logic [31:0] rdata_hold;
  logic        error_hold;

  // hclk half: request
  assign acc_busy = req_toggle != ack_seen;
  assign hold_load = acc_start && !acc_busy;

  always_ff @(posedge hclk) begin
    if (!bridge_rst_n) begin
      req_toggle <= 1'b0;
    end else if (hold_load) begin
      req_toggle <= !req_toggle;
    end
  end

  // the held words change only while the toggles agree, when the clk half is not reading them
  always_ff @(posedge hclk) begin
    if (hold_load) begin
      write_hold <= acc_write;
      addr_hold <= acc_addr;
      wdata_hold <= acc_wdata;
    end
  end

  // hclk half: acknowledge
  tm_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (bridge_rst_n),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  assign ack_arrived = ack_synced != ack_seen;

  always_ff @(posedge hclk) begin
    if (!bridge_rst_n) begin
      ack_seen <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      ack_seen <= ack_synced;
      acc_done <= ack_arrived;
    end
  end

  always_ff @(posedge hclk) begin
    if (ack_arrived) begin
      acc_rdata <= rdata_hold;
      acc_error <= error_hold;
    end
  end

  // clk half: request
  tm_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_synced)
  );

  assign req_arrived = req_synced != req_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      reg_valid <= 1'b0;
    end else begin
      req_seen <= req_synced;
      reg_valid <= req_arrived;
    end
  end

  always_ff @(posedge clk) begin
    if (req_arrived) begin
      reg_write <= write_hold;
      reg_addr <= addr_hold;
      reg_wdata <= wdata_hold;
    end
  end

  // clk half: acknowledge, taken only while an access is open
  assign rdata_load = reg_done && (ack_toggle != req_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (rdata_load) begin
      ack_toggle <= req_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (rdata_load) begin
      rdata_hold <= reg_rdata;
      error_hold <= reg_error;
    end
  end

endmodule
