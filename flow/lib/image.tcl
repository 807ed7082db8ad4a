read_db $::env(BUILD_DIR)/$::env(IMAGE_DB)
gui::set_display_controls "Misc/Instances/Names" visible false

# A placed database shows its density over the tap straps, a routed one its wiring.
if {[info exists ::env(IMAGE_ROUTED)]} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/TopMetal2" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
} else {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/TopMetal2" visible true
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
save_image -area [ord::get_die_area] -resolution 6.0 $::env(IMAGE)
