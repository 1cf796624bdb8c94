# ----------------------------------------------------------------------------
# layout_png.tcl
# Small layout picture of a database
# ----------------------------------------------------------------------------
# Usage: KPB_ODB=... KPB_PNG=... openroad -no_init -exit scripts/layout_png.tcl
# (under xvfb-run). The picture is drawn by the GUI in the background.
# KPB_MARK_INSTS and KPB_MARK_NETS take name patterns (globs) drawn in the
# first and second highlight colour, and KPB_LABEL_MACROS=1 names every
# macro at its centre. KPB_DRAW_CELLS=1 fills every standard cell in the
# third highlight colour.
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
  gui::set_display_controls "Misc/Labels" visible true

  # Standard cells
  # The viewer leaves out cells a pixel or two high and draws the rest as
  # thin grey outlines. A highlight group is filled and drawn at any size.
  # Marked cells are skipped to keep their own colour on top.
  if {[info exists ::env(KPB_DRAW_CELLS)] && $::env(KPB_DRAW_CELLS)} {
    set marks [expr {[info exists ::env(KPB_MARK_INSTS)] ? $::env(KPB_MARK_INSTS) : {}}]
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {![$master isCore] || [$master isFiller]} {
        continue
      }
      set name [$inst getName]
      set marked 0
      foreach pattern $marks {
        if {[string match $pattern $name]} {
          set marked 1
          break
        }
      }
      if {!$marked} {
        gui::highlight_inst $name 2
      }
    }
  }

  # Marked objects
  # The select command takes globs, although its help says regular
  # expressions. An unrouted net is drawn as lines from its driver to its
  # loads.
  foreach {variable type group} {KPB_MARK_INSTS Inst 0 KPB_MARK_NETS Net 1} {
    if {[info exists ::env($variable)]} {
      foreach pattern $::env($variable) {
        if {[select -type $type -name $pattern -highlight $group] == 0} {
          error "layout_png.tcl: no [string tolower $type] matches $pattern"
        }
      }
    }
  }

  # Macro names
  if {[info exists ::env(KPB_LABEL_MACROS)] && $::env(KPB_LABEL_MACROS)} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        add_label -position [list $x $y] -anchor center -color white -size 12 \
          [regsub {\.u_macro$} [$inst getName] {}]
      }
    }
  }

  set pixels [expr {[info exists ::env(KPB_PIXELS)] ? $::env(KPB_PIXELS) : 900}]
  save_image -resolution [expr {$width / double($pixels)}] $::env(KPB_PNG)
}
gui::show $drawing false
