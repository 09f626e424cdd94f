# Functional ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(ECO_PATCH)

# Time both modes as sign-off does: the functional constraints on the built
# tree, and shift as a mode of its own at both corners. Naming the first mode
# drops the constraints that loading read, so they are read again.
set_mode func
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_mode shift
set_mode func
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(LEVEL_SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts "eco: $text"
  puts $::report $text
  flush $::report
}

# Find an instance by its netlist name, whose brackets the database escapes
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} { error "eco: no instance $name in the routed database" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
  return $net
}

# Record the start: every instance with its master and place
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
note "start: [dict size $start] instances"

# Take the fill out, so that new cells find room
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
note "fill: $fillers filler cells taken out"
global_route -start_incremental

# Make the new nets and find the nets that the cones join
set new_nets {}
proc resolve {reference} {
  lassign $reference kind first second
  switch $kind {
    new {
      if {![dict exists $::new_nets $first]} {
        dict set ::new_nets $first [odb::dbNet_create $::block $first]
      }
      return [dict get $::new_nets $first]
    }
    pin { return [pin_net [find_inst $first] $second] }
    port {
      set bterm [$::block findBTerm $first]
      if {$bterm eq "NULL"} { error "eco: no port $first" }
      return [$bterm getNet]
    }
    default { error "eco: cannot resolve $reference" }
  }
}

# Build the cones' gates
set new_cells {}
set joined {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $connections {
    set pin [lindex $connection 0]
    set net [resolve [lrange $connection 1 end]]
    [$inst findITerm $pin] connect $net
    if {[lindex $connection 1] ne "new"} { dict set joined [$net getName] $net }
  }
  lappend new_cells $inst
}
note "cones: [llength $new_cells] gates, [dict size $joined] released nets joined"

# Add the new registers as scan flops beside their released neighbours
set new_flops {}
set beside {}
foreach register $eco_registers {
  lassign $register name master_name data output sibling_name
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
    error "eco: $name is a $master_name, which has no scan twin"
  }
  set sibling [find_inst $sibling_name]
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] [string map {[ \\[ ] \\]} $name]]
  [$flop findITerm D] connect [resolve $data]
  if {[lindex $data 0] ne "new"} { dict set joined [[resolve $data] getName] [resolve $data] }
  [$flop findITerm QN] connect [resolve [list new $output]]
  [$flop findITerm CLK] connect [pin_net $sibling CLK]
  [$flop findITerm SE] connect [pin_net $sibling SE]
  lassign [$sibling getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  lappend new_flops $flop
  dict lappend beside [$sibling getName] $flop
}
note "registers: [llength $new_flops] new scan flops on their neighbours' clock nets"

# Move the changed registers onto their new cones
set old_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint kind name pin target
  if {$kind ne "pin"} { error "eco: endpoint $endpoint is not a register pin" }
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [resolve $target]
  if {$old ne "NULL"} { dict set old_nets [$old getName] $old }
}
note "endpoints: [llength $eco_endpoints] register inputs moved to new cones"

# Sweep the gates that now drive nothing, back from the old cones
set removed {}
set work [dict keys $old_nets]
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads} continue
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master getType] ne "CORE" || [$driver isDoNotTouch] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} continue
    set busy 0
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $net} continue
      set busy 1
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
    lappend work {*}$inputs
  }
  odb::dbNet_destroy $net
}
foreach line $removed { puts $report "removed $line" }
note "sweep: [llength $removed] gates of the old cones removed"

# Stitch each group of new flops into the chain right after its neighbour.
# The shift path may share a slew buffer with the neighbour's loads before
# its own hold buffers, so the flops go in where the path stops being shared.
proc scan_kind {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI"} { return 1 }
  if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} { return 1 }
  if {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} { return 1 }
  return 0
}
proc is_buffer {iterm} {
  return [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]
}
proc scan_reach {net {depth 0}} {
  if {$depth > 16} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [scan_kind $iterm]} { return $iterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![is_buffer $iterm]} continue
    set found [scan_reach [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]
    if {$found ne ""} { return $found }
  }
  return ""
}
proc exclusive {iterm} {
  if {[scan_kind $iterm]} { return 1 }
  if {![is_buffer $iterm]} { return 0 }
  set net [[[$iterm getInst] findITerm Y] getNet]
  set inputs {}
  foreach other [$net getITerms] { if {![$other isOutputSignal]} { lappend inputs $other } }
  if {[llength $inputs] != 1 || [llength [$net getBTerms]]} { return 0 }
  return [exclusive [lindex $inputs 0]]
}
proc scan_entry {net {depth 0}} {
  if {$depth > 16} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[exclusive $iterm] && ([scan_kind $iterm] || [scan_reach [[[$iterm getInst] findITerm Y] getNet]] ne "")} { return $iterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![is_buffer $iterm]} continue
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {[scan_reach $output] ne ""} { return [scan_entry $output [expr {$depth + 1}]] }
  }
  return ""
}
set stitched 0
dict for {sibling_name flops} $beside {
  set sibling [find_inst $sibling_name]
  set successor [scan_entry [pin_net $sibling QN]]
  if {$successor eq ""} { error "eco: no scan path leaves $sibling_name" }
  set shift_net [$successor getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $shift_net
    set shift_net [pin_net $flop QN]
    incr stitched
  }
  $successor disconnect
  $successor connect $shift_net
  puts $report "chain [$sibling getName] -> [join [lmap flop $flops { $flop getName }] { -> }] -> [[$successor getInst] getName]/[[$successor getMTerm] getName]"
}
note "scan: $stitched new flops stitched after their neighbours"

