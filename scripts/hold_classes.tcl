# Mastic-ILV hold cells by the paths they sit on, for doc/hold_report.rst
# Run from the repository's root: FLOW_DIR=build/flow THREADS=2 openroad -exit scripts/hold_classes.tcl
# STAGE picks the database (default 6_final). One line for each hold cell:
#   HOLD name master area_um2 stage class endpoint,endpoint,...
# and one for each cell that a repair resized out of a hold cell:
#   RESIZED name master area_um2

source flow/scripts/settings.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
if {![file exists [stage_db $stage]]} { error "hold_classes: no [stage_db $stage]" }
read_db [stage_db $stage]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The walks stop this many cells away from the hold cell. A hold path is short, and
# the cone behind a register's data pin can hold thousands of cells.
set max_depth 16

proc is_register {master} {
  return [expr {[$master isSequential] && ![$master isBlock]}]
}

proc pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Timing endpoints in the fan-out: register data pins, macro inputs and output ports
proc endpoints {net} {
  global max_depth
  set found [dict create]
  set seen [dict create]
  set nets [list $net]
  for {set depth 0} {$depth < $max_depth && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { dict set found [string map {\\ {}} [$bterm getName]] port }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
          dict set found [pin_name $iterm] macro
        } elseif {[is_register $master]} {
          dict set found [pin_name $iterm] [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "register"}]
        } else {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Whether an input port, other than a clock, starts a path into the net
proc from_input_port {net} {
  global max_depth
  set seen [dict create]
  set nets [list $net]
  for {set depth 0} {$depth < $max_depth && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return 1 }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set master [[$driver getInst] getMaster]
      if {[$master isBlock] || [is_register $master]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
      }
    }
    set nets $next
  }
  return 0
}

# classes, first match wins
set counts [dict create]
set unresolved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[string match repair_* $name]} {
    puts [format "RESIZED %s %s %.4f" $name [$master getName] $area]
    continue
  }
  if {![string match $hold_prefix* $name]} continue
  if {![string match HB* [$master getName]]} { error "hold_classes: $name is a [$master getName], not a delay cell" }
  regexp "^$hold_prefix\(\[a-z_\]+\)_\\d+" $name -> repair_stage
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || $input eq "NULL" || [$input getNet] eq "NULL"} {
    error "hold_classes: $name is not connected"
  }
  set found [endpoints [$output getNet]]
  if {![dict size $found]} {
    incr unresolved
    set class unresolved
  } elseif {"macro" in [dict values $found]} {
    set class sram
  } elseif {"scan" in [dict values $found]} {
    set class scan
  } elseif {[from_input_port [$input getNet]]} {
    set class input_port
  } else {
    set class register
  }
  dict incr counts $class
  puts [format "HOLD %s %s %.4f %s %s %s" $name [$master getName] $area $repair_stage $class [join [dict keys $found] ,]]
}
puts "hold_classes: [join [lmap {class count} $counts {string cat $class " " $count}] {, }]"
if {$unresolved} {
  error "hold_classes: $unresolved hold cells reach no endpoint within $max_depth cells"
}
