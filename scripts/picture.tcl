read_db $::env(PLACED_DB)

if {[info exists ::env(PICTURE_LAYERS)] && $::env(PICTURE_LAYERS) ne {}} {
  # a routed layout: the named metal layers, cell outlines and register files, no fill
  gui::set_display_controls "Layers/*" visible false
  foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
} else {
  # cell outlines and the register files' M4, wires and straps hidden
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false

  # cells are too small to draw at this scale, so their density is shown instead
  gui::set_heatmap Placement GridX 2
  gui::set_heatmap Placement GridY 2
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 720 $::env(PICTURE)
exit
