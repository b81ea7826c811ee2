# sms_tile power grid
source flow/sms_tile/stage.tcl
read_physical_views
read_db $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Tile grid: cell rails on M1 and M2, tied by via stacks to M7 straps that run over the whole
# tile. Leaving out M5 and M6 straps keeps those layers for the crossbar and the read bus.
define_pdn_grid -name tile -voltage_domains CORE -pins M7
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The straps are not snapped to the M7 tracks: snapped, pdngen drew the last four at the east end
# 0.736 um wide against the deck's 0.64 um maximum (M7.W.2 in run tile_route_4), failed 81 of the
# M2-to-M7 stacks (PDN-0110) and dropped 56 (PDN-0195). Unsnapped, on the same floorplan, all 224
# are 0.544 um wide, no stack fails and 20 are dropped.
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.2 \
  -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
# pdngen spaces V6 cuts 34 nm apart where the deck wants 45, so every connection that makes V6
# gets a wider cut pitch
set v6_pitch {0.34 0.08}
add_pdn_connect -grid tile -layers {M2 M7} -cut_pitch $v6_pitch

# Partitions: their M6 strap pins take vias straight from the M7 straps
define_pdn_grid -name partition -macro -cells sms_port -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $v6_pitch

# SRAMs: M5 straps across their M4 pins and M6 straps over each, so that no via stack lands on
# the M6 tracks that cross the bank row. The memories draw their current from the M7 straps
# through these two layers alone. With M5 straps 0.12 um wide and M6 straps 20 um apart, the
# static drop at the memories' supply pins was 12.6 to 13.6 mV at the banks and 43 mV (6.15%) at
# the queue RAM against 10.5 mV (1.5%), with every other cell within 1.3 mV (run tile_route_4).
# The M5 straps between two M6 straps carry most of it (0.463 ohm a square: 10 um of a 0.12 um
# strap is 38.6 ohm), so the M5 straps are 0.216 um wide (the next width of M5's width table
# that the deck allows, 1.8 times the conductance) and the M6 straps 10 um apart, which halves
# both the length and the current of each M5 segment: together about a seventh of the drop.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeregfile_64x64} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.6 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.6 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $v6_pitch

pdngen

require_supplies
write_db $build_dir/pdn.odb
