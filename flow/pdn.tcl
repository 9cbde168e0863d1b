# Power grid: M1 rails, M5 and M6 straps, M7 straps as the block's supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts of pdngen's default V6 arrays stand 34 nm apart and the deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# The macros' supply pins are M4 bars across their width: M5 straps cross them
define_pdn_grid -name sram -macro -cells $macro_masters -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
# At a 5.4 um pitch a 6.08 um regfile got one pair, and its whole current went up three V5 arrays.
# Offset 0.2 keeps the last pair on the pin bars of every macro width.
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
grid_v1_end_caps
check_power_grid -net VDD
check_power_grid -net VSS
