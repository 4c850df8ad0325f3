# Triglav-BFD hand-off: flat port timing and the Liberty timing model of one mode at one corner
#
# Each corner runs in a session of its own with only its libraries, since with
# several corners loaded the fast corner's model took the slow clock-to-output.
# The SDC is read as sign-off reads it, but with no clock tree built (port
# budgets from the clock edge, which write_timing_model sets aside anyway) and
# without set_driving_cell on the clock ports, whose driving cell would count
# into every arc. OCV analysis, recovery, removal and clock-gating checks are
# on as in sign-off; write_timing_model takes the derates off by itself, so the
# flat timing here is taken without them too.

proc say {text} { puts "handoff_timing $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER) $::env(HANDOFF_ROLE): $text"; flush stdout }

set role $::env(HANDOFF_ROLE)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
file mkdir $work
set started [clock seconds]

suppress_message STA 1212
suppress_message ORD 2056
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_ODB)
say "read [llength $::env(HANDOFF_LIBS)] libraries and $::env(HANDOFF_ODB)"

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set names [get_full_name $source] [get_name $clock] }
  }
  return $names
}

# The SDC's driving cells: none on clock ports; in the model role none at all,
# each data input gets the slew that its BUFx4 gave it in the flat role instead,
# so that the model's input arcs hold no driver delay, which integration adds.
set ::driven {}
rename set_driving_cell ::handoff_set_driving_cell
proc set_driving_cell {args} {
  set clocks [clock_ports]
  set kept {}
  foreach port [lindex $args end] {
    set name [get_full_name $port]
    if {[dict exists $clocks $name]} continue
    dict set ::driven $name 1
    lappend kept $port
  }
  if {$::role eq "flat" && [llength $kept]} { ::handoff_set_driving_cell {*}[lrange $args 0 end-1] $kept }
}

source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {$role eq "model"} {
  source $work/input_slews.tcl
}
set divider [lindex [exec grep -m1 DIVIDER $::env(HANDOFF_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(HANDOFF_SPEF)
sta::set_path_divider /
say "read $::env(HANDOFF_SDC) ([dict size $::driven] driven inputs, clocks [join [dict values [clock_ports]] { }]) and $::env(HANDOFF_SPEF)"

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }
proc top_ports {direction} {
  set found {}
  foreach port [get_ports *] {
    if {[sta::port_direction $port] eq $direction} { lappend found $port }
  }
  return $found
}
proc constant {port} { expr {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} }

# Whether a path passes a pin of the SRAM macro, whose Liberty is typical only
proc through_macro {path_end} {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set cell [[$pin instance] liberty_cell]
    if {$cell ne "NULL" && [$cell name] eq "fakeram_256x128"} { return 1 }
  }
  return 0
}

# One line per port, side and path group: the worst path's launch and capture clocks, slack and data arrival
proc port_paths {channel} {
  set clocks [clock_ports]
  set count 0
  foreach direction {input output} {
    foreach port [top_ports $direction] {
      set name [get_full_name $port]
      if {[dict exists $clocks $name] || [constant $port]} continue
      foreach side {max min} {
        if {$direction eq "input"} {
          set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
        } else {
          set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
        }
        foreach end $ends {
          if {[$end is_unconstrained]} continue
          set launch [get_property $end startpoint_clock]
          set launch [expr {$launch eq "NULL" || $launch eq "" ? "-" : [get_name $launch]}]
          set capture [$end target_clk]
          set capture [expr {$capture eq "NULL" || $capture eq "" ? "-" : [get_name $capture]}]
          set kind [expr {[$end is_path_delay] ? "path_delay" : [$end check_role]}]
          puts $channel [join [list $name $direction $side $launch $capture [string map {" " _} $kind] \
                                 [ps [$end slack]] [ps [$end data_arrival_time]] [through_macro $end] \
                                 [get_full_name [$end pin]]] \t]
          incr count
        }
      }
    }
  }
  return $count
}

if {$role eq "flat"} {
  # Input slews for the model role: what each data input's BUFx4 gives it here
  set channel [open $work/input_slews.tcl w]
  puts $channel "# Input slews at each driven data input, from its BUFx4 in the flat role ($mode, $corner)"
  foreach name [lsort [dict keys $::driven]] {
    set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
    foreach rf {rise fall} {
      puts $channel "set_input_transition -$rf [ps [expr {[$vertex slew $rf max] * 1.0}]] \[get_ports {$name}\]"
    }
  }
  close $channel

  # The port context that the wrapper around the model is timed in: clocks,
  # port delays, loads, drives and case analysis on ports, no internal pin and
  # no exception (the crossings' bounds are left out of the comparison).
  write_sdc -no_timestamp -digits 6 $work/full.sdc
  set in [open $work/full.sdc r]
  set out [open $work/context.sdc w]
  puts $out "# Port context of mode $mode at $corner for the model wrapper, from write_sdc of the flat session"
  foreach line [split [read $in] \n] {
    if {[regexp {get_pins|get_cells|get_nets|get_lib_cells|-through} $line]} continue
    if {[regexp {^(create_clock|set_clock_uncertainty|set_input_delay|set_output_delay|set_load|set_driving_cell|set_input_transition|set_case_analysis|set_units)\M} $line]} {
      puts $out $line
    }
  }
  close $in
  close $out

  set channel [open $work/flat.tsv w]
  puts $channel [join {port direction side launch capture check slack_ps arrival_ps macro endpoint} \t]
  set count [port_paths $channel]
  close $channel
  say "flat port timing: $count path ends in $work/flat.tsv ([expr {[clock seconds] - $started}] s)"
  exit 0
}

# Model role
set raw $work/model_raw.lib
set library triglav_bfd_${mode}_$corner
write_timing_model -library_name $library -cell_name triglav_bfd $raw
say "write_timing_model $raw ([expr {[clock seconds] - $started}] s)"

# The latest and the earliest clock-to-output at each output, by launching
# clock edge and output transition, from the same arrivals as the tool's: it
# sets the output loads aside, and so is done here.
set_load 0 [all_outputs]
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set clocks [clock_ports]
set port_of {}
dict for {port clock} $clocks { dict set port_of $clock $port }
set early {}
set late {}
foreach port [top_ports output] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach side {min max} {
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} continue
        if {![dict exists $port_of $clock]} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set delay [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
        set key [list $name [dict get $port_of $clock] [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}] $rf]
        if {$side eq "min"} {
          if {![dict exists $early $key] || $delay < [dict get $early $key]} { dict set early $key $delay }
        } else {
          if {![dict exists $late $key] || $delay > [dict get $late $key]} { dict set late $key $delay }
        }
      }
      $paths finish
    }
  }
}

