# Port buffers

# Buffer every input that the stock port buffering skips (inputs under case
# analysis, such as test_mode, scan_en and scan_in), so that each port meets
# one buffer; clock inputs are left to the tree
set block [ord::get_db_block]
set clock_ports $::env(CLOCK_PORTS)
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[lsearch -exact $clock_ports $name] >= 0} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isDoNotTouch]} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  if {[llength $loads] == 0} continue
  set safe [regsub -all {[^A-Za-z0-9_]} $name _]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_buf_$safe -net_name port_buf_${safe}_net
  incr added
}

# Buffer every output whose driver is not a buffer, such as the scan outputs'
# gates that the chain stitch adds after the stock port buffering
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isDoNotTouch]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set safe [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_buf_$safe -net_name port_buf_${safe}_net
  incr added
}
puts "port buffers: $added ports buffered"
