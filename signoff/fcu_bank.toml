# fcu_bank: the bank partition, tested where it stands by the top's bench and at its own ports
include = "signoff/fcu_bank.limits.toml"
design = "designs/fcu_bank.json"

[files]
synth = "build/fcu_bank/1_synth.v"
odb = "build/fcu_bank/6_final.odb"
gds = "build/fcu_bank/6_final.gds"

# Bank bench at the partition's ports, for what the top never sends
[[extra_bench]]
top = "fcu_bank_tb"
files = ["tb/fcu_tb_model.sv", "tb/fcu_bank_tb.sv"]
plusargs = [
  "+test=examples",
  "+test=hazard +seed=2",
  "+test=waiting +seed=3",
  "+test=tile_end +seed=4",
  "+test=drain_credit +seed=5",
  "+test=layers +seed=6",
  "+test=reset +seed=7",
  "+test=random +seed=1",
  "+test=random +seed=8",
]

[[mode]]
name = "func"
sdc = ["constraints/fcu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcu_bank.shift.sdc"]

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
max = 33.7
