# Triglav-BFD hand-off: parasitics of the final database
#
# Sign-off extracts the same way for SS, TT and FF: one rules file, one
# process corner (ASAP7 has one set of rules), the via resistances of
# setRC.tcl. The hand-off's three SPEF files are copies of this one.

proc say {text} { puts "handoff_spef: $text"; flush stdout }

read_db $::env(HANDOFF_ODB)
set tech [ord::get_db_tech]

# setRC.tcl gives each via's resistance in kohm (set_layer_rc -via Vn -resistance R);
# the database holds ohms.
set channel [open $::env(HANDOFF_SET_RC) r]
set vias 0
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} continue
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} { error "setRC.tcl names $name, which is no cut layer" }
  set ohms [expr {$kohm * 1000.0}]
  say [format "via %s: %.3f ohm (database had %.3f)" $name $ohms [$layer getResistance]]
  $layer setResistance $ohms
  incr vias
}
close $channel
if {!$vias} { error "no via resistance found in $::env(HANDOFF_SET_RC)" }

define_process_corner -ext_model_index 0 X
say "extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)"
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_SPEF).tmp
file rename -force $::env(HANDOFF_SPEF).tmp $::env(HANDOFF_SPEF)
say "wrote $::env(HANDOFF_SPEF)"
