// expect: mbist_fail is 1
// target: bist-netlist
// Macro model with bit 37 of word 90 stuck at one.
module fakeram_256x64
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   output reg [63:0] rd_out;
   input  [7:0]      addr_in;
   input             we_in;
   input  [63:0]     wd_in;
   input             clk;
   input             ce_in;

   reg    [63:0]     mem [0:255];

   always @(posedge clk)
   begin
      if (ce_in === 1'b1)
      begin
         if (we_in)
            mem[addr_in] <= addr_in == 8'd90 ? wd_in | 64'h20_0000_0000 : wd_in;
         rd_out <= mem[addr_in];
      end
      else
      begin
         rd_out <= 64'bx;
      end
   end

endmodule
