# Port clock muxes under their partitions

source $::env(PROJECT_FLOW)/port_buffers.tcl

# Move each port clock's root mux into the rows under the partition's clock pin,
# so that the functional clock runs a few microns from its pin to the
# partition; the scan clock takes the long way instead
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mesquite_port"} continue
  set clock_net [[$inst findITerm port_clk] getNet]
  set driver [$clock_net getFirstOutput]
  if {$driver eq "NULL"} { error "clock mux: [$inst getName]/port_clk has no driver" }
  set mux [$driver getInst]
  set pin_box [[$inst findITerm port_clk] getBBox]
  set x [$pin_box xMin]
  set y [expr {[[$inst getBBox] yMin] - round(3.0 * $dbu)}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  incr moved
  puts "clock mux: [$mux getName] ([[$mux getMaster] getName]) beside [$inst getName]"
}
if {$moved != 8} { error "clock mux: found $moved port clock muxes, expected 8" }
