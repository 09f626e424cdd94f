# Layout picture of an ECO's cells

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Select the change's cells and frame them with a margin
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set box {}
set count 0
foreach pattern $::env(IMAGE_CELLS) {
  foreach inst [$block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
    select -type Inst -name [$inst getName]
    lassign [$inst getLocation] x y
    if {![llength $box]} { set box [list $x $y $x $y] }
    lset box 0 [expr {min([lindex $box 0], $x)}]
    lset box 1 [expr {min([lindex $box 1], $y)}]
    lset box 2 [expr {max([lindex $box 2], $x)}]
    lset box 3 [expr {max([lindex $box 3], $y)}]
    incr count
  }
}
if {!$count} { error "eco image: no cell matches $::env(IMAGE_CELLS)" }
set margin [expr {5.0 * $dbu}]
set area [lmap value $box sign {-1 -1 1 1} { expr {($value + $sign * $margin) / double($dbu)} }]
if {[info exists ::env(IMAGE_AREA)]} { set area $::env(IMAGE_AREA) }
puts "eco image: $count cells selected in [join $area { }] um"
# Show the cells without their wires, so that the selected ones stand out
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
