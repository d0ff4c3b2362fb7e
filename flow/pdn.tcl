# Power grid: met1 rails, met4 and met5 straps, met5 over the SRAMs
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_db $::env(IN)

# Supplies
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net $power_net -inst_pattern {.*u_macro.*} -pin_pattern {^vccd1$} -power
add_global_connection -net $ground_net -inst_pattern {.*u_macro.*} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid, with the block's supply pins on met5
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset $met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: the core's met5 straps run on over them and drop onto their met4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells [list $jitter_macro $assembly_macro] -halo $macro_grid_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
write_verilog [file rootname $::env(OUT)].v
