# ----------------------------------------------------------------------------
# pin_rows.tcl
# Pin rows along the die edges
# ----------------------------------------------------------------------------

# Names of the bits of a bus, LSB first.
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

# Places names along one die edge, from track start in steps of pitch
# tracks. Tracks follow tracks.tcl: 0.42 um in y, 0.48 um in x.
proc place_row {names edge layer start pitch} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set right [expr {[$die xMax] / double($dbu)}]
  set top   [expr {[$die yMax] / double($dbu)}]
  set index 0
  foreach name $names {
    set track [expr {$start + $index * $pitch}]
    switch $edge {
      west  { set location [list 0.0 [expr {$track * 0.42}]];    set size {1.0 0.2} }
      east  { set location [list $right [expr {$track * 0.42}]]; set size {1.0 0.2} }
      south { set location [list [expr {$track * 0.48}] 0.0];    set size {0.2 1.0} }
      north { set location [list [expr {$track * 0.48}] $top];   set size {0.2 1.0} }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}
