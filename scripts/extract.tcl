# -----------------------------------------------------------------------------
# extract.tcl : nominal extraction as sign-off makes it
# -----------------------------------------------------------------------------
# Sign-off sets every cut layer to the technology LEF's resistance and
# extracts with the kit's rules, and so does this session. The extractor
# takes a via's resistance from the via's own definition, which carries the
# LEF's value, so the database's cut layers do not change the nets written.
# rc_corner.py then writes the corner files.
set db    $::env(EXTRACT_DB)
set raw   $::env(EXTRACT_RAW)
set rules $::env(EXTRACT_RULES)

foreach file [list $db $rules] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
read_db $db

source [file join [file dirname [info script]] cut_resistance.tcl]
foreach {layer ohms} [cut_resistances] {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  puts "extract: $layer $ohms ohm"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $raw
puts "extract: [llength [[ord::get_db_block] getNets]] nets to $raw"
