# Canopus-ATS power grid

source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/2_pins.odb

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M7 gets no strap and stays free for signals. M6 runs parallel to M8, so the M5 straps join M8 by stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches keep V6 and V8 apart by the deck's spacing, which pdngen's own via arrays break.
# The stack from M5 to M8 leaves an M6 pad as tall as the via array, and the deck allows 0.64 um, so the array keeps to four rows.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The SRAMs' supply pins are M4 rails across the macro; M5 straps over them reach up to the core's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The small SRAMs on the west edge drew their current through the M6 straps alone and dropped the most,
# so the macro straps also reach M8 by stacked vias, kept to four rows for the M6 pad limit.
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
