# Hold slack of one level

set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set level $::env(TIMING_LEVEL)
set out $::env(TIMING_OUT)
set label "hold $level $mode $corner"
file mkdir $out

# Check the level's constraints and parasitics
if {$level ni {port top}} {
  puts "FAIL $label: cannot run: level $level is neither port nor top"
  exit 2
}
set upper [string toupper $level]
foreach name [list ${upper}_SDC ${upper}_SPEF] {
  if {$::env($name) eq ""} {
    puts "FAIL $label: cannot run: no $name named"
    exit 2
  }
}
if {![file isfile $::env(${upper}_SDC)]} {
  puts "FAIL $label: cannot run: ${upper}_SDC $::env(${upper}_SDC) does not exist"
  exit 2
}
if {$level eq "top" && (![info exists ::env(PORT_VIEW)] || $::env(PORT_VIEW) eq "")} {
  puts "FAIL $label: cannot run: the top is timed with the partition's view, and no PORT_VIEW is named"
  exit 2
}
source [file join [file dirname [info script]] read_levels.tcl]

# Read the mode's constraints behind the clock tree
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(${upper}_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# List the partition pins that the view leaves without arcs. No path through
# them is timed here, so only the flat run covers them.
if {$port_view ne ""} {
  set untimed {}
  foreach name $partitions {
    foreach pin [get_pins $name/*] {
      set inside 0
      foreach edge [concat [get_timing_edges -to $pin] [get_timing_edges -from $pin]] {
        if {[string first $name/ [get_full_name [$edge from_pin]]] == 0 && [string first $name/ [get_full_name [$edge to_pin]]] == 0} {
          set inside 1
          break
        }
      }
      if {!$inside} { lappend untimed [get_full_name $pin] }
    }
  }
  puts "partition pins without arcs in the view: [llength $untimed]"
  if {[llength $untimed]} { puts "  such as [join [lrange $untimed 0 4] {, }]" }
}

# Report hold by path group
set rows [group_slacks min]
puts ""
puts [format "%-14s %10s %12s %8s %8s" group "wns ps" "tns ps" endpoints failing]
dict for {group row} $rows {
  lassign $row worst total count failing
  puts [format "%-14s %10.1f %12.1f %8d %8d" $group $worst $total $count $failing]
}
puts "worst hold path of each group:"
dict for {group row} $rows {
  lassign $row worst total count failing from to
  puts [format "  %-14s %9.1f  %s -> %s" $group $worst $from $to]
}
set summary [side_line hold "$level $mode $corner"]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold_paths.txt
report_tns -min -digits 1 >> $out/hold_paths.txt
report_wns -min -digits 1 >> $out/hold_paths.txt

# Judge the level
puts ""
check_annotation $out
if {![llength $summary]} { fail "cannot run: no endpoint was timed" }
lassign $summary worst failing
if {$worst < 0} {
  puts [format "FAIL %s: worst hold slack %.1f ps, %d failing endpoints" $label $worst $failing]
  puts "paths: $out"
  exit 1
}
puts [format "PASS %s: worst hold slack %.1f ps, no failing endpoint" $label $worst]
