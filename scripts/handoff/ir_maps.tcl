# An error in the GUI leaves it open and waiting, so every error ends the session here.
if {[catch {
  source [file join [file dirname [info script]] .. ir_estimate.tcl]

  # MAPS
  # The static drop of each rail on M1 over the whole die, with its scale and the PD_CC region.
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  gui::set_heatmap IRDrop ShowLegend 1
  gui::set_heatmap IRDrop Layer M1
  gui::set_heatmap IRDrop GridX 2
  gui::set_heatmap IRDrop GridY 2
  set die [$block getDieArea]
  foreach net $::env(MAP_NETS) {
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop rebuild
    save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
      -resolution $::env(IMAGE_RESOLUTION) $::env(IR_MAPS)/$net.png
  }
} message]} {
  puts "ERROR $message"
  exit 1
}
exit
