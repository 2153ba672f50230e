module tm_regs #(
  parameter int NUM_CLIENTS = 80
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:2] reg_addr,
  // no register has fields above bit 10
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_done,
  output logic        reg_error,
  output logic [31:0] reg_rdata,
  output logic        cal_wr_en,
  output logic        cal_wr_table,
  output logic [6:0]  cal_wr_slot,
  output logic [6:0]  cal_wr_client,
  output logic        cal_rd_table,
  output logic [6:0]  cal_rd_slot,
  input  logic [6:0]  cal_rd_client,
  output logic        quota_wr_en,
  output logic [6:0]  quota_wr_client,
  output logic [9:0]  quota_wr_value,
  output logic [6:0]  rd_client,
  input  logic [9:0]  quota_rd_value,
  input  logic [10:0] held_rd_value,
  input  logic [10:0] count_rd_value,
  input  logic [10:0] total_value,
  input  logic [10:0] excess_value,
  input  logic signed [11:0] slack_rd_value,
  input  logic        ev_drop_bad_client,
  input  logic        ev_drop_no_credit,
  input  logic        ev_drop_no_buffer,
  input  logic        ev_bad_slot,
  input  logic [3:0]  ev_ecc_corrected,
  input  logic [3:0]  ev_ecc_uncorrectable,
  output logic        inj_armed,
  output logic        inj_double,
  output logic [2:0]  inj_lane,
  input  logic        inj_taken
);

  localparam int COUNTERS = 12;
  localparam int CREDIT_CAP = 1024 - 2 * NUM_CLIENTS - 256;

  logic [2:0]  group;
  logic        table_select;
  logic [6:0]  index;
  logic        access_valid;
  logic        access_write;
  logic [2:0]  access_group;
  logic [4:0]  access_index;
  logic [6:0]  access_wdata;
  logic        quota_wr_high;
  logic [9:0]  quota_sum;
  logic [10:0] sum_after;
  logic signed [12:0] own_excess;
  logic signed [12:0] reserved_after;
  logic        quota_write;
  logic        quota_refused;
  logic        counter_write;
  logic        status_write;
  logic        inject_write;
  logic [COUNTERS-1:0] events;
  logic [15:0] counts [COUNTERS];
  logic [3:0]  status;
  logic [31:0] read_value;

  // cycle k: access from the bridge
  assign group = reg_addr[11:9];

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      table_select <= reg_addr[9];
      index <= reg_addr[8:2];
      cal_wr_client <= reg_wdata[6:0];
      quota_wr_value <= reg_wdata[9:0];
      quota_wr_high <= reg_wdata[10];
      access_write <= reg_write;
      access_group <= group;
      access_index <= reg_addr[6:2];
      access_wdata <= reg_wdata[6:0];
    end
  end

  // the calendar and the client tables read combinationally from these indices
  assign cal_wr_table = table_select;
  assign cal_wr_slot = index;
  assign quota_wr_client = index;
  assign cal_rd_table = table_select;
  assign cal_rd_slot = index;
  assign rd_client = index;

  // cycle k + 1: calendar write strobe, read sample and quota check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      cal_wr_en <= 1'b0;
    end else begin
      access_valid <= reg_valid;
      cal_wr_en <= reg_valid && reg_write && (group == 3'd0 || group == 3'd1);
    end
  end

  // a quota write is refused when the new quota and, for every other client, the larger of
  // its quota and what it holds would add up to more than the credit cap. Quotas plus the
  // excess of every client, less the written client's quota and excess, give the other clients'
  // part. The sum holds the client's own quota, so taking that out cannot wrap.
  assign quota_write = access_valid && access_write && access_group == 3'd2;
  assign sum_after = 11'(quota_sum - quota_rd_value) + 11'(quota_wr_value);
  assign own_excess = slack_rd_value < 12'sd0 ? 13'(slack_rd_value) : 13'sd0;
  assign reserved_after = $signed({2'b00, sum_after}) + $signed({2'b00, excess_value}) + own_excess;
  assign quota_refused = quota_wr_high || reserved_after > $signed(13'(CREDIT_CAP));

  assign counter_write = access_valid && access_write && access_group == 3'd4;
  assign status_write = counter_write && access_index == 5'd16;
  assign inject_write = counter_write && access_index == 5'd17;

  always_comb begin
    read_value = '0;
    case (access_group)
      3'd0,
      3'd1: read_value[6:0] = cal_rd_client;
      3'd2: read_value[9:0] = quota_rd_value;
      3'd3: begin
        read_value[10:0] = count_rd_value;
        read_value[26:16] = held_rd_value;
      end
      3'd4: begin
        if (access_index < 5'(COUNTERS)) begin
          read_value[15:0] = counts[access_index[3:0]];
        end
        case (access_index)
          5'd16: read_value[3:0] = status;
          5'd17: read_value[6:0] = {inj_lane, 2'b00, inj_double, inj_armed};
          5'd18: begin
            read_value[7:0] = 8'(NUM_CLIENTS);
            read_value[25:16] = 10'(CREDIT_CAP);
          end
          5'd19: read_value[10:0] = total_value;
          default: ;
        endcase
      end
      default: ;
    endcase
  end

  // cycle k + 2: quota write strobe and answer, the read data held until the next access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quota_wr_en <= 1'b0;
      reg_done <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      quota_wr_en <= quota_write && !quota_refused;
      reg_done <= access_valid;
      reg_error <= quota_write && quota_refused;
      if (access_valid) begin
        reg_rdata <= access_write ? '0 : read_value;
      end
    end
  end

  // the sum follows the quota at the same edge, and the check's operands are unchanged since
  // cycle k + 1, so its sum is the new one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quota_sum <= '0;
    end else if (quota_wr_en) begin
      quota_sum <= sum_after[9:0];
    end
  end

  // saturating event counters, where an event in the clearing cycle still counts
  assign events = {ev_ecc_uncorrectable, ev_ecc_corrected, ev_bad_slot, ev_drop_no_buffer, ev_drop_no_credit, ev_drop_bad_client};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counts[i] <= '0;
      end else if (counter_write && access_index == 5'(i)) begin
        counts[i] <= 16'(events[i]);
      end else if (events[i] && counts[i] != 16'hFFFF) begin
        counts[i] <= counts[i] + 16'd1;
      end
    end
  end

  // sticky flags, cleared by writing 1 unless set again in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else if (status_write) begin
      status <= (status & ~access_wdata[3:0]) | ev_ecc_uncorrectable;
    end else begin
      status <= status | ev_ecc_uncorrectable;
    end
  end

  // a write of the injection register wins over an error taken in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_armed <= 1'b0;
      inj_double <= 1'b0;
      inj_lane <= '0;
    end else if (inject_write) begin
      inj_armed <= access_wdata[0];
      inj_double <= access_wdata[1];
      inj_lane <= access_wdata[6:4];
    end else if (inj_taken) begin
      inj_armed <= 1'b0;
    end
  end

endmodule
