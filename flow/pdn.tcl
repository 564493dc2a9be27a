# Taps and power grid of the wgd block

set result_dir $::env(PNR_DIR)
read_db $result_dir/macros.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Cut rows around the macros and place taps
# The kit's tap cell also serves as end cap. Row pieces under 14 um beside
# a macro get no tap of their own and are dropped. tapcell measures a piece
# without one end cap, so the limit sits just under the 14.04 um channels.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
    -halo_width_x 0.216 -halo_width_y 0.54 -row_min_width 13.9
global_connect

# Define the core grid
# Rails on M1 and M2 follow the rows, straps on M5 and M6 run over cells
# and macros, and M7 straps lead up to a mesh on M8 and M9, which carries
# the supply from the block pins on M9. The M8 straps lie centred between
# the M6 strap pairs, so the via stacks keep clear of M8 straps of the
# other supply.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.656 -pitch 10.8 -offset 2.178
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.0 -pitch 10.8 -offset 1.85
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.0 -pitch 10.8 -offset 1.85
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Step up through M7 straps and space the upper via cuts
# A stack from M6 straight to M9 lands a pad of the M9 strap's width on M7,
# wider than the 0.64 um that M7 allows across its direction, so M7 straps of
# 0.544 um sit centred under the M9 straps. Default via arrays break the
# kit's cut spacing on V6 and V8, so their cuts are stepped apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Define the macro grid
# M5 straps across each SRAM meet its horizontal M4 supply pins, and the
# core grid's M6 straps above take them on.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} -halo {0.216 0.27 0.216 0.27}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Build the grid
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Give the upper grid its resistance
# The kit's LEF has none for M8, M9, V7 and V8, and drop analysis stops on
# a layer without it. M8 and M9 take the figures of the kit's extraction
# rules, V7 and V8 those of its RC set-up. The database carries them to
# every later stage.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_layer_rc -via V7 -resistance 8.2e-3
set_layer_rc -via V8 -resistance 6.3e-3

write_db $result_dir/pdn.odb
write_def $result_dir/pdn.def
