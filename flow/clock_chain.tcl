# Chains of clock buffers ahead of a clock pin
#
# A chain of buffers between a clock pin and the net that fed it delays
# everything behind that pin. The macro clock offset (flow/macro_clock.tcl),
# the balance of clock gate subtrees (flow/gate_balance.tcl) and the balance
# of whole trees (flow/tree_balance.tcl) each lengthen such chains. The new
# buffers stand where the pin's cell stands, for the legalizer to place, and
# are named <buffer_prefix>_<n> with nets <net_prefix>_<n>, n counting on from
# first. Sourced in the clock-tree stage's hook ahead of those three.

proc triglav_clock_chain { inst_name term_name master buffer_prefix net_prefix first count } {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $term_name]
  set source [$iterm getNet]
  if { $source eq "NULL" } {
    error "clock chain: $inst_name/$term_name is not connected"
  }
  set cell [[ord::get_db] findMaster $master]
  lassign [$inst getLocation] x y
  $iterm disconnect
  for { set i $first } { $i < $first + $count } { incr i } {
    # A net may not share its name with a cell in the Verilog netlist
    set buffer [odb::dbInst_create $block $cell ${buffer_prefix}_$i]
    set net [odb::dbNet_create $block ${net_prefix}_$i]
    if { $buffer eq "NULL" || $net eq "NULL" } {
      error "clock chain: ${buffer_prefix}_$i or ${net_prefix}_$i already exists"
    }
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set source $net
  }
  $iterm connect $source
}