# Follow each neighbour's chain to its scan output, and write the stitch
# report again with the new lengths and ends
proc chain_of {inst} {
  for {set steps 0} {$steps < 5000} {incr steps} {
    set output [expr {[string match scan_lockup_* [$inst getName]] ? "Q" : "QN"}]
    set successor [scan_reach [pin_net $inst $output]]
    if {$successor eq ""} { error "eco: the chain stops after [$inst getName]" }
    set inst [$successor getInst]
    if {[regexp {^scan_out_gate_(\d+)$} [$inst getName]]} { return [list [lindex [regexp -inline {\d+$} [$inst getName]] 0]] }
  }
  error "eco: no scan output within 5000 steps of [$inst getName]"
}
set chains {}
set input [open $::env(ECO_SCAN_REPORT)]
set lines [split [string trimright [read $input] \n] \n]
close $input
dict for {sibling_name flops} $beside {
  set chain [chain_of [find_inst $sibling_name]]
  dict lappend chains $chain [list [string map {\\ {}} [[find_inst $sibling_name] getName]] $flops]
}
set output [open $::env(ECO_SCAN_OUT) w]
foreach line $lines {
  if {[regexp {^chain (\d+) flops (\d+) first (\S+) last (\S+)$} $line -> chain count first last] && [dict exists $chains $chain]} {
    foreach entry [dict get $chains $chain] {
      lassign $entry sibling flops
      incr count [llength $flops]
      if {$sibling eq [string map {\\ {}} $last]} { set last [[lindex $flops end] getName] }
    }
    set line "chain $chain flops $count first $first last $last"
    note "scan: chain $chain now has $count flops"
  }
  puts $output $line
}
close $output

# Start each new gate at the centre of what it connects, then legalize the new
# cells alone while every released cell is locked
proc centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
      lassign [$peer getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {!$count} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
foreach pass {1 2 3 4 5 6} {
  foreach inst $new_cells {
    set place [centre $inst]
    if {![llength $place]} continue
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} { error "eco: [$inst getName] connects to nothing placed" }
}

proc lock_released {} {
  set ::locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
}
proc unlock_released {} {
  foreach inst $::locked { $inst setPlacementStatus PLACED }
}
lock_released
detailed_placement
unlock_released

# Route the change: guides for the touched nets, then the detailed router on
# the nets that have no wires
proc route_change {nets} {
  set count 0
  foreach net $nets {
    if {[catch {$net getName}]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr count
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  return $count
}

# Nets on the pins of every cell that is new, resized or moved since the start
proc changed_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name]} {
      lassign [dict get $::start $name] master x y orient
      lassign [$inst getLocation] now_x now_y
      if {$master eq [[$inst getMaster] getName] && $now_x == $x && $now_y == $y && [$inst getOrient] eq $orient} continue
    }
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
    }
  }
  return $nets
}

# Extract the routed wires and read them at every corner of both modes
proc extract {round} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_round_$round.spef
  write_spef $spef
  foreach scene {slow fast shift_slow shift_fast} { read_spef -corner $scene $spef }
}

proc worst {side} {
  set worst ""
  foreach mode {func shift} {
    set_mode $mode
    set slack [worst_slack -$side]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  set_mode func
  return [format %.1f $worst]
}

# Name the worst endpoints of a side in each mode, for the record
proc worst_ends {side round} {
  foreach mode {func shift} {
    set_mode $mode
    foreach path [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$slack > 20} continue
      puts $::report [format "round %d %s %s: %.1f ps at %s from %s" $round $mode [expr {$side eq "max" ? "setup" : "hold"}] \
        $slack [get_full_name [$path endpoint]] [get_full_name [$path startpoint]]]
    }
  }
  set_mode func
}

set rerouted [dict merge [changed_nets] $joined $old_nets]
set eco_nets [dict merge [changed_nets] $joined]
route_change [dict values $rerouted]
set round 0
extract $round
note "round $round: setup [worst max] ps, hold [worst min] ps with extracted wires, both modes and corners"
worst_ends min $round

# Repair only the nets of the change, with every released cell and every
# other net held, so that what the release closed stays as it is
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
while {$round < 3 && ([worst max] < 0 || [worst min] < 0)} {
  incr round
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  note "round $round: [dict size $eco_nets] nets of the change free, [llength $held] cells and [llength $held_nets] nets held"
  global_route -start_incremental
  foreach mode {func shift} {
    set_mode $mode
    repair_timing -setup -skip_pin_swap
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }
  set_mode func
  foreach inst $held { $inst setDoNotTouch 0 }
  foreach net $held_nets { $net setDoNotTouch 0 }
  remove_fillers
  lock_released
  detailed_placement
  unlock_released
  set fresh [changed_nets]
  set touched {}
  dict for {name net} $fresh {
    if {![dict exists $rerouted $name] || [$net getWire] eq "NULL"} { dict set touched $name $net }
  }
  dict for {name net} $fresh { dict set eco_nets $name $net }
  set rerouted [dict merge $rerouted $fresh]
  route_change [dict values $touched]
  filler_placement $::env(FILL_CELLS)
  extract $round
  note "round $round: setup [worst max] ps, hold [worst min] ps"
  worst_ends min $round
}
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Count what changed against the start
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} { incr moved }
}
note "cells: $added added, $resized resized, $moved moved, [llength $removed] removed, [dict size $rerouted] nets rerouted"

# Fill again and join the supplies of the new cells
remove_fillers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Save the patched database for the finish steps
close $report
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
