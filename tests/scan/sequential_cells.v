// the kit's flops are UDP tables that update in the active region, so in a zero-delay netlist a flop behind a
// shallower clock buffer changes before a deeper one samples it. These models update with nonblocking assignments.

`define SCAN_FLOP(name) \
  module name (output reg QN, input D, input SE, input SI, input CLK); \
    always @(posedge CLK) QN <= ~(SE ? SI : D); \
  endmodule

`define FLOP(name) \
  module name (output reg QN, input D, input CLK); \
    always @(posedge CLK) QN <= ~D; \
  endmodule

`define RESET_FLOP(name) \
  module name (output reg QN, input D, input RESETN, input SETN, input CLK); \
    always @(posedge CLK or negedge RESETN or negedge SETN) \
      if (!RESETN) QN <= 1'b1; \
      else if (!SETN) QN <= 1'b0; \
      else QN <= ~D; \
  endmodule

`define CLOCK_GATE(name) \
  module name (output GCLK, input ENA, input SE, input CLK); \
    reg enable; \
    always @* if (!CLK) enable = ENA | SE; \
    assign GCLK = CLK & enable; \
  endmodule


`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`FLOP(DFFHQNx1_ASAP7_75t_R)
`FLOP(DFFHQNx2_ASAP7_75t_R)
`FLOP(DFFHQNx3_ASAP7_75t_R)
`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`FLOP(DFFHQNx1_ASAP7_75t_L)
`FLOP(DFFHQNx2_ASAP7_75t_L)
`FLOP(DFFHQNx3_ASAP7_75t_L)
`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_L)

`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)
`FLOP(DFFHQNx1_ASAP7_75t_SL)
`FLOP(DFFHQNx2_ASAP7_75t_SL)
`FLOP(DFFHQNx3_ASAP7_75t_SL)
`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)
