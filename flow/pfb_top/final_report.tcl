# The notch of the L is held by obstructions that the database reserves for the die's
# polygon, and the stock final report stops when it tries to delete them (ODB-1111) before
# writing the DEF. Its deletion skips them.
if {[info commands ::odb::dbObstruction_destroy_unreserved] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_unreserved
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {![$obstruction isSystemReserved]} {
      ::odb::dbObstruction_destroy_unreserved $obstruction
    }
  }
}
