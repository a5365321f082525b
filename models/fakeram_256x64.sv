// Behavioural model of the kit's fakeram_256x64 macro. A read in a write cycle returns the old word.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] words [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        words[addr_in] <= wd_in;
      end
      rd_out <= words[addr_in];
    end
  end

endmodule
