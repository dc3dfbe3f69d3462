# SCAN ENABLE PORT BUFFER
# The flow's port buffering runs while the placer holds scan_en under case analysis (scan_enable_hold.tcl),
# and skips a port held so, which left scan_en with no port buffer (snoop_filter_route_4). The buffer goes in
# before repair_design, which then builds the fanout tree behind it. After global placement, with the
# placer's parasitics in place, insert_buffer stopped with EST-0104.
set block [ord::get_db_block]
set pin_box [[$block findBTerm scan_en] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port_buffer \
    -net_name scan_en_buffered -location [list $pin_x $pin_y]
global_connect
utl::info FLW 956 "Port buffer inserted on scan_en at ($pin_x, $pin_y)."
