# Stage timing and clock report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(REPORT_OUT)
file mkdir $out
set block [ord::get_db_block]

# Take parasitics from the stage
set_propagated_clock [all_clocks]
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(REPORT_SPEF) }
} else {
  estimate_parasitics -placement
}

# Summarize setup and hold by clock and corner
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
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold_paths.txt

# Report clock arrival at the sinks
foreach corner {slow fast} {
  report_clock_latency -corner $corner > $out/clock_latency_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# Count cells by kind and threshold flavour
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set kind other
  if {[regexp {^hold} [$inst getName]]} { set kind hold }
  if {[regexp {^clkbuf|^clkload|^clkinv|^CTS_} [$inst getName]]} { set kind clock }
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour
  dict incr counts cells
  dict incr counts ${kind}_cells
  dict incr counts vt_$flavour
  foreach key [list area ${kind}_area] {
    if {![dict exists $counts $key]} { dict set counts $key 0.0 }
    dict set counts $key [expr {[dict get $counts $key] + $area}]
  }
}
set figures [open $out/figures.txt w]
dict for {key value} $counts { puts $figures "$key $value" }
close $figures
puts "stage report: $stage written to $out"
