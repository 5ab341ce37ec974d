// Simulation model of the fakeram_256x64 macro with a plain write.
module fakeram_256x64
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 64;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;

   output reg [BITS-1:0]    rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];

   integer j;

   always @(posedge clk)
   begin
      if (ce_in === 1'b1)
      begin
         // unknown control corrupts the whole array
         if ((^we_in === 1'bx) || (^addr_in === 1'bx))
         begin
            for (j = 0; j < WORD_DEPTH; j = j + 1)
               mem[j] <= {BITS{1'bx}};
            rd_out <= {BITS{1'bx}};
         end
         else
         begin
            if (we_in)
               mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
         end
      end
      else if (ce_in === 1'b0)
      begin
         rd_out <= {BITS{1'bx}};
      end
      else
      begin
         // unknown enable: any word may have been written
         for (j = 0; j < WORD_DEPTH; j = j + 1)
            mem[j] <= {BITS{1'bx}};
         rd_out <= {BITS{1'bx}};
      end
   end

   // FAULT INJECTION
   task flip_bit(input [ADDR_WIDTH-1:0] address, input [5:0] position);
      mem[address][position] <= ~mem[address][position];
   endtask

`ifndef SYNTHESIS
   // +fakeram_flip=TIME_NS:BIT:FIRST:LAST:PATH flips BIT of words FIRST to LAST at TIME_NS in
   // every instance whose path contains PATH. The path test works on the RTL and on a netlist,
   // where the instance name is one escaped identifier.
   string flip_text;
   string flip_path;
   string instance_path;
   integer flip_ns;
   integer flip_position;
   integer flip_first;
   integer flip_last;
   integer flip_word;
   integer flip_index;
   reg flip_here;

   initial
   begin
      if ($value$plusargs("fakeram_flip=%s", flip_text))
      begin
         if ($sscanf(flip_text, "%d:%d:%d:%d:%s", flip_ns, flip_position, flip_first, flip_last, flip_path) != 5)
            $error("fakeram_256x64: cannot read +fakeram_flip=%s", flip_text);
         instance_path = $sformatf("%m");
         flip_here = 1'b0;
         for (flip_index = 0; flip_index + flip_path.len() <= instance_path.len(); flip_index = flip_index + 1)
            if (instance_path.substr(flip_index, flip_index + flip_path.len() - 1) == flip_path)
               flip_here = 1'b1;
         if (flip_here)
         begin
            #(flip_ns);
            for (flip_word = flip_first; flip_word <= flip_last; flip_word = flip_word + 1)
               flip_bit(flip_word[ADDR_WIDTH-1:0], flip_position[5:0]);
         end
      end
   end
`endif

endmodule
