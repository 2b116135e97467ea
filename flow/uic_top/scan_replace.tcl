# -----------------------------------------------------------------------------
# scan_replace.tcl : scan flops for the top's four register groups
# -----------------------------------------------------------------------------
# On this kit scan_replace crashes once the supply grid exists, so the swap is
# made right after the floorplan. Chains are stitched after global placement.
# Group k is every register clocked from root gate k, through buffers, clock
# gates and the ring clock mux. Registers on the free-running core clock (the
# shift phase counter and the reset release) and the TAP on tck stay plain.
set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]

set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# The kit's scan flops have more pins than the plain ones, so swapMaster
# refuses them. Each flop is rebuilt under its own name on its scan twin.
proc scan_twin_replace {block inst master enable} {
  set name  [$inst getName]
  set pins  {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && ![$pin isSpecial]} {
      lappend pins [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable
  return $twin
}

# -----------------------------------------------------------------------------
# Groups from the root clock gates
# -----------------------------------------------------------------------------
for {set k 0} {$k < 4} {incr k} {
  set gate ""
  foreach inst [$block getInsts] {
    if {[string match "*u_group_gate_$k/*" [$inst getName]]
        && [string match "*lgcp*" [[$inst getMaster] getName]]} {
      set gate $inst
    }
  }
  if {$gate eq ""} {
    utl::error FLW 920 "no root clock gate for top group $k"
  }

  set pending [list [[$gate findITerm GCLK] getNet]]
  set seen    {}
  set count   0
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $seen $net] >= 0} continue
    lappend seen $net

    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst   [$pin getInst]
      set master [[$inst getMaster] getName]
      set name   [[$pin getMTerm] getName]
      if {[dict exists $scan_twin $master] && $name eq "CLK"} {
        set twin [scan_twin_replace $block $inst [$db findMaster [dict get $scan_twin $master]] $enable]
        odb::dbIntProperty_create $twin scan_group $k
        incr count
      } elseif {[string match "*lgcp*" $master] && $name eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] getType] eq "CORE" && ![string match "*df*" $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  utl::info FLW 921 "top group $k: $count scan flops"
}

# -----------------------------------------------------------------------------
# Registers left outside the chains
# -----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    utl::info FLW 922 "outside the chains: [$inst getName]"
  }
}
