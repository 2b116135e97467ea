# -----------------------------------------------------------------------------
# scan_replace.tcl : scan flops in place of the plain ones
# -----------------------------------------------------------------------------
# On this kit scan_replace crashes once the supply grid exists, so the swap is
# made right after the floorplan. Chains are stitched after global placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

set block   [ord::get_db_block]
set enable  [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL"} continue
  $pin connect $enable
  incr swapped
}
utl::info FLW 910 "$swapped scan flops on scan_en"
