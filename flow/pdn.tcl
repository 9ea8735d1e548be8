# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the ring sits in the 40 um between the core and the pad ring and is tied to
# the rails of the pad ring, which the VDD and VSS pads feed; each of those
# pads also gets a strap of its own after pdngen (pad_straps.tcl). The
# TopMetal2 sides are spaced 5 um, since the kit's TM2.bR asks that much
# beside lines wider than 5 um over runs longer than 50 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {4.0 5.0} \
  -core_offsets {4.0 4.0} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# the offset keeps every strap clear of the macro edges, where pdngen leaves
# slivers too narrow for a via
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 6.0 -pitch 75.6 -offset 35.8 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 6.0 -pitch 75.6 -offset 35.8 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# memories
# their supply pins run upright on Metal4 (VDD! low, VDDARRAY! high, VSS! full
# height), so Metal5 stripes at a 15 um pitch cross each pin region at least once
define_pdn_grid -name sram -voltage_domains CORE -macro -grid_over_boundary \
  -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 3.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
