# Power grid

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set build $::env(LAYOUT_DIR)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/3_macros.odb

# Join supply pins, also those of cells added since the pads
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring, straps and rails fed from the core supply pads
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_space \
    -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top1_strap_width -pitch $top1_strap_pitch \
    -offset $top1_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top2_strap_width -pitch $top2_strap_pitch \
    -offset $top2_strap_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Metal5 straps across the Metal4 supply pins of each SRAM
define_pdn_grid -name sram_grid -macro -cells [list $echo_sram $table_sram] -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# Build and check
pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# Save
write_db $build/4_pdn.odb
write_def $build/4_pdn.def
puts "power grid: built and connected"
