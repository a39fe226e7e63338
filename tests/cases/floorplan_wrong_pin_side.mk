# -----------------------------------------------------------------------------
# floorplan_wrong_pin_side.mk
# Flow settings with the event link on the north edge
# -----------------------------------------------------------------------------

PINS_NORTH = dc_* ev_*
PINS_EAST  =
