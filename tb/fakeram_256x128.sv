// fakeram_256x128 behavioural model

module fakeram_256x128 #(
  parameter BITS               = 128,
  parameter WORD_DEPTH         = 256,
  parameter ADDR_WIDTH         = 8,
  parameter corrupt_mem_on_X_p = 1
) (
  output reg [BITS-1:0]       rd_out,
  input      [ADDR_WIDTH-1:0] addr_in,
  input                       we_in,
  input      [BITS-1:0]       wd_in,
  input                       clk,
  input                       ce_in
);

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer word;

  // With +fakeram_fault, writing the last BIST background (64 zeros, then 64 ones) to word 0 sets
  // bit 5 of the top word. March C- then sees it only in the last read of a run.
  reg  fault_on;
  wire fault_write = fault_on && addr_in == 0 && wd_in == {{(BITS/2){1'b1}}, {(BITS/2){1'b0}}};

  initial fault_on = $test$plusargs("fakeram_fault");

  // A write replaces the word, where the kit's model ORs it in. A read during a write returns
  // the old word, and an idle clocked cycle leaves rd_out unknown, both as in the kit's model.
  always @(posedge clk) begin
    if (ce_in) begin
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (word = 0; word < WORD_DEPTH; word = word + 1)
          mem[word] <= {BITS{1'bx}};
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
        if (fault_write)
          mem[WORD_DEPTH-1][5] <= 1'b1;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
