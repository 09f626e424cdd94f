# MAC nets at the top

# Keep each MAC and port reset pin wired straight to the partition pin above it.
# The partition buffers these pins itself, and buffers at the top would have to
# stand in the channels beside the partitions, which the routes then crowd.
set block [ord::get_db_block]
set held 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(mac_(tx|rx)\d_|rst_port_n_)} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set_dont_touch [get_nets [$net getName]]
  incr held
}
puts "MAC nets: $held held as straight wires"
