# Retire value equivalence
plugin -i slang
read_slang --top retire_value_rtl --top retire_value_mutant -I rtl -I mutant retire_value.sv
proc
opt_clean
miter -equiv -flatten -make_assert retire_value_rtl retire_value_mutant miter
hierarchy -top miter
sat -verify -prove-asserts -show-inputs -show-outputs miter
