# -----------------------------------------------------------------------------
# cut_resistance.tcl : cut resistances of the kit's technology LEF
# -----------------------------------------------------------------------------
proc cut_resistances {} {
  set lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
  set file [open $lef]
  set text [read $file]
  close $file

  set values {}
  set layer ""
  set type ""
  foreach line [split $text \n] {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        if {[llength $words] == 2} {
          set layer [lindex $words 1]
          set type ""
        }
      }
      TYPE {
        set type [lindex $words 1]
      }
      RESISTANCE {
        if {$type eq "CUT"} {
          lappend values $layer [lindex $words 1]
        }
      }
    }
  }
  if {[llength $values] != 14} {
    error "expected 7 cut layers with a resistance in $lef, found [expr {[llength $values] / 2}]"
  }
  return $values
}
