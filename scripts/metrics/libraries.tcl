source [file join [file dirname [info script]] .. .. flow settings.tcl]

proc fail_check {name message} {
  puts "CHECK $name FAIL $message"
  exit 1
}

# A check that cannot read its input fails, so every input is looked for before the tool reads anything.
proc require_inputs {name args} {
  foreach path $args {
    if {$path eq ""} {
      fail_check $name "an input is not named"
    }
    if {![file isfile $path]} {
      fail_check $name "missing input $path"
    }
  }
}

proc read_physical_libraries {} {
  global tech_lef cell_lefs macro_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
}

proc corner_libraries {corner} {
  global platform_dir macro_master
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  lappend files $platform_dir/lib/NLDM/$macro_master.lib
  return $files
}

# With several corners each gets its own libraries, and the SRAM's one typical view serves them all.
proc read_timing_libraries {corners} {
  if {[llength $corners] == 1} {
    foreach lib [corner_libraries $corners] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ps {value} {
  return [format %.1f $value]
}
