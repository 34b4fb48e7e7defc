# Mastic-ILV hold repair on the delay cells, shared by the repair and global-route stages

# Hold repair on the delay cells alone
# The platform bars the HB cells, which are the only cells made for delay. They are
# freed for this step, and every other buffer is barred, so each hold cell is an HB.
proc repair_hold {stage} {
  global dont_use_cells hold_cells hold_margin
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  set_dont_use [get_lib_cells */BUF*]
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use [get_lib_cells $hold_cells]
  unset_dont_use [get_lib_cells */BUF*]
  set_dont_use $dont_use_cells
  puts "$stage: [expr {[llength [$block getInsts]] - $before}] cells added by hold repair"
}

# Hold cells renamed with the prefix, since the resizer names them after itself.
# The incremental router knows cells by name, so this waits until it has finished.
proc name_hold_cells {stage tag} {
  global hold_prefix
  set block [ord::get_db_block]
  set renamed 0
  set index 0
  foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]] || [string match $hold_prefix* [$inst getName]]} continue
    while {[$block findInst "$hold_prefix${tag}_$index"] ne "NULL"} { incr index }
    $inst rename "$hold_prefix${tag}_$index"
    incr renamed
  }
  puts "$stage: $renamed hold cells named $hold_prefix${tag}_*"
}

# Hold cells held while setup and electrical repair run
# A setup repair at global route resized one hold cell into a BUFx2 under its
# hold_ name. Left dont_touch during hold repair, they stopped it with RSZ-3009
# where a port's only loads were hold cells, so they are held only around the
# other repairs.
proc hold_cells_fixed {fixed} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} { $inst setDoNotTouch $fixed }
  }
}
