# -----------------------------------------------------------------------------
# antenna_repair.tcl
# Antenna repair on nets that are kept from the timing repair
# -----------------------------------------------------------------------------

# The scan enable spine's nets are kept from the repair (flow/detail_place.tcl),
# and repair_antennas stops when it connects a diode to a kept net (ODB-0373).
# The mark is lifted for the antenna repair alone and set again after it.
proc repair_antennas_on_kept {args} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend kept $net
      $net setDoNotTouch 0
    }
  }
  set status [catch {repair_antennas {*}$args} result options]
  foreach net $kept {
    $net setDoNotTouch 1
  }
  return -options $options $result
}
