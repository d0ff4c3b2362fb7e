# Extraction of routed wires by the kit's rules

# Ohms per cut, from the kit's typical resistor model. The technology LEF gives
# its cut layers no resistance, so without these every via counts as a short
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set slow_extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# The timer reads the extracted wires back from SPEF, since the extraction
# itself does not hand them to it
proc extract_routed {rules {spef ""}} {
  foreach {layer ohms} $::cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $rules
  if {$spef ne ""} {
    write_spef $spef
    read_spef $spef
  }
}
