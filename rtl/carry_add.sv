// Carry-propagate adder

// Synthesis keeps this module whole, so that the adder is mapped for its own depth. Inside the
// flattened block the mapper trades a short adder for area up to the depth of the longest path,
// and the result is a ripple chain that misses timing once it is placed.
(* keep_hierarchy *)
module carry_add #(
  parameter int WIDTH = 28,
  parameter int LOW   = 0
) (
  input  logic [WIDTH-1:0]   a,
  input  logic [WIDTH-1:0]   b,
  output logic [WIDTH-1:LOW] sum
);

  logic [WIDTH-1:0] total;

  assign total = a + b;
  assign sum   = total[WIDTH-1:LOW];

endmodule
