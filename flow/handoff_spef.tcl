# Parasitics of the routed block by one corner's extraction rules
source [file dirname [info script]]/handoff.tcl

extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(OUT)
