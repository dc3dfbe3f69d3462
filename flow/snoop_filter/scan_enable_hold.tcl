# SCAN ENABLE
# The timing-driven placer's trial buffering of scan_en, which reaches about 5,100 scan flops and clock gates,
# stops with RSZ-2008 (wire step options empty). The net is left alone until global placement ends, and
# repair_design buffers it in the next step.
set_dont_touch [get_nets scan_en]

# Held at its functional value during global placement, scan_en has no timing arcs, so its unbuffered
# net does not set the placer's timing weights. release_fences.tcl removes the case analysis again.
set_case_analysis 0 [get_ports scan_en]
