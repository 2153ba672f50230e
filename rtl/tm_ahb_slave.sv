module tm_ahb_slave #(
  parameter int NUM_CLIENTS = 80
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        bridge_rst_n,
  input  logic        hsel,
  // the fabric decodes haddr[31:12] into hsel, and SEQ is taken like NONSEQ
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        acc_start,
  output logic        acc_write,
  output logic [11:2] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_busy,
  input  logic        acc_done,
  input  logic        acc_error,
  input  logic [31:0] acc_rdata
);

  localparam int CALENDAR_SLOTS = 80;

  typedef enum logic [2:0] {
    IDLE,
    START,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST,
    DONE
  } state_t;

  state_t state;

  logic       transfer;
  logic [2:0] group;
  logic [6:0] index;
  logic       calendar_hit;
  logic       quota_hit;
  logic       occupancy_hit;
  logic       counter_hit;
  logic       control_hit;
  logic       info_hit;
  logic       mapped;
  logic       read_only;
  logic       refused;

  // address phase
  assign transfer = hsel && hready && htrans[1];

  // decode of haddr[11:2]
  assign group = haddr[11:9];
  assign index = haddr[8:2];
  assign calendar_hit = (group == 3'd0 || group == 3'd1) && index < 7'(CALENDAR_SLOTS);
  assign quota_hit = group == 3'd2 && index < 7'(NUM_CLIENTS);
  assign occupancy_hit = group == 3'd3 && index < 7'(NUM_CLIENTS);
  assign counter_hit = group == 3'd4 && index < 7'd12;
  assign control_hit = group == 3'd4 && (index == 7'd16 || index == 7'd17);
  assign info_hit = group == 3'd4 && (index == 7'd18 || index == 7'd19);
  assign mapped = calendar_hit || quota_hit || occupancy_hit || counter_hit || control_hit || info_hit;
  assign read_only = occupancy_hit || info_hit;

  assign refused = !bridge_rst_n || hsize != 3'b010 || haddr[1:0] != 2'b00 || !mapped || (hwrite && read_only);

  // data phase
  always_ff @(posedge hclk) begin
    if (transfer && hreadyout) begin
      acc_write <= hwrite;
      acc_addr <= haddr[11:2];
    end
  end

  // hwdata is held by the master through the wait states, so it is passed on as it stands
  assign acc_wdata = hwdata;
  assign acc_start = state == START && !acc_busy && bridge_rst_n;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      case (state)
        START,
        WAIT: begin
          if (!bridge_rst_n) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (state == START && !acc_busy) begin
            state <= WAIT;
          end else if (state == WAIT && acc_done && acc_error) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (state == WAIT && acc_done) begin
            state <= DONE;
            hreadyout <= 1'b1;
            if (!acc_write) begin
              hrdata <= acc_rdata;
            end
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
          hreadyout <= 1'b1;
        end
        default: begin
          hrdata <= '0;
          hresp <= 1'b0;
          hreadyout <= !transfer;
          if (!transfer) begin
            state <= IDLE;
          end else if (refused) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else begin
            state <= START;
          end
        end
      endcase
    end
  end

endmodule
