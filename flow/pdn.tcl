source flow/kit.tcl
load_stage floorplan

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# CORE GRID
# Rails on M1 and M2 along the rows, straps on M9 north to south and on M8 east to west.
# The bumps above the block land on the M9 straps, which are its supply pins, and every pad
# covers two straps of its rail. M7 straps every 5 um take the vias down to the rails, since
# rails and M8 run alike. Rails end at the core edges and at macro halos, and a rail end with
# a clock buffer, 18 um from its only via at a 20 um pitch, dropped 9 % in run k5.
# At 0.288 um the straps' M5 via pads are 0.252 um wide, clear of the even widths that
# rule M5.W.3 forbids, which the 0.48 um pads under 0.544 um straps broke.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.212 -pitch 5.0 -offset 1.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 5.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 5.0 -extend_to_core_ring

# Cuts stand 114 nm apart, since the kit's deck fails the default arrays on V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins are M4 bars across their width, reached from the M7 straps.
define_pdn_grid -macro -name macros -cells {fakeram_256x128 fakeram7_64x256} -halo 1.5 -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch 0.114

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
