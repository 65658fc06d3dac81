source $::env(STLF_ROOT)/flow/common/final_rc.tcl

# The L-shaped die gives the block system obstructions over the notch, which odb
# refuses to destroy (ODB-1111), and the final report destroys every obstruction
# before it writes the DEF. Those are passed over here.
if {[info commands ::odb::dbObstruction_destroy_any] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_any
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {![$obstruction isSystemReserved]} {
      ::odb::dbObstruction_destroy_any $obstruction
    }
  }
}
