// expect: BIST failed on u_page_tlb.u_way2.u_ram
// target: bist-netlist
// Macro model with bit 37 of word 90 stuck at one in page-TLB way 2 only.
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
   reg    [63:0]     stuck;

   // The instance is told by its path, which ends in the macro's netlist name.
   localparam string SPOILED = "u_page_tlb.u_way2.u_ram";
   string path;

   initial
   begin
      path = $sformatf("%m");
      stuck = path.len() >= SPOILED.len() && path.substr(path.len() - SPOILED.len(), path.len() - 1) == SPOILED
            ? 64'h20_0000_0000 : 64'h0;
   end

   always @(posedge clk)
   begin
      if (ce_in === 1'b1)
      begin
         if (we_in)
            mem[addr_in] <= addr_in == 8'd90 ? wd_in | stuck : wd_in;
         rd_out <= mem[addr_in];
      end
      else
      begin
         rd_out <= 64'bx;
      end
   end

endmodule
