# Power grid
source $::env(FLOW_DIR)/platform.tcl
read_db $build/2_1_floorplan.odb
source $flow_dir/timing_setup.tcl
source $flow_dir/parasitics.tcl

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M1 and M2 rails reach the M8 and M9 mesh through M5, M6 and M7 straps. Each bump feeds about 13 mA, and
# its spread through the top straps gave most of the drop of the first full pass (2.7% median with 1.6 um
# straps at 21.6 um). The top straps are therefore 1.8 um wide, under the 1.805 um at which M8 asks for two
# cuts, with one strap of each rail every 10.8 um, alternating every 5.4 um. Wider M5 straps take more cuts
# in each stack down to the rails, and M6 and M7 carry the macros' current to the mesh.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 3.6 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 3.6 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts: pdngen's default array sets them 34 nm apart, under the 45 nm that the rules ask.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts: the default array breaks the cut spacing of the layout check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# Every macro brings its supplies as M4 rails across its width. Its own M5 straps, closer than the narrowest
# macro (8.36 um), cross those rails wherever the core's 10.8 um pitch would miss a macro, and reach the core's
# M6 straps above. At 0.12 um they left a 3 mW macro 36 mV below the cells around it.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Build the grid
pdngen

# Check the supply connections
check_power_grid -net VDD
check_power_grid -net VSS

# Save
write_db $build/2_2_pdn.odb
