# ----------------------------------------------------------------------------
# antenna_names.tcl
# Cells and input nets under antenna violations
# ----------------------------------------------------------------------------

set boxes_file    $::env(ANTENNA_BOXES)
set names_file    $::env(ANTENNA_NAMES)
set odb_file      $::env(ANTENNA_ODB)
set partition_odb [expr {[info exists ::env(ANTENNA_PARTITION_ODB)] ? $::env(ANTENNA_PARTITION_ODB) : ""}]

# Bucket edge of the instance index, in um
set bucket_size 20.0

proc fail {message} {
  puts "ANTENNA NAMES FAIL: $message"
  exit 1
}

# ============================================================================
# Databases
# ============================================================================
proc load_block {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || $chip eq ""} {
    fail "no design in $path"
  }
  return [$chip getBlock]
}

# Instances by bucket, so that a lookup scans a few cells only
proc index_block {block} {
  global bucket_size buckets
  set name [$block getName]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($bucket_size * $dbu)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x_first [expr {[$box xMin] / $step}]
    set x_last  [expr {[$box xMax] / $step}]
    set y_first [expr {[$box yMin] / $step}]
    set y_last  [expr {[$box yMax] / $step}]
    for {set x $x_first} {$x <= $x_last} {incr x} {
      for {set y $y_first} {$y <= $y_last} {incr y} {
        lappend buckets($name,$x,$y) $inst
      }
    }
  }
}

# Smallest instance whose box holds the point (x, y), in database units
proc find_inst {block x y} {
  global bucket_size buckets
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($bucket_size * $dbu)}]
  set key [$block getName],[expr {$x / $step}],[expr {$y / $step}]
  set found ""
  set found_area 0
  if {![info exists buckets($key)]} {
    return ""
  }
  foreach inst $buckets($key) {
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
      if {$found eq "" || $area < $found_area} {
        set found $inst
        set found_area $area
      }
    }
  }
  return $found
}

# Point of the top in the coordinates of the master of inst
proc to_master {inst x y} {
  set origin [$inst getOrigin]
  set dx [expr {$x - [lindex $origin 0]}]
  set dy [expr {$y - [lindex $origin 1]}]
  switch [$inst getOrient] {
    R0    { return [list $dx $dy] }
    R90   { return [list $dy [expr {-$dx}]] }
    R180  { return [list [expr {-$dx}] [expr {-$dy}]] }
    R270  { return [list [expr {-$dy}] $dx] }
    MX    { return [list $dx [expr {-$dy}]] }
    MY    { return [list [expr {-$dx}] $dy] }
    MXR90 { return [list $dy $dx] }
    MYR90 { return [list [expr {-$dy}] [expr {-$dx}]] }
  }
  fail "orientation [$inst getOrient] of [$inst getName]"
}

proc inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins "[$mterm getName]=[expr {$net eq "NULL" || $net eq "" ? "(none)" : [$net getName]}]"
  }
  return [join $pins " "]
}

# Name of what lies under the point (x, y) um of block, with prefix as the
# path of the block's own instance
proc describe {block x y prefix} {
  global partition_block
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set inst [find_inst $block $x $y]
  if {$inst eq ""} {
    return "no instance under the gate in [$block getName]"
  }
  set master [$inst getMaster]
  set name $prefix[$inst getName]
  if {[$master getType] ne "BLOCK"} {
    return "$name ([$master getName]) [inputs $inst]"
  }
  if {[info exists partition_block] && [$master getName] eq [$partition_block getName]} {
    set point [to_master $inst $x $y]
    return [describe $partition_block [expr {double([lindex $point 0]) / $dbu}] \
              [expr {double([lindex $point 1]) / $dbu}] $name/]
  }
  return "inside macro instance $name ([$master getName])"
}

set block [load_block $odb_file]
index_block $block
puts "[$block getName]: [llength [$block getInsts]] instances"
if {$partition_odb ne ""} {
  set partition_block [load_block $partition_odb]
  index_block $partition_block
  puts "[$partition_block getName]: [llength [$partition_block getInsts]] instances"
}

# ============================================================================
# Violations
# ============================================================================
# A line of the boxes file holds the number, rule and cell of a violation,
# its box in that cell and its box in the top cell. A violation inside the
# partition cell is looked up in the partition database by its own box,
# every other one in the top database by its top box.
if {[catch {open $boxes_file} input]} {
  fail "cannot read $boxes_file"
}
set output [open $names_file w]
set count 0
while {[gets $input line] >= 0} {
  if {[llength $line] != 11} {
    fail "bad line in $boxes_file: $line"
  }
  lassign $line number rule cell left bottom right top top_left top_bottom top_right top_top
  if {[info exists partition_block] && $cell eq [$partition_block getName]} {
    set text [describe $partition_block [expr {($left + $right) / 2.0}] \
                [expr {($bottom + $top) / 2.0}] "$cell/"]
  } else {
    set text [describe $block [expr {($top_left + $top_right) / 2.0}] \
                [expr {($top_bottom + $top_top) / 2.0}] ""]
  }
  puts $output [format "%6d  %-17s %s" $number $rule $text]
  incr count
}
close $input
puts $output "ANTENNA NAMES DONE ($count violations)"
close $output
puts "ANTENNA NAMES DONE ($count violations)"
