source [file join [file dirname [info script]] libraries.tcl]

set check flat-timing
set corners $::env(FLAT_CORNERS)
set copies $::env(FLAT_COPIES)
set engine_netlist $::env(FLAT_ENGINE_NETLIST)
set pair_netlist $::env(FLAT_PAIR_NETLIST)
set out $::env(METRICS_OUT)
set edit [env_or FLAT_EDIT ""]
set mode [env_or FLAT_MODE func]

require_inputs $check $engine_netlist $pair_netlist $::env(FLAT_SDC)
if {$edit ne ""} {
  require_inputs $check $edit
}
foreach corner $corners {
  set engine_spef($corner) [env_or FLAT_ENGINE_SPEF_$corner ""]
  set pair_spef($corner) [env_or FLAT_PAIR_SPEF_$corner ""]
  require_inputs $check $engine_spef($corner) $pair_spef($corner)
}
file mkdir $out

# DESIGN
# The engine is read as its netlist, not as its view, so each copy is timed cell by cell with its own
# parasitics under its instance path.
read_physical_libraries
read_timing_libraries $corners
read_verilog $engine_netlist
read_verilog $pair_netlist
link_design -hier cpr_pair

# The timer's settings for a hierarchy read flat
set hook [env_or FLAT_HOOK ""]
if {$hook ne ""} {
  require_inputs $check $hook
  source $hook
}

foreach corner $corners {
  read_spef -corner $corner $pair_spef($corner)
  foreach copy $copies {
    read_spef -corner $corner -path $copy $engine_spef($corner)
  }
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
if {$edit ne ""} {
  source $edit
}

# REGISTERS OF EACH COPY
foreach copy $copies {
  set launch($copy) {}
  set capture($copy) {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match "$copy/*" [get_full_name $pin]]} {
      lappend launch($copy) $pin
    }
  }
  foreach pin [all_registers -edge_triggered -data_pins] {
    if {[string match "$copy/*" [get_full_name $pin]]} {
      lappend capture($copy) $pin
    }
  }
  puts "flat: $copy has [llength $launch($copy)] register clock pins and [llength $capture($copy)] register data pins"
  if {[llength $launch($copy)] == 0} {
    fail_check $check "no register found under $copy"
  }
}

# PATHS BETWEEN THE COPIES
set failed 0
set figures {}
foreach corner $corners {
  foreach {kind side} {setup max hold min} {
    set worst ""
    foreach from $copies {
      foreach to $copies {
        if {$from eq $to} {
          continue
        }
        set ends [find_timing_paths -from $launch($from) -to $capture($to) -path_delay $side -scenes $corner \
          -group_path_count 100000 -endpoint_path_count 1]
        set report [file join $out ${corner}_${kind}_${from}_${to}.rpt]
        report_checks -from $launch($from) -to $capture($to) -path_delay $side -scenes $corner \
          -group_path_count 10 -format full_clock_expanded -digits 1 > $report
        if {[llength $ends] == 0} {
          puts "flat: $corner $kind $from to $to, no timed path"
          incr failed
          continue
        }
        set slack ""
        foreach end $ends {
          if {$slack eq "" || [get_property $end slack] < $slack} {
            set slack [get_property $end slack]
            set endpoint [get_full_name [get_property $end endpoint]]
          }
        }
        puts "flat: $corner $kind $from to $to, [llength $ends] endpoints, worst [ps $slack] ps at $endpoint"
        if {$slack < 0} {
          incr failed
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst ne ""} {
      lappend figures "$corner $kind [ps $worst] ps"
    }
  }
}

# WHOLE PAIR
# The port budgets count from the engines' port registers here, which the sign-off cannot see at this level.
set whole {}
foreach corner $corners {
  foreach {kind side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 20 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts "flat: $corner $kind of the whole pair, no timed path"
      incr failed
      continue
    }
    set slack ""
    foreach end $ends {
      if {$slack eq "" || [get_property $end slack] < $slack} {
        set slack [get_property $end slack]
        set endpoint [get_full_name [get_property $end endpoint]]
      }
    }
    puts "flat: $corner $kind of the whole pair, worst [ps $slack] ps at $endpoint"
    report_checks -path_delay $side -scenes $corner -group_path_count 10 -format full_clock_expanded -digits 1 \
      > [file join $out ${corner}_${kind}_whole.rpt]
    if {$slack < 0} {
      incr failed
    }
    lappend whole "$corner $kind [ps $slack] ps"
  }
}

# PORT PATHS
# The paths from the pair's inputs and to its outputs alone, each side's worst in this mode.
set ports {}
foreach corner $corners {
  foreach {kind side} {setup max hold min} {
    foreach {direction option pins} [list from -from [all_inputs -no_clocks] to -to [all_outputs]] {
      set ends [find_timing_paths $option $pins -path_delay $side -scenes $corner -group_path_count 20 \
        -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        puts "flat: $corner $kind $direction the ports, no timed path"
        incr failed
        continue
      }
      set slack ""
      foreach end $ends {
        if {$slack eq "" || [get_property $end slack] < $slack} {
          set slack [get_property $end slack]
          set endpoint [get_full_name [get_property $end endpoint]]
          set startpoint [get_full_name [get_property $end startpoint]]
        }
      }
      puts "flat: $corner $kind $direction the ports, worst [ps $slack] ps from $startpoint to $endpoint"
      lappend ports "$corner $kind $direction [ps $slack] ps"
    }
  }
}

puts "CHECK $check [expr {$failed ? "FAIL" : "PASS"}] $mode mode, worst slack between the copies: [join $figures {, }]; whole pair with its ports: [join $whole {, }]; port paths: [join $ports {, }]"
exit [expr {$failed ? 1 : 0}]
