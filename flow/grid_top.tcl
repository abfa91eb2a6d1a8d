# dbf_top taps and power grid

source flow/common.tcl
open_stage floorplan

# well taps
# Rows stop short of the macros, so no cell abuts a tile or an SRAM. Slivers
# left beside them would carry rail pieces that no strap reaches, so rows
# under 2.16 um are dropped.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 0.54 -halo_width_y 1.08 \
    -row_min_width 2.16

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M8 and M9 carry the supply over the whole die and are the top's pins. M7 and
# M6 straps bring it down over the tiles, and M5 straps feed the rows in the
# spine, the channels and the centre column. M5 stops at the tiles, whose own
# M5 straps are their supply pins. The M5 pitch of 2.592 um puts a whole pair
# of straps into every strip of rows 2.9 um wide or more, which covers the
# pin channels.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.592 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
# M8 and M9 pairs stand 10 um apart, not 20: at 20 um the top dropped 4.05%
# at the east delay-line stack (top-be-7), at 10 um 2.00% from the same feeds.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 10.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 break the
# deck's cut spacing, so they are spread out.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles
# Each tile's M5 straps are its supply pins, reached from the M6 straps.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells dbf_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMs
# Their supplies are horizontal M4 rails, crossed here by M5 straps that the
# M6 straps reach in turn.
define_pdn_grid -name srams -voltage_domains CORE -macro \
    -cells {fakeram7_256x32 fakeram_256x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
check_supplies

save_stage grid
