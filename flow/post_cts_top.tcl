# Top memory clocks and timing repair

# Follow a clock net up through the tree's buffers to the net that fed the
# memory before the tree; a branch behind a clock gate or any other cell fails
proc reaches_root {net root} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[$net getName] eq $root} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName]]} { return 0 }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return 0 }
    set net $input
  }
  return 0
}

# Release the root clock muxes, kept whole through the tree builder, so that
# their scan inputs can be joined below
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *clock_mux.u_select* [$inst getName]]} { $inst setDoNotTouch 0 }
}

# Give each memory a leaf buffer of its own beside its clock pins, fed from the
# nearest net that feeds leaf buffers of its tree, so that it is clocked with
# the registers that launch into it (review finding R7). A memory clock pin
# loads 25 fF: hung on a register leaf net 32 um away, two of them took that
# net's slew to 99 ps in run 013.
set block [ord::get_db_block]
set parents {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_} [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  # Count only the net's sinks: a leaf buffer's own output pin is on its net too
  set feeds_leaf 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^clkbuf_leaf} [[$iterm getInst] getName]]} { set feeds_leaf 1 }
  }
  if {!$feeds_leaf} continue
  lassign [$inst getLocation] x y
  lappend parents [list $x $y $output]
}
set memories {}
foreach entry $::memory_clock_pins {
  dict lappend memories [[[lindex $entry 0] getInst] getName] $entry
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set attached 0
dict for {name entries} $memories {
  set roots [lsort -unique [lmap entry $entries { lindex $entry 1 }]]
  if {[llength $roots] != 1} { error "memory clocks: $name has clock pins on [join $roots { and }]" }
  set root [lindex $roots 0]
  lassign [[lindex $entries 0 0] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach parent [lsort -integer -index 0 $parents] {
    lassign $parent parent_x parent_y net
    set distance [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {![reaches_root $net $root]} continue
    set best $net
    set best_distance $distance
  }
  if {$best eq ""} { error "memory clocks: $name has no buffer on an ungated branch of $root" }
  set pins {}
  foreach entry $entries {
    set iterm [lindex $entry 0]
    $iterm connect $best
    lappend pins "$name/[[$iterm getMTerm] getName]"
  }
  set safe [regsub -all {[^A-Za-z0-9_]} $name _]
  insert_buffer -load_pins [get_pins $pins] -buffer_cell BUFx12f_ASAP7_75t_R \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clkbuf_memory_$safe -net_name clknet_memory_$safe
  incr attached [llength $pins]
  puts [format "memory clocks: %s on its own buffer from %s, %.1f um away" $name [$best getName] [expr {$best_distance / 1000.0}]]
}
puts "memory clocks: $attached clock pins of [dict size $memories] memories on the register tree"

# Hang each port clock mux's scan input on the core tree's net one buffer
# ahead of its partition's core clock pin, so that in shift the partition's
# port pin takes the scan clock about when its core pin does
set attached 0
foreach entry $::late_clock_pins {
  lassign $entry iterm root inst
  set leaf [[[$inst findITerm core_clk] getNet] getFirstOutput]
  if {$leaf eq "NULL"} { error "port clock muxes: [$inst getName]/core_clk has no driver" }
  set leaf [$leaf getInst]
  if {![regexp {^(BUF|INV|CKINV)} [[$leaf getMaster] getName]]} {
    error "port clock muxes: [$inst getName]/core_clk is driven by [[$leaf getMaster] getName], not a tree buffer"
  }
  set parent [[$leaf findITerm A] getNet]
  if {![reaches_root $parent $root]} { error "port clock muxes: [$parent getName] is not on an ungated branch of $root" }
  # An inverting leaf leaves its input of the other sense: take the leaf's output then
  if {[regexp {INV} [[$leaf getMaster] getName]]} { set parent [[$leaf findITerm Y] getNet] }
  $iterm connect $parent
  incr attached
  puts "port clock muxes: [[$iterm getInst] getName]/A2 on [$parent getName]"
}
puts "port clock muxes: $attached scan inputs on the core tree"

# Take down the trees that the builder grew on each port clock, whose only sinks
# are the root mux's two inputs and the partition's clock pin, and drive the
# partition pin from one buffer after the mux. The partition brings its own tree,
# and the top's part of the port clock latency stays short.
set trimmed 0
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mesquite_port"} { lappend partitions $inst }
}
foreach inst $partitions {
  set pin_net [[$inst findITerm port_clk] getNet]
  set tree {}
  set net $pin_net
  for {set depth 0} {$depth < 24} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^clkbuf_} [$driver getName]]} break
    lappend tree $driver
    set net [[$driver findITerm A] getNet]
  }
  set mux $driver
  # Only the functional input: the scan input is on the core tree
  foreach iterm [list [$mux findITerm B2]] {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "port clocks: [$mux getName] has no functional input B2" }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 24} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^clkbuf_} [[$driver getInst] getName]]} break
      if {[llength [$net getITerms]] > 3} break
      lappend tree [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  # Take the buffers out first; inverters go below, only in pairs, so that the clock keeps its sense
  set names {}
  foreach cell $tree {
    if {[regexp {^BUF} [[$cell getMaster] getName]]} { lappend names [$cell getName] }
  }
  set names [lsort -unique $names]
  if {[llength $names]} {
    remove_buffers [get_cells $names]
    incr trimmed [llength $names]
  }
  # Join the mux straight to the clock pin where only inverter pairs stand between
  foreach iterm [list [$mux findITerm B2]] {
    set net [$iterm getNet]
    set inverters {}
    while {[$net getFirstOutput] ne "NULL"} {
      set cell [[$net getFirstOutput] getInst]
      if {![regexp {^clkbuf_} [$cell getName]] || ![regexp {INV} [[$cell getMaster] getName]]} break
      lappend inverters $cell
      set net [[$cell findITerm A] getNet]
    }
    if {[$net getFirstOutput] ne "NULL" || [llength $inverters] == 0 || [llength $inverters] % 2} continue
    $iterm disconnect
    $iterm connect $net
    foreach cell $inverters {
      set out [[$cell findITerm Y] getNet]
      if {[llength [$out getITerms]] == 1} {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $out
      }
    }
  }

  set mux_out [[$inst findITerm port_clk] getNet]
  insert_buffer -net [get_nets [$mux_out getName]] -buffer_cell BUFx12f_ASAP7_75t_R \
    -buffer_name port_clock_buf_[$inst getName] -net_name port_clock_[$inst getName]
}
puts "port clocks: $trimmed tree cells taken out, one buffer before each partition"

