module suriname_tm (cell_valid,
    clk,
    credit_valid,
    resp_valid,
    slot_valid,
    test_out,
    cell_data);
 input cell_valid;
 input clk;
 output credit_valid;
 output resp_valid;
 input slot_valid;
 output test_out;
 input [0:0] cell_data;

endmodule
