# Scan chain stitch by placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set max_length $::env(SCAN_MAX_FLOPS)
set tree_roots $::env(SCAN_TREE_ROOTS)
set band [expr {round(5.0 * [[$db getTech] getDbUnitsPerMicron])}]

# Trace a clock pin back to the port at the root of its tree
proc tree_root {net roots} {
  set frontier [list $net]
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $roots} { return [$bterm getName] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|DLL|DHL)} $master]} continue
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          if {[regexp {^ICG} $master] && [[$input getMTerm] getName] ne "CLK"} continue
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return ""
}

# Return the net on a pin, making one where the pin is open
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Put a new cell where another stands; legalization moves it later
proc place_beside {inst near} {
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Order items {x y payload} in bands across the core, turning at each band's end
proc snake {items band} {
  set keyed [lmap item $items { list [expr {[lindex $item 1] / $band}] [lindex $item 0] [lindex $item 2] }]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set ordered {}
  set row {}
  set current -1
  foreach item $keyed {
    if {[lindex $item 0] != $current && [llength $row]} {
      lappend ordered {*}[expr {$current % 2 ? [lreverse $row] : $row}]
      set row {}
    }
    set current [lindex $item 0]
    lappend row [lindex $item 2]
  }
  lappend ordered {*}[expr {$current % 2 ? [lreverse $row] : $row}]
  return $ordered
}

# Group the scan flops by clock tree, and within a tree by the clock net that
# each takes, so that neighbours on a chain share a branch of the tree and the
# shift paths between them need little hold repair
set by_tree {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set root [tree_root $clock_net $tree_roots]
  if {$root eq ""} { error "scan stitch: no clock tree reaches [$inst getName]" }
  lassign [$inst getLocation] x y
  dict lappend by_tree $root [list [$clock_net getName] $x $y $inst]
}

# Chain each tree's groups in bands across the core by their centres, and the
# flops of each group in bands across the group
set order {}
foreach root $tree_roots {
  if {![dict exists $by_tree $root]} continue
  set groups {}
  foreach flop [dict get $by_tree $root] {
    dict lappend groups [lindex $flop 0] [lrange $flop 1 3]
  }
  set centres {}
  dict for {name members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set count [llength $members]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $name]
  }
  foreach name [snake $centres [expr {4 * $band}]] {
    foreach inst [snake [dict get $groups $name] $band] {
      lappend order [list $root $inst]
    }
  }
}
set total [llength $order]
set length [expr {($total + $chain_count - 1) / $chain_count}]
if {$length > $max_length} {
  error "scan stitch: $total flops need chains of $length, over $max_length"
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set test_mode [[$block findBTerm test_mode] getNet]
set report [open $::env(SCAN_REPORT) w]
set lockups 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  # End the chain on the last flop that is no synchronizer's first stage
  set keeper [llength $members]
  while {[incr keeper -1] > 0} {
    set name [string map {\\ {}} [[lindex $members $keeper 1] getName]]
    if {![regexp {\.stage1(\[\d+\])?\$} $name]} break
  }
  if {$keeper < [llength $members] - 1} {
    set members [concat [lreplace $members $keeper $keeper] [list [lindex $members $keeper]]]
  }

  # Connect scan_in to the first flop
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  [[lindex $members 0 1] findITerm SI] connect $head

  # Chain the flops, with a lockup latch where the clock tree changes
  for {set i 1} {$i < [llength $members]} {incr i} {
    lassign [lindex $members $i-1] from_root from
    lassign [lindex $members $i] to_root to
    set shift_net [net_of $from QN]
    if {$from_root ne $to_root} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$i"]
      [$lockup findITerm CLK] connect [[$from findITerm CLK] getNet]
      [$lockup findITerm D] connect $shift_net
      set shift_net [odb::dbNet_create $block "scan_lockup_${chain}_${i}_q"]
      [$lockup findITerm Q] connect $shift_net
      place_beside $lockup $from
      puts $report "lockup scan_lockup_${chain}_$i $from_root $to_root"
      incr lockups
    }
    [$to findITerm SI] connect $shift_net
  }

  # Gate the chain's output with test_mode, in place of the RTL's constant
  set tail [lindex $members end 1]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  set only_ties 1
  foreach iterm [$old_net getITerms] {
    if {![regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} { set only_ties 0 }
  }
  if {$only_ties && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $old_net
  }
  set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  $port connect $out_net
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect [net_of $tail QN]
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $out_net
  place_beside $gate $tail

  puts $report "chain $chain flops [llength $members] first [[lindex $members 0 1] getName] last [$tail getName]"
}
close $report
global_connect
puts "scan stitch: $total flops in $chain_count chains of at most $length, $lockups lockup latches"
