if {[catch {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set unit [$block getDbUnitsPerMicron]
  set width [expr {[$die dx] / double($unit)}]
  set height [expr {[$die dy] / double($unit)}]
  set resolution [expr {max($width, $height) / 1600.0}]

  # placement density over cells and macros, without the grid
  set options {}
  foreach {control visible} {Nets/Power false Nets/Ground false {Heat Maps/Placement Density} true} {
    lappend options -display_option [list $control $visible]
  }
  save_image -resolution $resolution {*}$options $::env(IMAGE)
} error]} {
  puts stderr $error
  exit 1
}
exit
