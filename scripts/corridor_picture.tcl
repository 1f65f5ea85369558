# openroad -no_splash -exit scripts/corridor_picture.tcl, under xvfb-run, with ODB and PNG set
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# arm and corridor: the die above the south row of partitions
set row_top [$die yMax]
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match RM_* [$master getName]]} {
    lappend srams [$inst getName]
  } else {
    set row_top [expr {min($row_top, [[$inst getBBox] yMax])}]
  }
}
if {$row_top == [$die yMax] || [llength $srams] == 0} {
  puts "corridor_picture: FAIL, no partition row or SRAM in $::env(ODB)"
  exit 1
}
set area [list [expr {[$die xMin] / $micron}] [expr {$row_top / $micron - 60}] \
  [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]

# clock trunk nets
set trunk {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk [$net getName]
  }
}
if {[llength $trunk] == 0} {
  puts "corridor_picture: FAIL, no net with the rule clock_trunk in $::env(ODB)"
  exit 1
}
puts "corridor_picture: area $area um, [llength $trunk] trunk nets, SRAMs $srams"

# cells without fill, trunk in cyan, SRAMs in green
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $trunk {
    gui::highlight_net $name 2
  }
  foreach name $srams {
    gui::highlight_inst $name 0
  }
  save_image -area $area -width 3200 $::env(PNG)
}
gui::show $view false
