# WEST PORT REGISTERS
# They pull towards the centre and gathered at the east end of their fence (density 0.78 over 10 um of
# the channel), where global routing overflowed. Padding makes the legalizer spread them along the channel.
set names [split [string trim [exec cat $::env(RESULTS_DIR)/west_port_registers.txt]] "\n"]
set_placement_padding -left 8 -right 8 -instances [get_cells $names]
utl::info FLW 955 "Padded [llength $names] west port registers by 8 sites on each side."
