include = "signoff/tag_bank.limits.toml"
design = "designs/tag_bank.json"

[files]
synth = "build/tag_bank/synth.v"
odb = "build/tag_bank/final.odb"
gds = "build/tag_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tag_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tag_bank.sdc"]

[[macro]]
name = "fakeram_256x64"

# The tracker's register files, for the top-level bench that tests the bank where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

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
