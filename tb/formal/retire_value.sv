// Retire value wrappers

module retire_value_rtl (
  input  logic signed [15:0] value,
  output logic [11:0]        retired
);

  `include "retire_value_rtl.svh"

  assign retired = retire_value(value);

endmodule

module retire_value_mutant (
  input  logic signed [15:0] value,
  output logic [11:0]        retired
);

  `include "retire_value_mutant.svh"

  assign retired = retire_value(value);

endmodule
