# -----------------------------------------------------------------------------
# pdn.tcl
# Thin power grid with met5 straps on the base's track
# -----------------------------------------------------------------------------

# The met5 offset counts from the core's south edge, which the thin revision
# moves. Straps keep their distance from the north edge instead, so that they
# stay on the chip grid's track, and the offset is taken back into one pitch.
# The sums are kept in database units to avoid a remainder of a full pitch.
proc outline {path} {
  set db    [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set sizes [list [$block getDbUnitsPerMicron] [[$block getDieArea] yMax] [[$block getCoreArea] yMin]]
  odb::dbDatabase_destroy $db
  return $sizes
}

lassign [outline $::env(BASE_DIR)/floorplan.odb]  dbu base_top base_bottom
lassign [outline $::env(STAGE_DIR)/floorplan.odb] dbu thin_top thin_bottom

set pitch      [expr {round($::env(MET5_PITCH) * $dbu)}]
set from_north [expr {$base_top - $base_bottom - round($::env(MET5_OFFSET) * $dbu)}]
set offset     [expr {($thin_top - $thin_bottom - $from_north) % $pitch}]
set offset     [format %.3f [expr {double($offset) / $dbu}]]
puts [format "met5: track %.2f um below the north edge, offset %s um from the core's south edge (base %s um)" \
  [expr {double($from_north) / $dbu}] $offset $::env(MET5_OFFSET)]

set ::env(MET5_OFFSET) $offset
source [file join [file dirname [info script]] .. pdn.tcl]
