# -----------------------------------------------------------------------------
# layer_rc.tcl : platform wire RC, cuts at the technology LEF's resistance
# -----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives Via1 to TopVia2 a tenth of the technology LEF's
# resistance, which the parasitic estimates of placement, the clock tree and
# global routing take for every cut. Sign-off extracts with the LEF's values,
# so the top's repairs are timed with those instead.
source [file join [file dirname [file normalize [info script]]] ../../scripts/cut_resistance.tcl]
foreach {layer ohms} [cut_resistances] {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
