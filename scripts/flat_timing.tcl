# Flat timing across the hierarchy

set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set sides $::env(TIMING_SIDES)
set out $::env(TIMING_OUT)
set label "flat timing $mode $corner"
file mkdir $out

set level top
foreach name {TOP_SDC PORT_SDC} {
  if {![file isfile $::env($name)]} {
    puts "FAIL $label: cannot run: $name $::env($name) does not exist"
    exit 2
  }
}
source [file join [file dirname [info script]] read_levels.tcl]

# Read the mode's constraints behind the clock tree
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(TOP_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Carry the partition's clock-crossing exceptions into the flat design.
# The top's constraints leave them out because the partition's timing view
# hides its crossings, so each copy gets them on the top clocks that reach
# its clock pins.
set file [open $::env(PORT_SDC)]
set port_sdc [split [read $file] "\n"]
close $file
set port_clocks {}
set crossings {}
namespace eval partition_sdc {}
proc partition_sdc::rename {clocks} {
  variable clock_map
  lmap clock $clocks {
    if {![dict exists $clock_map $clock]} { error "no top clock reaches the partition's $clock" }
    dict get $clock_map $clock
  }
}
foreach line $port_sdc {
  if {[regexp {^set\s+(\w+)\s+([-0-9.]+)\s*$} $line -> name value]} {
    set partition_sdc::$name $value
  } elseif {[regexp {^create_clock\s.*-name\s+(\S+)\s.*\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> clock pins]} {
    dict set port_clocks $clock $pins
  } elseif {[regexp {^set_(max_delay|false_path)\s.*-from \[get_clocks .*-to \[get_clocks } $line]} {
    lappend crossings $line
  }
}
set carried 0
foreach name $partitions {
  set clock_map {}
  dict for {clock pins} $port_clocks {
    if {[llength $pins] != 1} continue
    foreach pin [get_pins -quiet -of_objects [get_nets $name/$pins]] {
      set found [get_property $pin clocks]
      if {[llength $found] == 1} {
        dict set clock_map $clock [get_name [lindex $found 0]]
        break
      }
    }
  }
  foreach line $crossings {
    set mapped [regsub -all {\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line {[get_clocks [::partition_sdc::rename {\1}]]}]
    set partition_sdc::clock_map $clock_map
    namespace eval partition_sdc $mapped
    incr carried
  }
}
puts "partition crossing exceptions carried: $carried"

# Report each side by path group
set failures {}
set timed 0
foreach side $sides {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set rows [group_slacks $delay]
  puts ""
  puts [format "%-6s %-14s %10s %12s %8s %8s" $side group "wns ps" "tns ps" endpoints failing]
  dict for {group row} $rows {
    lassign $row worst total count failing
    puts [format "%-6s %-14s %10.1f %12.1f %8d %8d" $side $group $worst $total $count $failing]
    incr timed $count
  }
  side_line $side "flat $mode $corner"
  puts "worst $side path of each group:"
  dict for {group row} $rows {
    lassign $row worst total count failing from to
    puts [format "  %-14s %9.1f  %s -> %s" $group $worst $from $to]
    if {$worst < 0} {
      lappend failures [format "%s %s wns %.1f ps, tns %.1f ps, %d failing endpoints" $side $group $worst $total $failing]
    }
  }
  report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -digits 1 > $out/${side}_paths.txt
  report_tns -$delay -digits 1 >> $out/${side}_paths.txt
  report_wns -$delay -digits 1 >> $out/${side}_paths.txt
}

puts ""
check_annotation $out
if {!$timed} { fail "cannot run: no endpoint was timed" }
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $label: $failure" }
  puts "paths: $out"
  exit 1
}
puts "PASS $label: no negative $sides slack"
