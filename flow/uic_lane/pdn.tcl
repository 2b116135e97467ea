# -----------------------------------------------------------------------------
# pdn.tcl : lane supply grid on Metal1, Metal5 and TopMetal1
# -----------------------------------------------------------------------------
source $::env(LANE_FLOORPLAN_TCL)

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------
# The TopMetal1 stripes are the lane's supply pins. They are laid in runs
# between the slots, so the top's trunks can cross the lane there. Metal5
# stripes over the cells left every VDD rail unconnected (PDN-0179), so the
# rails are joined to TopMetal1 directly and Metal5 serves the SRAM alone.
lassign $lane_stripe width spacing pitch

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
foreach run $lane_stripe_runs {
  lassign $run offset count
  add_pdn_stripe -grid core_grid -layer TopMetal1 -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -number_of_straps $count
}
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------
# VDD!, VDDARRAY! and VSS! run upright on Metal4 over the whole SRAM, and the
# core grid stops at its halo. Metal5 stripes are laid across them.
define_pdn_grid -name sram_grid -macro -cells [lindex $lane_macro 0] -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.20 -spacing 12.92 -pitch 30.24 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
