# Triglav-BFD memory BIST constraints

# Find the BIST select flop and its output (QN, or Q on a DFFHQx4)
# Synthesis names the flop after one of the names that the register carries in memory_bist.
set select_flops {u_memory_bist/bist_select$* u_memory_bist/bist_running$* u_memory_bist/select_q$*}
set select_q [get_pins -quiet [lmap flop $select_flops {string cat $flop /Q}]]
set select_qn [get_pins -quiet [lmap flop $select_flops {string cat $flop /QN}]]
if {[llength $select_q] + [llength $select_qn] != 1} {
  error "bist.sdc: expected one BIST select flop in u_memory_bist, found [llength $select_q] with Q and [llength $select_qn] with QN"
}

# Hold the BIST select register at 1, so that the SRAMs take the BIST's address, data and controls
if {[llength $select_q]} {
  set_case_analysis 1 $select_q
} else {
  set_case_analysis 0 $select_qn
}

# Everything else as in functional mode
source [file join [file dirname [info script]] func.sdc]
