# -----------------------------------------------------------------------------
# pdn.tcl
# Power grid with met5 straps and edge supply pins
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

read_db $::env(STAGE_DIR)/floorplan.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -pin_pattern {^vssd1$} -ground
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# met4 straps stop at the macros, whose met4 is obstructed. The met5 straps
# run the full length of the block, as the chip grid continues over it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(MET4_WIDTH) \
  -pitch $::env(MET4_PITCH) -offset $::env(MET4_OFFSET)
add_pdn_stripe -grid core -layer met5 -width $::env(MET5_WIDTH) \
  -pitch $::env(MET5_PITCH) -offset $::env(MET5_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The SRAMs' vccd1 sits inside their own vssd1 ring on met3 and met4, so only
# a via4 from met5 reaches it.
define_pdn_grid -name sram -macro -cells $::env(SRAMS) -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------

# The pins are the met5 strap ends on the west and east edges, where the chip
# grid joins. A pin over the whole strap would let the drop analysis feed the
# grid everywhere.
set met5   [$tech findLayer met5]
set die    [$block getDieArea]
set length [expr {round($::env(SUPPLY_PIN_LENGTH) * [$block getDbUnitsPerMicron])}]

foreach name {VPWR VGND} {
  set net   [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial

  set ends 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $met5 || [$box isVia]} continue
      foreach {x1 x2} [list [$die xMin] [expr {[$die xMin] + $length}] \
                            [expr {[$die xMax] - $length}] [$die xMax]] {
        if {[$box xMin] > $x1 || [$box xMax] < $x2} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 $x1 [$box yMin] $x2 [$box yMax]
        $bpin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  puts "supply pins: $name on $ends met5 strap ends"
  if {$ends == 0} {
    error "$name has no met5 strap that reaches the west or east edge"
  }
}

write_db $::env(STAGE_DIR)/pdn.odb
