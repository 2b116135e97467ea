# -----------------------------------------------------------------------------
# lane_abstract.tcl : lane LEF and one corner's Liberty view
# -----------------------------------------------------------------------------
set corner $::env(LANE_CORNER)
set out    $::env(LANE_ABSTRACT)
set kit    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist

set libs(slow) [list $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib]
set libs(fast) [list $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]
set libs(typ)  [list $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib ${sram}_typ_1p20V_25C.lib]

foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $::env(LANE_DB)

# The views are written without driving cells, since write_timing_model
# would count the clock port's driver into every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source $::env(LANE_SDC)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

source $kit/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name uic_lane_$corner $out/uic_lane_$corner.lib
if {$corner ne "slow"} {
  exit
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# A placed lane has no signal wires yet, so its abstract would leave Metal1 to
# Metal5 open to the top's router. They are obstructed over the whole lane.
# TopMetal1 keeps its supply pins and stays open in the slots.
write_abstract_lef $out/uic_lane.lef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set rect  [format "RECT 0 0 %.3f %.3f ;" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

set obstruction "  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  append obstruction "    LAYER $layer ;\n      $rect\n"
}
append obstruction "  END\n"

set file [open $out/uic_lane.lef]
set text [read $file]
close $file
regsub {\n  OBS\n.*?\n  END\n} $text "\n" text
regsub {\nEND uic_lane\n} $text "\n${obstruction}END uic_lane\n" text
set file [open $out/uic_lane.lef w]
puts -nonewline $file $text
close $file
