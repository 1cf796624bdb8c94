# ----------------------------------------------------------------------------
# lef_antenna.tcl
# Pin antenna areas in the partition abstract
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set abstract $::env(KPB_VIEW_LEF)

# Cell pin figures
# The Tcl binding cannot return a pin's antenna areas, so each library is
# written out with write_macro_lef and the figures are read from that text.
# Only the default (OXIDE1) model is taken.
set scratch [file rootname $abstract]_cells.lef
foreach lib [[ord::get_db] getLibs] {
  odb::write_macro_lef $lib $scratch
  set stream [open $scratch]
  foreach line [split [read $stream] \n] {
    regexp {^\s*MACRO\s+(\S+)} $line -> master
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set oxide OXIDE1
    }
    regexp {^\s*ANTENNAMODEL\s+(\S+)} $line -> oxide
    if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value] && $oxide eq "OXIDE1"} {
      set key $kind,$master,$pin
      if {![info exists cell_area($key)] || $value > $cell_area($key)} {
        set cell_area($key) $value
      }
    }
  }
  close $stream
}
file delete $scratch

# Net sums per block pin
# Gate area counts the input pins on the net. Diffusion counts every pin on
# it, which takes in the gate diodes of the inputs as well as the drivers.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getMaster]
    set pin  [[$iterm getMTerm] getName]
    if {[$iterm getIoType] eq "INPUT" && [info exists cell_area(GATE,[$cell getName],$pin)]} {
      set gate [expr {$gate + $cell_area(GATE,[$cell getName],$pin)}]
    }
    if {[info exists cell_area(DIFF,[$cell getName],$pin)]} {
      set diff [expr {$diff + $cell_area(DIFF,[$cell getName],$pin)}]
    }
  }
  set lines {}
  if {[$bterm getIoType] eq "INPUT" && $gate > 0} {
    lappend lines [format "    ANTENNAGATEAREA %.5f ;" $gate]
  }
  if {$diff > 0} {
    lappend lines [format "    ANTENNADIFFAREA %.5f ;" $diff]
  }
  set pin_lines([$bterm getName]) $lines
}

# Abstract rewrite
# The figures go just ahead of the first PORT of each PIN block, where LEF
# expects them.
set stream [open $abstract]
set text [split [read -nonewline $stream] \n]
close $stream

set output {}
set pending {}
set gate_pins 0
foreach line $text {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    if {[$block findBTerm $name] eq "NULL"} {
      error "lef_antenna: PIN $name in $abstract matches no block terminal"
    }
    set pending $name
  } elseif {$pending ne "" && [regexp {^\s*(PORT|END)\M} $line]} {
    if {[info exists pin_lines($pending)]} {
      lappend output {*}$pin_lines($pending)
      if {[string match *GATEAREA* $pin_lines($pending)]} {
        incr gate_pins
      }
    }
    set pending {}
  }
  lappend output $line
}

if {$gate_pins == 0} {
  error "lef_antenna: no input pin of $abstract got a gate area"
}

set stream [open $abstract w]
puts $stream [join $output \n]
close $stream
puts "Abstract antenna areas: $gate_pins input pins with gate area"
