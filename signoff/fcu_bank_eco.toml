# fcu_bank, ECO revision at 1.0 GHz on the routed base bank
include = "signoff/fcu_bank.limits.toml"
design = "designs/fcu_bank_eco.json"

[files]
synth = "build/eco/fcu_bank/1_synth.v"
odb = "build/eco/fcu_bank/6_final.odb"
gds = "build/eco/fcu_bank/6_final.gds"

# The start is the base's final layout, as make copies its DEF into the ECO build folder,
# so a rebuild of the base cannot change it under a finished ECO. The DEF serves because
# sign-off refuses a start database that is byte-identical to the final one, which a level
# without edits gives (R12).
[frozen]
start = "build/eco/fcu_bank/0_base.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

[[mode]]
name = "func"
sdc = ["eco/constraints/fcu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/fcu_bank.shift.sdc"]

# Bank ports: registered on both sides, so each side has half the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# Power at TT on the workload, at least 20% below release 1.2 with every SRAM clock gated by its access
[[goal]]
figure = "power_mw"
max = 34.7
