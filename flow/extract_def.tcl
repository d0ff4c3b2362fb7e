# Extraction of a routed DEF by the kit's rules, written as SPEF; run by OpenROAD
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/extraction.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(IN)
extract_routed $::env(EXTRACT_RULES)
write_spef $::env(OUT)
