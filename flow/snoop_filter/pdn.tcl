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
# The stack passes V6, whose default array breaks the cut spacing of the deck.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
# Default M8 to M9 arrays break the deck as well.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition brings its supplies out on M6 straps, which the M9 straps cross.
define_pdn_grid -name partitions -macro -cells {tag_bank conflict_tracker} -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch 0.078
