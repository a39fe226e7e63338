# -----------------------------------------------------------------------------
# move_pin.tcl
# Copy of a database with one pin moved
# -----------------------------------------------------------------------------

read_db $::env(THIN_ODB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set bterm [$block findBTerm $::env(MOVED_PIN)]
if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
  error "$::env(MOVED_PIN) has no pin"
}

# One routing track along its edge: met3 on the west and east edges, met2 on
# the north and south edges
foreach bpin [$bterm getBPins] {
  set boxes [lmap box [$bpin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    set step [expr {[$layer getPitch]}]
    if {$x1 == [$die xMin] || $x2 == [$die xMax]} {
      set moved [list $x1 [expr {$y1 + $step}] $x2 [expr {$y2 + $step}]]
    } else {
      set moved [list [expr {$x1 + $step}] $y1 [expr {$x2 + $step}] $y2]
    }
    odb::dbBox_create $bpin $layer {*}$moved
    puts "moved $::env(MOVED_PIN) on [$layer getName] from ($x1 $y1 $x2 $y2) to ($moved) in database units"
  }
  $bpin setPlacementStatus $status
}

write_db $::env(MOVED_ODB)
