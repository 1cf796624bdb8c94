# ----------------------------------------------------------------------------
# layout_png.tcl
# Small layout picture of a database
# ----------------------------------------------------------------------------
# Usage: KPB_ODB=... KPB_PNG=... openroad -no_init -exit scripts/layout_png.tcl
# (under xvfb-run). The picture is drawn by the GUI in the background.
read_db $::env(KPB_ODB)

set drawing {
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set pixels [expr {[info exists ::env(KPB_PIXELS)] ? $::env(KPB_PIXELS) : 900}]
  save_image -resolution [expr {$width / double($pixels)}] $::env(KPB_PNG)
}
gui::show $drawing false
