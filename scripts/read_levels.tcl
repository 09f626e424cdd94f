# Design reading for the timing checks

proc fail {message} {
  puts "FAIL $::label: $message"
  exit 2
}

# Check the inputs before the long reads
set inputs {PORT_NETLIST PORT_SPEF}
if {$level eq "top"} { lappend inputs TOP_NETLIST TOP_SPEF }
foreach name $inputs {
  if {[string match *_SPEF $name] && $::env($name) eq ""} continue
  if {![file isfile $::env($name)]} { fail "cannot run: $name $::env($name) does not exist" }
}

# Read the corner's libraries
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}

# Link the level; the top takes the partition's own netlist, never its timing view
read_verilog $::env(PORT_NETLIST)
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
if {$::env(PORT_SPEF) ne ""} {
  if {$level eq "top"} {
    foreach name $partitions {
      read_spef -path $name $::env(PORT_SPEF)
    }
  } else {
    read_spef $::env(PORT_SPEF)
  }
}

# Fail a run whose parasitics missed many nets, for a SPEF whose names do
# not match its netlist is read with warnings alone
proc check_annotation {out} {
  report_parasitic_annotation -report_unannotated > $out/parasitics.txt
  set file [open $out/parasitics.txt]
  set annotation [read $file]
  close $file
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "cannot run: no parasitic annotation summary in $out/parasitics.txt"
  }
  set instances [llength [get_cells -hierarchical *]]
  puts "unannotated drivers: $unannotated of about $instances instances (list in $out/parasitics.txt)"
  set spefs [expr {$::level eq "top" ? [list $::env(TOP_SPEF) $::env(PORT_SPEF)] : [list $::env(PORT_SPEF)]}]
  if {"" ni $spefs && $unannotated > 0.01 * $instances} {
    fail "cannot run: more than 1% of the drivers have no parasitics"
  }
}
