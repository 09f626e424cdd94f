# Top memory clocks and timing repair

# Follow a clock net up through the tree's buffers to the net that fed the
# memory before the tree; a branch behind a clock gate or any other cell fails
proc reaches_root {net root} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[$net getName] eq $root} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return 0 }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return 0 }
    set net $input
  }
  return 0
}

# Hang each memory clock pin on the parent of the nearest leaf buffer of its
# tree, one buffer ahead of the registers that launch into it (review finding R7)
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf} [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  lassign [$inst getLocation] x y
  lappend leaves [list $x $y $input]
}
set attached 0
foreach entry $::memory_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y parent
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {![reaches_root $parent $root]} continue
    set best $parent
    set best_distance $distance
  }
  if {$best eq ""} {
    set best [$block findNet $root]
    puts "memory clocks: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no leaf buffer on an ungated branch of $root, so it goes back on the root net"
  }
  $iterm connect $best
  incr attached
}
puts "memory clocks: $attached clock pins on the register tree"

source $::env(PROJECT_FLOW)/post_cts.tcl
