# Design reading and slack sums for the timing checks

proc fail {message} {
  puts "FAIL $::label: $message"
  exit 2
}

# Check the inputs before the long reads
set port_view [expr {[info exists ::env(PORT_VIEW)] ? $::env(PORT_VIEW) : ""}]
if {$port_view ne "" && $level ne "top"} { fail "cannot run: a partition view is read at the top only" }
set inputs [expr {$port_view eq "" ? {PORT_NETLIST PORT_SPEF} : {PORT_VIEW}}]
if {$level eq "top"} { lappend inputs TOP_NETLIST TOP_SPEF }
foreach name $inputs {
  if {[string match *_SPEF $name] && $::env($name) eq ""} continue
  if {![file isfile $::env($name)]} { fail "cannot run: $name $::env($name) does not exist" }
}

# Read the corner's libraries
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}

# Link the level. The top takes the partition's own netlist, so that it is
# timed flat, unless a timing view of the partition is named.
if {$port_view eq ""} {
  read_verilog $::env(PORT_NETLIST)
} else {
  read_liberty $port_view
}
set partitions {}
if {$level eq "top"} {
  read_verilog $::env(TOP_NETLIST)
  link_design $::env(TOP_DESIGN)
  set partitions [lmap inst [get_cells -quiet -filter "ref_name == $::env(PORT_DESIGN)" *] { get_full_name $inst }]
  if {![llength $partitions]} { fail "cannot run: no instance of $::env(PORT_DESIGN) in $::env(TOP_DESIGN)" }
  puts "partitions: [join $partitions { }]"
} else {
  link_design $::env(PORT_DESIGN)
}

# Read the parasitics, each partition copy by its own path
if {$level eq "top" && $::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
if {$port_view eq "" && $::env(PORT_SPEF) ne ""} {
  if {$level eq "top"} {
    foreach name $partitions {
      read_spef -path $name $::env(PORT_SPEF)
    }
  } else {
    read_spef $::env(PORT_SPEF)
  }
}

# Fail a run whose parasitics missed a loaded net, for a SPEF whose names do
# not match its netlist is read with warnings alone. Tie cells, whose nets
# hold a constant, and drivers of nets without loads are accepted.
proc check_annotation {out} {
  report_parasitic_annotation -report_unannotated > $out/parasitics.txt
  set file [open $out/parasitics.txt]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file

  # Sort the listed drivers by kind
  set section ""
  set counts {}
  set listed {unannotated {} partial {}}
  set ties {}
  set unloaded {}
  set others {}
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
      if {[dict exists $counts $section]} { fail "cannot run: two counts of $kind drivers in $out/parasitics.txt" }
      dict set counts $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} { fail "cannot run: no driver $name in the design, listed in $out/parasitics.txt" }
      dict lappend listed $section $name
      if {$section eq "partial"} continue
      if {![$pin is_top_level_port] && [regexp {^TIE(HI|LO)x} [get_property [$pin instance] ref_name]]} {
        lappend ties $name
      } else {
        set connected [$pin connected_pin_iterator]
        set loaded 0
        while {!$loaded && [$connected has_next]} {
          set loaded [[$connected next] is_load]
        }
        $connected finish
        if {$loaded} { lappend others $name } else { lappend unloaded $name }
      }
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
      continue
    } else {
      fail "cannot run: unparsed line $number of $out/parasitics.txt: $line"
    }
  }

  # Check the report is whole
  if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
    fail "cannot run: no parasitic annotation summary in $out/parasitics.txt"
  }
  dict for {section count} $counts {
    if {[llength [dict get $listed $section]] != $count} {
      fail "cannot run: $out/parasitics.txt lists [llength [dict get $listed $section]] $section drivers under a count of $count"
    }
  }
  set partial [dict get $listed partial]
  puts "unannotated drivers: [expr {[llength $ties] + [llength $unloaded]}] accepted ([llength $ties] tie cells,\
    [llength $unloaded] without loads), [llength $others] others (list in $out/parasitics.txt)"
  if {[llength $partial]} { puts "partially annotated drivers: [llength $partial]" }

  # Judge only a run that read every level's parasitics
  if {$::level ne "top"} {
    set spefs [list $::env(PORT_SPEF)]
  } elseif {$::port_view ne ""} {
    set spefs [list $::env(TOP_SPEF)]
  } else {
    set spefs [list $::env(TOP_SPEF) $::env(PORT_SPEF)]
  }
  if {"" in $spefs} {
    puts "unannotated drivers not judged: a level was read without parasitics"
    return
  }
  if {[llength $others]} {
    fail "cannot run: [llength $others] loaded drivers have no parasitics ([join [lrange $others 0 4] {, }])"
  }
  if {[llength $partial]} {
    fail "cannot run: [llength $partial] drivers have loads outside their parasitics ([join [lrange $partial 0 4] {, }])"
  }
}

# Sum the slack of each path group, and keep the worst slack of each endpoint
# over the groups in endpoint_slacks
proc group_slacks {side} {
  set rows {}
  set ::endpoint_slacks {}
  find_timing_paths -path_delay $side -group_path_count 1
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
    if {![llength $ends]} continue
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      set pin [get_full_name [get_property $end endpoint]]
      if {![dict exists $::endpoint_slacks $pin] || $slack < [dict get $::endpoint_slacks $pin]} {
        dict set ::endpoint_slacks $pin $slack
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end $end
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    dict set rows $group [list $worst $total [llength $ends] $failing \
      [get_full_name [get_property $worst_end startpoint]] [get_full_name [get_property $worst_end endpoint]]]
  }
  return $rows
}

# Print the line of one side over every group, each endpoint counted once,
# and return its worst slack and failing count
proc side_line {side name} {
  set worst ""
  set failing 0
  dict for {pin slack} $::endpoint_slacks {
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { incr failing }
  }
  if {$worst eq ""} {
    puts "$side $name: no endpoint timed"
    return {}
  }
  puts [format "%s %s: worst %.1f ps, %d failing endpoints of %d" $side $name $worst $failing [dict size $::endpoint_slacks]]
  return [list $worst $failing]
}
