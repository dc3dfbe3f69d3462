include = "signoff/snoop_filter.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/snoop_filter/synth.v"
odb = "build/snoop_filter/final.odb"
gds = "build/snoop_filter/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/snoop_filter.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_filter.sdc"]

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

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside, released through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level*", "u_register_block.acknowledge_level*"]
reason = "four-phase register handshake levels between reg_clk and core_clk"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
