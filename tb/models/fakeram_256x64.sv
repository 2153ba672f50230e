// testbench hook: a written word that matches an entry is stored with the entry's
// mask inverted, so that a test can put an error into any stored bit
package fakeram_faults;

  localparam int ENTRIES = 16;

  bit [63:0] word [ENTRIES] = '{default: '0};
  bit [63:0] mask [ENTRIES] = '{default: '0};

  function automatic logic [63:0] flips(input logic [63:0] value);
    logic [63:0] inverted;
    inverted = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (word[i] === value) begin
        inverted = inverted | mask[i];
      end
    end
    return inverted;
  endfunction

endpackage

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // a write replaces the word (the kit's model ORs it in) and rd_out holds
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in ^ fakeram_faults::flips(wd_in);
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
