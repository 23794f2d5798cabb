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
# The M1 and M2 rails carry most of the drop: at 0.018 um they have about 28 ohm per um together, so the core's
# M5 straps stand 5.4 um apart for each rail, and the M6 and M7 straps follow at the same pitch. M8 and M9 carry
# no signals and are as dense as their spacing rule allows: 1.6 um straps leave the 1.0 um that wide M8 and M9
# need between straps of 1.8 um run length, with one strap of each rail every 5.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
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
# macro (8.36 um), cross those rails wherever the core's 5.4 um pitch would miss a macro, and reach the core's
# M6 straps above. At 0.12 um they left a 3 mW macro 36 mV below the cells around it.
# The grid's halo is 0.4 um narrower than the rows' 2 um, so that the core straps run past the last rail beside
# a macro. With equal halos they stopped on that rail without a via, and it was fed only from its far end.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -orient {R0 MY} -halo {1.6 1.6 1.6 1.6}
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
