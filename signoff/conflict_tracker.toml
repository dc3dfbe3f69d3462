include = "signoff/conflict_tracker.limits.toml"
design = "designs/conflict_tracker.json"

[files]
synth = "build/conflict_tracker/synth.v"
odb = "build/conflict_tracker/final.odb"
gds = "build/conflict_tracker/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/conflict_tracker.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conflict_tracker.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

# The banks' SRAMs, for the top-level bench that tests the tracker where it stands
[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Partition port budgets, derived in the implementation note (Port budgets)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.891]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[allow]]
what = "constant_output"
names = ["bisnp_data[34]", "bisnp_data[35]", "bisnp_data[36]", "bisnp_data[37]", "bisnp_data[38]", "bisnp_data[39]", "bisnp_data[40]", "bisnp_data[41]", "bisnp_data[42]", "bisnp_data[43]", "bisnp_data[44]", "bisnp_data[45]", "bisnp_data[46]", "bisnp_data[47]", "bisnp_data[48]", "bisnp_data[49]"]
reason = "BISnp address bits [51:40] are zero because the filter covers [39:6], and the opcode is always BISnpInv"

[[allow]]
what = "unread_input"
names = ["birsp_data[18]", "birsp_data[19]", "birsp_data[20]", "birsp_data[21]", "birsp_data[22]", "birsp_data[23]", "lookup_entry", "result_valid"]
reason = "BIRsp bits [23:18] are reserved; lookup_entry and result_valid repeat the tracker's own replay entry and WR valid, and are read only by assertions"
