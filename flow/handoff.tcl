# Hand-off views: the final database, and the SRAMs' views that serve every corner
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_db $::env(IN)
set sram_libs [list $view_dir/$jitter_macro.lib $view_dir/$assembly_macro.lib]
