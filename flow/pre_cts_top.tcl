# Top clock tree settings

source $::env(PROJECT_FLOW)/pre_cts.tcl

# Take the memories' clock pins off their nets, so that the tree builder puts
# them on no tree of their own; they join the register tree after it is built
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^fake(ram|regfile)} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "memory clock pin [$inst getName]/[[$iterm getMTerm] getName] is open" }
    lappend ::memory_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "memory clocks: [llength $::memory_clock_pins] clock pins taken off their nets for the tree"
