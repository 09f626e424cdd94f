# Placed design checks and timing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set out $::env(CHECK_OUT)
set failures {}

# Check that every placed cell is legal, macros included
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# Check that the macros lie inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Check that every supply pin is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr open_supplies] <= 5} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

# Check the constraints for unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
set gaps {}
set asynchronous [expr {[info exists ::env(BLOCK_ASYNC_PINS)] ? $::env(BLOCK_ASYNC_PINS) : {}}]
foreach line [split [sta::redirect_string_end] "\n"] {
  # Keep the names that check_setup lists; notes that the timer prints on its
  # first use of a library or a model are no gaps in the constraints
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  # A hardened block's view has no check at its asynchronous inputs; the
  # top's set_max_delay bounds the paths into them
  set pin [get_pins -quiet $name]
  if {[llength $pin] && [get_property $pin lib_pin_name] in $asynchronous} {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} continue
  }
  # A register behind an asynchronous input, such as a synchronizer's first
  # stage, has no clocked arrival, and this timer's check_setup lists it even
  # when a set_max_delay from the input bounds its path; such a pin is timed
  if {[llength $pin]} {
    set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {[llength $ends] && [[lindex $ends 0] is_path_delay]} continue
  }
  lappend gaps $name
}
if {[llength $gaps]} {
  lappend failures "constraints: $gaps"
}

# Time the placement at the slow corner
estimate_parasitics -placement
set summary [open $out/timing.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {corner side} {slow max fast min slow min} {
    set worst ""
    set total 0.0
    set ends [find_timing_paths -corner $corner -path_delay $side -to $clock -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    if {$worst ne ""} {
      puts $summary [format "%s %s %s wns %.1f tns %.1f endpoints %d" $name $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total [llength $ends]]
    }
  }
}
close $summary
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup_paths.txt
report_checks -corner fast -path_delay min -group_path_count 5 > $out/hold_paths.txt

# Count cells by threshold flavour, and the placed area
set flavours {R 0 L 0 SL 0}
set cells 0
set area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set figures [open $out/figures.txt w]
puts $figures "cells $cells"
puts $figures [format "cell_area_um2 %.1f" $area]
puts $figures [format "core_area_um2 %.1f" $core_area]
dict for {flavour count} $flavours {
  puts $figures [format "vt_%s_pct %.1f" [string tolower $flavour] [expr {100.0 * $count / max($cells, 1)}]]
}
close $figures

# Write the placed netlist without taps, for the equivalence check
set taps [lsort -unique [lmap inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^TAPCELL} $name]} continue
  set name
}]]
write_verilog -remove_cells $taps $out/3_place.v

if {[llength $failures]} {
  foreach failure $failures { puts "FLOW CHECK FAILED: $failure" }
  exit 1
}
puts "flow checks: placement, macros, supplies and constraints are clean"
