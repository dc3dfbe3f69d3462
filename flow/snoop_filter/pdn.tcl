# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 for the top's own cells, under a mesh on M8 and M9 that leaves M6 and M7 to signals.
# The M9 straps are the supply pins of the die.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack passes V6, whose default array breaks the cut spacing of the deck. Its M6 pad spans as many cut
# rows as the M8 strap is wide, 1.6 um, over the 0.64 um that the deck allows M6 across its direction
# (M6.W.2, 163 markers in snoop_filter_route_4). Six rows make the pad 0.44 um tall.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
# Default M8 to M9 arrays break the deck as well.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition brings its supplies out on M6 straps, which the M9 straps cross.
# The core grid stays 0.5 um clear of a partition. With 1 um, the VSS straps above the tracker began at the
# second row, so the rail of the first row (y = 90.72 um), where the root clock gates stand, was fed only from
# the channels 75 um away, and it dropped 7.99% (snoop_filter_route_4).
define_pdn_grid -name partitions -macro -cells {tag_bank conflict_tracker} -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
# V8 cuts at a pitch of 0.078 um stand 38 nm apart, under the 57 nm of the deck (V8.S.1-2, 21,025 markers
# in snoop_filter_route_4); 0.114 um leaves 74 nm. The M7 pad of the stack spans as many cut columns as the
# M9 strap is wide, 1.6 um, over the 0.64 um that the deck allows M7 across its direction (M7.W.2, 131
# markers); three columns make it 0.52 um wide.
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch 0.114 -max_columns 3
