# Clock insertion and skew of a routed level

set corner $::env(TIMING_CORNER)
set level $::env(CLOCK_LEVEL)
set out $::env(TIMING_OUT)
set label "clock tree $level $corner"
file mkdir $out

set sdc [expr {$level eq "top" ? $::env(TOP_SDC) : $::env(PORT_SDC)}]
if {![file isfile $sdc]} {
  puts "FAIL $label: cannot run: constraints $sdc do not exist"
  exit 2
}
source [file join [file dirname [info script]] read_levels.tcl]

# Read the functional constraints with the tree propagated
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc limit_of {limits clock} {
  foreach {pattern value} $limits {
    if {[string match $pattern $clock]} { return $value }
  }
  return ""
}

# Collect the late arrival of the rising edge at every register and macro clock
# pin. Memory clock pins count into insertion, not skew: they are scheduled one
# tree buffer ahead of the registers that launch into them (review finding R7),
# and their lead is reported apart.
set latencies {}
set memory_pins {}
set unclocked 0
set shared 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    incr unclocked
    continue
  }
  if {[llength $clocks] > 1} { incr shared }
  set arrival [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  set part own
  foreach partition $partitions {
    if {[string first "$partition/" $name] == 0} {
      set part $partition
      break
    }
  }
  set memory [regexp {^fake(ram|regfile)} [get_property [get_cells -of_objects $pin] ref_name]]
  foreach clock $clocks {
    set latency [expr {$arrival - [lindex [$clock waveform] 0]}]
    if {$memory} {
      dict lappend memory_pins [get_name $clock] [list $latency $part $name]
    } else {
      dict lappend latencies [get_name $clock] [list $latency $part $name]
    }
  }
}
if {![dict size $latencies]} { fail "cannot run: no register clock pin has a clock" }
puts "sinks without a clock: $unclocked, sinks of more than one clock: $shared"
puts "memory clock pins: [expr {[llength [concat {*}[dict values $memory_pins]]]}]"

# Measure insertion and skew by clock, then by partition copy
set failures {}
set report [open $out/clock_tree.txt w]
puts "insertion and skew from the late arrival of the rising edge at each register clock pin, derates on"
puts [format "%-12s %-8s %7s %9s %9s %9s %10s %10s" clock part sinks "min ps" "max ps" "skew ps" "max limit" "skew limit"]
dict for {clock sinks} [lsort -stride 2 -index 0 $latencies] {
  set sorted [lsort -real -index 0 $sinks]
  set parts [dict create all $sorted]
  foreach sink $sorted { dict lappend parts [lindex $sink 1] $sink }
  dict for {part members} $parts {
    if {$part eq "own" && ![llength $partitions]} continue
    set insertion_limit ""
    set skew_limit ""
    if {$part eq "all"} {
      set insertion_limit [limit_of $::env(INSERTION_LIMITS) $clock]
      set skew_limit [limit_of $::env(SKEW_LIMITS) $clock]
    } elseif {$part ne "own"} {
      set skew_limit $::env(DOMAIN_SKEW_LIMIT)
    }
    set early [lindex $members 0]
    set late [lindex $members end]
    set skew [expr {[lindex $late 0] - [lindex $early 0]}]
    puts [format "%-12s %-8s %7d %9.1f %9.1f %9.1f %10s %10s" $clock $part [llength $members] \
      [lindex $early 0] [lindex $late 0] $skew [expr {$insertion_limit eq "" ? "-" : $insertion_limit}] \
      [expr {$skew_limit eq "" ? "-" : $skew_limit}]]
    puts $report "$clock $part sinks [llength $members] earliest [lindex $early 2] [format %.1f [lindex $early 0]] latest [lindex $late 2] [format %.1f [lindex $late 0]]"
    if {$insertion_limit ne "" && [lindex $late 0] > $insertion_limit} {
      lappend failures [format "%s insertion %.1f ps over %s ps at %s" $clock [lindex $late 0] $insertion_limit [lindex $late 2]]
    }
    if {$part eq "all" && [dict exists $memory_pins $clock]} {
      set memories [lsort -real -index 0 [dict get $memory_pins $clock]]
      set first [lindex $memories 0]
      set last [lindex $memories end]
      puts [format "%-12s %-8s %7d %9.1f %9.1f   lead over the earliest register %.1f to %.1f ps" $clock memories \
        [llength $memories] [lindex $first 0] [lindex $last 0] [expr {[lindex $early 0] - [lindex $last 0]}] \
        [expr {[lindex $early 0] - [lindex $first 0]}]]
      puts $report "$clock memories sinks [llength $memories] earliest [lindex $first 2] [format %.1f [lindex $first 0]] latest [lindex $last 2] [format %.1f [lindex $last 0]]"
      if {$insertion_limit ne "" && [lindex $last 0] > $insertion_limit} {
        lappend failures [format "%s insertion %.1f ps over %s ps at %s" $clock [lindex $last 0] $insertion_limit [lindex $last 2]]
      }
    }
    if {$skew_limit ne "" && $skew > $skew_limit} {
      lappend failures [format "%s skew %.1f ps in %s over %s ps" $clock $skew $part $skew_limit]
    }
  }
}
close $report
report_clock_latency -digits 1 > $out/clock_latency.txt

puts ""
check_annotation $out
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $label: $failure" }
  exit 1
}
puts "PASS $label: every clock's insertion and skew is within its limits"
