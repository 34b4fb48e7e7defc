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

# Hold cells that a later repair resized
# Setup repair may resize, move or remove any cell, hold cells too: held dont_touch
# through setup repair at global route, the shift-mode hold cells at the AHB inputs
# (116 ps at SS each) stayed on functional paths and setup read -67.6 ps after repair,
# against +0.2 ps with them free. A hold cell that a repair turned into another cell
# is no longer a delay cell, so it loses the hold prefix. The incremental router
# knows cells by name (DRT-0297 on a renamed cell), so this too waits until it has finished.
proc rename_resized_hold_cells {stage} {
  global hold_prefix
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $hold_prefix* $name] || [string match HB* [[$inst getMaster] getName]]} continue
    set new "repair_[string range $name [string length $hold_prefix] end]"
    while {[$block findInst $new] ne "NULL"} { append new _r }
    $inst rename $new
    incr renamed
  }
  puts "$stage: $renamed resized hold cells renamed without the prefix"
}
