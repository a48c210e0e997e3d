# The L-shaped die carries system-reserved obstructions over the notch, which the stock
# final report's cleanup (deleteRoutingObstructions) cannot delete (ODB-1111). Deleting
# obstructions is kept for the others; the notch's stay in the final DEF, where they are
# true of the die.
rename odb::dbObstruction_destroy ::coquina_obstruction_destroy
proc odb::dbObstruction_destroy { obstruction } {
  if { [$obstruction isSystemReserved] } {
    return
  }
  ::coquina_obstruction_destroy $obstruction
}