# Post-process the tool's Liberty:
# - each clock-to-output arc holds only the latest arrival (the tool writes the
#   max side alone), so a second file, ..._min.lib, holds the same model with
#   the earliest arrival in each clock-to-output table, the table shifted by the
#   difference, since both leave through the same driver. OpenSTA reads it with
#   read_liberty -min beside the first with -max; a second arc in one file
#   (min_delay_flag) is not used by OpenSTA;
# - the supply ports come out as signal inputs; they become pg_pins;
# - the comment names the database, mode, corner and the SRAM's typical view.
set in [open $raw r]
set lines [split [read $in] \n]
close $in
set out_max {}
set out_min {}
set pin ""
set shifted_tables 0
set count [llength $lines]
for {set i 0} {$i < $count} {incr i} {
  set line [lindex $lines $i]
  if {[regexp {^library \(([^)]+)\) \{} $line -> name]} {
    lappend out_max $line
    lappend out_min "library (${name}_min) \{"
    continue
  }
  if {[regexp {^(\s*)comment\s*:\s*"";} $line -> indent]} {
    set text "Triglav-BFD timing model, mode $mode, corner $corner, from $::env(HANDOFF_DB_NAME) with its extracted parasitics, by flow/handoff_timing.tcl. No derate. The SRAM macro fakeram_256x128 has only a typical Liberty view, so arcs through it at SS and FF are estimates. Time it with clocks propagated: with ideal clocks OpenSTA takes the clock tree path delay off each arc."
    lappend out_max "${indent}comment : \"$text Clock-to-output: latest arrival; the _min file has the earliest.\";"
    lappend out_min "${indent}comment : \"$text Clock-to-output: earliest arrival, for hold (read_liberty -min); the file without _min has the latest.\";"
    continue
  }
  if {[regexp {^(\s*)nom_voltage\s*:\s*(\S+);} $line -> indent volts]} {
    foreach list {out_max out_min} {
      lappend $list $line "${indent}voltage_map (VDD, $::env(HANDOFF_VOLTAGE));" "${indent}voltage_map (VSS, 0.0);"
    }
    continue
  }
  if {[regexp {^(\s*)pin\("(VDD|VSS)"\) \{} $line -> indent supply]} {
    # the signal pin's group is left out
    while {![regexp "^$indent\\\}" [lindex $lines $i]]} { incr i }
    foreach list {out_max out_min} {
      lappend $list "${indent}pg_pin(\"$supply\") \{" \
        "${indent}  voltage_name : $supply;" \
        "${indent}  pg_type : [expr {$supply eq "VDD" ? "primary_power" : "primary_ground"}];" \
        "${indent}\}"
    }
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
    lappend out_max $line
    lappend out_min $line
    continue
  }
  if {[regexp {^(\s*)timing\(\) \{} $line -> indent]} {
    set group [list $line]
    while {![regexp "^$indent\\\}" [lindex $lines $i]]} { incr i; lappend group [lindex $lines $i] }
    lappend out_max {*}$group
    set text [join $group \n]
    if {![regexp {related_pin : "([^"]+)";} $text -> related] || ![regexp {timing_type : (rising_edge|falling_edge);} $text -> type]} {
      lappend out_min {*}$group
      continue
    }
    set table ""
    foreach member $group {
      regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $member -> table
      if {$table in {cell_rise cell_fall} && [regexp {^(\s*)values\("([^"]*)"\);} $member -> inner values]} {
        set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
        set key [list $pin $related $type $rf]
        if {![dict exists $early $key] || ![dict exists $late $key]} {
          error "no earliest and latest clock-to-output for $key"
        }
        set shift [expr {[dict get $early $key] - [dict get $late $key]}]
        set values [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $shift}] }]
        lappend out_min "${inner}values(\"[join $values ,]\");"
        incr shifted_tables
        continue
      }
      lappend out_min $member
    }
    continue
  }
  lappend out_max $line
  lappend out_min $line
}
set min_model [file rootname $::env(HANDOFF_MODEL)]_min.lib
foreach {file lines} [list $::env(HANDOFF_MODEL) $out_max $min_model $out_min] {
  set channel [open $file.tmp w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  file rename -force $file.tmp $file
}
say "wrote $::env(HANDOFF_MODEL) and $min_model ($shifted_tables clock-to-output tables at the earliest arrival, [expr {[clock seconds] - $started}] s)"
