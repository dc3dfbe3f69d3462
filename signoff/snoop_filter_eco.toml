include = "signoff/snoop_filter.limits.toml"
name = "snoop_filter_eco"
design = "design.json"
patience = 4

[files]
synth = "build/snoop_filter/synth.v"
odb = "build/snoop_filter_eco/final.odb"
gds = "build/snoop_filter_eco/final.gds"

# The ECO SDC is the base SDC with the request budget line set to 590 ps (make eco-snoop_filter).
[[mode]]
name = "func"
sdc = ["build/snoop_filter_eco/snoop_filter_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["build/snoop_filter_eco/snoop_filter_eco.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

[[macro]]
name = "tag_bank"
lef = "build/tag_bank/views/tag_bank.lef"
gds = "build/tag_bank/final.gds"
lib = { slow = "build/tag_bank/views/tag_bank_slow.lib", fast = "build/tag_bank/views/tag_bank_fast.lib", typical = "build/tag_bank/views/tag_bank_typical.lib" }

[[macro]]
name = "conflict_tracker"
lef = "build/conflict_tracker/views/conflict_tracker.lef"
gds = "build/conflict_tracker/final.gds"
lib = { slow = "build/conflict_tracker/views/conflict_tracker_slow.lib", fast = "build/conflict_tracker/views/conflict_tracker_fast.lib", typical = "build/conflict_tracker/views/conflict_tracker_typical.lib" }

# The ECO starts from the base's routed top. Only the memory-controller pins move, so every other pin keeps
# its shape and its place in the edge order.
[frozen]
start = "build/snoop_filter/final.odb"
keep = ["ports", "logic", "clock_tree", "outline", "pins", "pin_order"]
except = ["mc_req_*"]
reason = "the ECO moves the memory-controller pins (mc_req_valid, mc_req_ready, mc_req_data[95:0]) from the east edge to the south edge"

# The ECO may add and move at most 4% of the base's own cells. The base's count is the ECO's, less what it
# added and plus what it removed.
[[goal]]
figure = "eco_cells_changed_pct"
value = "100 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4

# The locked limits bind the request ports to 470 ps, and an entry here cannot tighten them: with the base SDC
# in its place the sdc check still passed. The 590 ps budgets are therefore held by the ECO's own SDC check.
[[fault]]
name = "base_budgets"
build = "cp constraints/snoop_filter.sdc build/snoop_filter_eco/snoop_filter_eco.sdc"
command = "eco/check_sdc.sh constraints/snoop_filter.sdc build/snoop_filter_eco/snoop_filter_eco.sdc"
says = "FAIL eco sdc"
needs = ["build/snoop_filter_eco/snoop_filter_eco.sdc"]

# The ECO's own pin check must see the memory-controller pins on the south edge, west to east.
[[fault]]
name = "east_pins"
build = "cp build/snoop_filter/final.odb build/snoop_filter_eco/final.odb"
command = "PROJECT_DIR=. CHECK_ODB=build/snoop_filter_eco/final.odb openroad -no_init -no_splash -threads 1 -exit eco/check_pins.tcl"
says = "FAIL eco pins"
needs = ["build/snoop_filter/final.odb", "build/snoop_filter_eco/final.odb"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside, released through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_reg_reset.second"]
reason = "the reg_clk half's synchronized reset into the core half's own reset synchronizer (u_port_ready), which asserts without a core_clk edge and leaves after two, so the core half makes no register access until the reg_clk half is out of reset"

[[crossing]]
scheme = "synchroniser"
from = ["request_level*", "ack_level*"]
reason = "four-phase register handshake levels between reg_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["request_wdata", "request_address", "request_write"]
reason = "register request fields, loaded in the reg_clk half before request_level rises and held until the acknowledge; the core half takes them on its synchronized request_level"

[[crossing]]
scheme = "qualified"
from = ["read_data", "read_error"]
reason = "read data and error, written by the core half only when it performs an access, which needs a new request after the reg_clk half has taken and dropped the acknowledge of the one before, a core reset included; the reg_clk half takes them on its synchronized ack_level"

[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "lockup latch that joins the 66 reg_clk flops to the rest of scan chain 7"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "scan_in[0]" = 0, "scan_in[1]" = 0, "scan_in[2]" = 0, "scan_in[3]" = 0, "scan_in[4]" = 0, "scan_in[5]" = 0, "scan_in[6]" = 0, "scan_in[7]" = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Scan, test, clock and reset ports, and every port in the shift mode, take the tightest interface budget.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[allow]]
what = "unread_input"
names = ["csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no register field lies above bit 19 (ECC_INJECT ends there), so writes ignore csr_wdata[31:20] (Interface note, Register port)"

[[allow]]
what = "constant_output"
names = ["s2m_bisnp_data[34]", "s2m_bisnp_data[35]", "s2m_bisnp_data[36]", "s2m_bisnp_data[37]", "s2m_bisnp_data[38]", "s2m_bisnp_data[39]", "s2m_bisnp_data[40]", "s2m_bisnp_data[41]", "s2m_bisnp_data[42]", "s2m_bisnp_data[43]", "s2m_bisnp_data[44]", "s2m_bisnp_data[45]", "s2m_bisnp_data[46]", "s2m_bisnp_data[47]", "s2m_bisnp_data[48]", "s2m_bisnp_data[49]"]
reason = "BISnp address bits [51:40] are zero because the filter covers [39:6], and the opcode is always BISnpInv"
