# Parasitics of the routed block by one corner's extraction rules
source [file dirname [info script]]/handoff.tcl

source [file dirname [info script]]/extraction.tcl
extract_routed $::env(EXTRACT_RULES)
write_spef $::env(OUT)
