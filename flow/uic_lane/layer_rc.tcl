# -----------------------------------------------------------------------------
# layer_rc.tcl : platform wire RC, cuts at the technology LEF's resistance
# -----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives Via1 to TopVia2 a tenth of the technology LEF's
# resistance. Sign-off extracts with the LEF's values, so the lane's repairs
# are timed with those too, as the top's are.
source [file join [file dirname [file normalize [info script]]] ../../scripts/cut_resistance.tcl]
foreach {layer ohms} [cut_resistances] {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
