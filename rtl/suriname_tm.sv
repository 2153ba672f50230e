module suriname_tm #(
  parameter int NUM_CLIENTS = 80
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cell_valid,
  input  logic [511:0] cell_data,
  input  logic [6:0]   cell_client,
  input  logic         cell_sop,
  input  logic         cell_eop,
  input  logic [5:0]   cell_empty,
  output logic         credit_valid,
  output logic [6:0]   credit_client,
  output logic         credit_init,

  input  logic         slot_valid,
  input  logic [6:0]   slot_id,
  input  logic         slot_calendar,
  output logic         resp_valid,
  output logic         resp_none,
  output logic         resp_error,
  output logic [6:0]   resp_client,
  output logic         resp_sop,
  output logic         resp_eop,
  output logic [5:0]   resp_empty,
  output logic [511:0] resp_data,
  output logic         resp_init,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  // the chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic                 core_rst_n;
  logic                 bridge_rst_n;
  logic                 west_rst_n;
  logic                 east_rst_n;
  logic                 core_released;

  logic                 in_valid;
  logic [6:0]           in_client;
  logic                 in_sop;
  logic                 in_eop;
  logic [5:0]           in_empty;
  logic [575:0]         wr_word;

  logic                 has_credit;
  logic                 take_request;
  logic [6:0]           e2_client;
  logic [9:0]           enq_tail;
  logic [9:0]           enq_a;
  logic [9:0]           enq_b;
  logic                 enq_en;
  logic                 enq_empty;
  logic [9:0]           enq_cell;
  logic [9:0]           enq_kept;
  logic [9:0]           enq_fresh;
  logic [3:0][9:0]      fresh_cell;
  logic [3:0]           fresh_ok;
  logic                 alloc_en;
  logic [1:0]           alloc_bank;
  logic                 sel_wr_en;
  logic [9:0]           sel_wr_cell;
  logic                 sel_wr_value;
  logic [3:0]           wr_hit;
  logic [3:0][7:0]      wr_row;
  logic [3:0][31:0]     wr_link;
  logic                 no_buffer;

  logic                 pin_valid;
  logic [6:0]           pin_id;
  logic                 pin_calendar;
  logic                 lk_valid;
  logic [6:0]           lk_client;
  logic                 lk_bad;
  logic                 lk_bad_slot;
  logic [6:0]           deq_client;
  logic                 deq_request;
  logic [10:0]          deq_count;
  logic [9:0]           deq_head;
  logic [NUM_CLIENTS-1:0] claim_hits;
  logic                 wb_en;
  logic [6:0]           wb_client;
  logic [9:0]           wb_head;
  logic [3:0]           read_hit;
  logic [7:0]           read_row;
  logic [3:0][31:0]     link_raw;
  logic                 free_en;
  logic [9:0]           free_cell;
  logic                 d5_valid;
  logic                 d5_none;
  logic [6:0]           d5_client;
  logic [1:0]           d5_bank;

  logic [3:0][575:0]    bank_word;
  logic [3:0][31:0]     bank_link;

  logic                 acc_start;
  logic                 acc_write;
  logic [11:2]          acc_addr;
  logic [31:0]          acc_wdata;
  logic                 acc_busy;
  logic                 acc_done;
  logic                 acc_error;
  logic [31:0]          acc_rdata;
  logic                 reg_valid;
  logic                 reg_write;
  logic [11:2]          reg_addr;
  logic [31:0]          reg_wdata;
  logic                 reg_done;
  logic                 reg_error;
  logic [31:0]          reg_rdata;

  logic                 cal_wr_en;
  logic                 cal_wr_table;
  logic [6:0]           cal_wr_slot;
  logic [6:0]           cal_wr_client;
  logic                 cal_rd_table;
  logic [6:0]           cal_rd_slot;
  logic [6:0]           cal_rd_client;
  logic                 quota_wr_en;
  logic [6:0]           quota_wr_client;
  logic [9:0]           quota_wr_value;
  logic [6:0]           rd_client;
  logic [9:0]           quota_rd_value;
  logic [10:0]          held_rd_value;
  logic [10:0]          count_rd_value;
  logic [10:0]          total_value;
  logic [10:0]          excess_value;
  logic signed [11:0]   slack_rd_value;
  logic                 ev_drop_bad_client;
  logic                 ev_drop_no_credit;
  logic                 ev_drop_no_buffer;
  logic [3:0]           ecc_corrected;
  logic [3:0]           ecc_uncorrectable;
  logic                 inj_armed;
  logic                 inj_double;
  logic [2:0]           inj_lane;
  logic                 inj_taken;

  // resets
  tm_reset_sync u_core_reset_sync (
    .clk          (clk),
    .rst_n_in     (rst_n),
    .scan_mode    (scan_mode),
    .rst_n_out    (core_rst_n),
    .released_out (core_released)
  );

  // the hclk copy feeds no other copy
  /* verilator lint_off PINCONNECTEMPTY */
  tm_reset_sync u_bridge_reset_sync (
    .clk          (hclk),
    .rst_n_in     (rst_n),
    .scan_mode    (scan_mode),
    .rst_n_out    (bridge_rst_n),
    .released_out ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the init outputs take their own copies of the core reset, placed at the west and east
  // edges, because the core copy's tree reaches every register and is too slow for the port
  // budgets. the copies are registered from the core copy's synchronized release, so that the
  // release of rst_n is sampled once and the init outputs fall one edge after the core copy
  // releases, never before it
  tm_reset_copy u_west_reset_sync (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .released_in (core_released),
    .scan_mode   (scan_mode),
    .rst_n_out   (west_rst_n)
  );

  tm_reset_copy u_east_reset_sync (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .released_in (core_released),
    .scan_mode   (scan_mode),
    .rst_n_out   (east_rst_n)
  );

  assign credit_init = !west_rst_n;
  assign resp_init = !east_rst_n;
  assign scan_out = '0;

  // west: cells in, credits out
  tm_ingress u_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cell_valid  (cell_valid),
    .cell_data   (cell_data),
    .cell_client (cell_client),
    .cell_sop    (cell_sop),
    .cell_eop    (cell_eop),
    .cell_empty  (cell_empty),
    .inj_armed   (inj_armed),
    .inj_double  (inj_double),
    .inj_lane    (inj_lane),
    .inj_taken   (inj_taken),
    .in_valid    (in_valid),
    .in_client   (in_client),
    .in_sop      (in_sop),
    .in_eop      (in_eop),
    .in_empty    (in_empty),
    .wr_word     (wr_word)
  );

  tm_credits #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_credits (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .quota_wr_en     (quota_wr_en),
    .quota_wr_client (quota_wr_client),
    .quota_wr_value  (quota_wr_value),
    .rd_client       (rd_client),
    .quota_rd_value  (quota_rd_value),
    .held_rd_value   (held_rd_value),
    .total_value     (total_value),
    .excess_value    (excess_value),
    .slack_rd_value  (slack_rd_value),
    .take_client     (in_client),
    .take_request    (take_request),
    .has_credit      (has_credit),
    .claim_hits      (claim_hits),
    .nobuf_en        (no_buffer),
    .nobuf_client    (e2_client),
    .free_en         (free_en),
    .credit_valid    (credit_valid),
    .credit_client   (credit_client)
  );

  tm_enqueue #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_enqueue (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .in_valid           (in_valid),
    .in_client          (in_client),
    .in_sop             (in_sop),
    .in_eop             (in_eop),
    .in_empty           (in_empty),
    .take_request       (take_request),
    .has_credit         (has_credit),
    .e2_client          (e2_client),
    .enq_tail           (enq_tail),
    .enq_a              (enq_a),
    .enq_b              (enq_b),
    .enq_en             (enq_en),
    .enq_empty          (enq_empty),
    .enq_cell           (enq_cell),
    .enq_kept           (enq_kept),
    .enq_fresh          (enq_fresh),
    .read_hit           (read_hit),
    .fresh_cell         (fresh_cell),
    .fresh_ok           (fresh_ok),
    .alloc_en           (alloc_en),
    .alloc_bank         (alloc_bank),
    .sel_wr_en          (sel_wr_en),
    .sel_wr_cell        (sel_wr_cell),
    .sel_wr_value       (sel_wr_value),
    .wr_hit             (wr_hit),
    .wr_row             (wr_row),
    .wr_link            (wr_link),
    .no_buffer          (no_buffer),
    .ev_drop_bad_client (ev_drop_bad_client),
    .ev_drop_no_credit  (ev_drop_no_credit),
    .ev_drop_no_buffer  (ev_drop_no_buffer)
  );

  // queue tables
  tm_descriptors #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_descriptors (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .deq_client     (deq_client),
    .deq_request    (deq_request),
    .deq_count      (deq_count),
    .deq_head       (deq_head),
    .claim_hits     (claim_hits),
    .enq_client     (e2_client),
    .enq_tail       (enq_tail),
    .enq_a          (enq_a),
    .enq_b          (enq_b),
    .enq_en         (enq_en),
    .enq_empty      (enq_empty),
    .enq_cell       (enq_cell),
    .enq_kept       (enq_kept),
    .enq_fresh      (enq_fresh),
    .wb_en          (wb_en),
    .wb_client      (wb_client),
    .wb_head        (wb_head),
    .rd_client      (rd_client),
    .count_rd_value (count_rd_value)
  );

  tm_free_map #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_free_map (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .alloc_en   (alloc_en),
    .alloc_bank (alloc_bank),
    .free_en    (free_en),
    .free_cell  (free_cell),
    .fresh_cell (fresh_cell),
    .fresh_ok   (fresh_ok)
  );

  // east: slot requests in, cells out
  tm_dequeue u_dequeue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .slot_valid    (slot_valid),
    .slot_id       (slot_id),
    .slot_calendar (slot_calendar),
    .pin_valid     (pin_valid),
    .pin_id        (pin_id),
    .pin_calendar  (pin_calendar),
    .lk_valid      (lk_valid),
    .lk_client     (lk_client),
    .lk_bad        (lk_bad),
    .deq_client    (deq_client),
    .deq_request   (deq_request),
    .deq_count     (deq_count),
    .deq_head      (deq_head),
    .wb_en         (wb_en),
    .wb_client     (wb_client),
    .wb_head       (wb_head),
    .sel_wr_en     (sel_wr_en),
    .sel_wr_cell   (sel_wr_cell),
    .sel_wr_value  (sel_wr_value),
    .read_hit      (read_hit),
    .read_row      (read_row),
    .link_raw      (link_raw),
    .free_en       (free_en),
    .free_cell     (free_cell),
    .d5_valid      (d5_valid),
    .d5_none       (d5_none),
    .d5_client     (d5_client),
    .d5_bank       (d5_bank)
  );

  tm_calendar #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_calendar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .wr_en         (cal_wr_en),
    .wr_table      (cal_wr_table),
    .wr_slot       (cal_wr_slot),
    .wr_client     (cal_wr_client),
    .rd_table      (cal_rd_table),
    .rd_slot       (cal_rd_slot),
    .rd_client     (cal_rd_client),
    .slot_valid    (pin_valid),
    .slot_id       (pin_id),
    .slot_calendar (pin_calendar),
    .lk_valid      (lk_valid),
    .lk_client     (lk_client),
    .lk_bad        (lk_bad),
    .lk_bad_slot   (lk_bad_slot)
  );

  // cell storage
  tm_bank u_bank0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .rd_hit   (read_hit[0]),
    .rd_row   (read_row),
    .wr_hit   (wr_hit[0]),
    .wr_row   (wr_row[0]),
    .wr_word  (wr_word),
    .wr_link  (wr_link[0]),
    .word_q   (bank_word[0]),
    .link_q   (bank_link[0]),
    .link_raw (link_raw[0])
  );

  tm_bank u_bank1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .rd_hit   (read_hit[1]),
    .rd_row   (read_row),
    .wr_hit   (wr_hit[1]),
    .wr_row   (wr_row[1]),
    .wr_word  (wr_word),
    .wr_link  (wr_link[1]),
    .word_q   (bank_word[1]),
    .link_q   (bank_link[1]),
    .link_raw (link_raw[1])
  );

  tm_bank u_bank2 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .rd_hit   (read_hit[2]),
    .rd_row   (read_row),
    .wr_hit   (wr_hit[2]),
    .wr_row   (wr_row[2]),
    .wr_word  (wr_word),
    .wr_link  (wr_link[2]),
    .word_q   (bank_word[2]),
    .link_q   (bank_link[2]),
    .link_raw (link_raw[2])
  );

  tm_bank u_bank3 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .rd_hit   (read_hit[3]),
    .rd_row   (read_row),
    .wr_hit   (wr_hit[3]),
    .wr_row   (wr_row[3]),
    .wr_word  (wr_word),
    .wr_link  (wr_link[3]),
    .word_q   (bank_word[3]),
    .link_q   (bank_link[3]),
    .link_raw (link_raw[3])
  );

  tm_egress u_egress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bank0_word        (bank_word[0]),
    .bank1_word        (bank_word[1]),
    .bank2_word        (bank_word[2]),
    .bank3_word        (bank_word[3]),
    .bank0_link        (bank_link[0]),
    .bank1_link        (bank_link[1]),
    .bank2_link        (bank_link[2]),
    .bank3_link        (bank_link[3]),
    .d5_valid          (d5_valid),
    .d5_none           (d5_none),
    .d5_client         (d5_client),
    .d5_bank           (d5_bank),
    .resp_valid        (resp_valid),
    .resp_none         (resp_none),
    .resp_error        (resp_error),
    .resp_client       (resp_client),
    .resp_sop          (resp_sop),
    .resp_eop          (resp_eop),
    .resp_empty        (resp_empty),
    .resp_data         (resp_data),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  // register side
  tm_regs #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .reg_valid            (reg_valid),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_done             (reg_done),
    .reg_error            (reg_error),
    .reg_rdata            (reg_rdata),
    .cal_wr_en            (cal_wr_en),
    .cal_wr_table         (cal_wr_table),
    .cal_wr_slot          (cal_wr_slot),
    .cal_wr_client        (cal_wr_client),
    .cal_rd_table         (cal_rd_table),
    .cal_rd_slot          (cal_rd_slot),
    .cal_rd_client        (cal_rd_client),
    .quota_wr_en          (quota_wr_en),
    .quota_wr_client      (quota_wr_client),
    .quota_wr_value       (quota_wr_value),
    .rd_client            (rd_client),
    .quota_rd_value       (quota_rd_value),
    .held_rd_value        (held_rd_value),
    .count_rd_value       (count_rd_value),
    .total_value          (total_value),
    .excess_value         (excess_value),
    .slack_rd_value       (slack_rd_value),
    .ev_drop_bad_client   (ev_drop_bad_client),
    .ev_drop_no_credit    (ev_drop_no_credit),
    .ev_drop_no_buffer    (ev_drop_no_buffer),
    .ev_bad_slot          (lk_bad_slot),
    .ev_ecc_corrected     (ecc_corrected),
    .ev_ecc_uncorrectable (ecc_uncorrectable),
    .inj_armed            (inj_armed),
    .inj_double           (inj_double),
    .inj_lane             (inj_lane),
    .inj_taken            (inj_taken)
  );

  tm_ahb_slave #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_ahb_slave (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .bridge_rst_n (bridge_rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hready       (hready),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .acc_start    (acc_start),
    .acc_write    (acc_write),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata),
    .acc_busy     (acc_busy),
    .acc_done     (acc_done),
    .acc_error    (acc_error),
    .acc_rdata    (acc_rdata)
  );

  tm_ahb_bridge u_ahb_bridge (
    .hclk         (hclk),
    .bridge_rst_n (bridge_rst_n),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .acc_start    (acc_start),
    .acc_write    (acc_write),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata),
    .acc_busy     (acc_busy),
    .acc_done     (acc_done),
    .acc_error    (acc_error),
    .acc_rdata    (acc_rdata),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_done     (reg_done),
    .reg_error    (reg_error),
    .reg_rdata    (reg_rdata)
  );

endmodule