# One buffer at each port clock pin, which now meets its mux directly, and at
# scan_clk, which meets the core and ring muxes that the tree builder left
# whole. scan_clk is no clock in functional mode, where a port that meets
# logic needs a buffer.
set pin_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match port_clk_* [$bterm getName]] && [$bterm getName] ne "scan_clk"} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx12f_ASAP7_75t_R \
    -buffer_name port_clock_pin_buf_[$bterm getName] -net_name port_clock_pin_[$bterm getName]
  incr pin_buffers
}
puts "port clocks: $pin_buffers pin buffers"
detailed_placement

# Keep repair off the MAC inputs' way to the partitions, whose early budget
# already counts this level's port tree. Padding here as well cost flat setup
# in run 013 (-3.3 ps at mac_txN_ready).
set kept_nets 0
set kept_cells 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^mac_(tx[0-7]_ready|rx[0-7]_)} [$bterm getName]]} continue
  set net [$bterm getNet]
  $net setDoNotTouch 1
  incr kept_nets
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[[$cell getMaster] getName] eq "mesquite_port"} continue
    if {![regexp {^BUF} [[$cell getMaster] getName]]} {
      error "MAC inputs: [$bterm getName] meets [$cell getName] ([[$cell getMaster] getName]), not its port buffer"
    }
    $cell setDoNotTouch 1
    [[$cell findITerm Y] getNet] setDoNotTouch 1
    incr kept_cells
    incr kept_nets
  }
}
if {$kept_cells == 0} { error "MAC inputs: no port buffer found" }
puts "MAC inputs: $kept_cells port buffers and $kept_nets nets kept from repair"

# Name the functional mode before post_cts.tcl reads its constraints again: the
# first mode named takes the place of the default one and loses its constraints,
# and the shift mode joins it at the end of this step
set_mode func

source $::env(PROJECT_FLOW)/post_cts.tcl

# Keep the top's port buffers through the repairs at global route, whose setup
# pass took three host inputs' buffers out again in run 010 (electrical
# port_buffers)
set kept {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set cell [[lindex $loads 0] getInst]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
  }
  if {[regexp {^BUF} [[$cell getMaster] getName]]} { lappend kept [$cell getName] }
}
if {[llength $kept]} { set_dont_touch [get_cells $kept] }
puts "port buffers: [llength $kept] kept through repair"

# Repair hold in shift as well, with the shift constraints as a mode of their
# own at both corners. In shift the ring registers take scan_clk through the
# ring root mux in the south channel, about 125 ps after the mean arrival from
# which the shift constraints time every input (run 016: ring_in_data[11] -0.5
# ps at the fast corner). A fixed functional margin on those inputs (run 012:
# 80 ps) depends on where the pins and muxes stand; the mode itself does not.
# Its scenes come before its constraints, so that the port budgets in them find
# their registers' arrivals.
set_mode shift
set_mode func
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
estimate_parasitics -placement
read_sdc -mode shift $::env(LEVEL_SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
check_placement
