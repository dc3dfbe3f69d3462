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
