# fcu: the top level with its four fcu_bank partitions
include = "signoff/fcu.limits.toml"
design = "designs/fcu.json"
patience = 3

[files]
synth = "build/fcu/1_synth.v"
odb = "build/fcu/6_final.odb"
gds = "build/fcu/6_final.gds"

# Counter loads just before a core reset, whose counters must read 0 after it
[[extra_bench]]
top = "fcu_reset_tb"
files = ["tb/fcu_reset_tb.sv"]
plusargs = [
  "+lead_ns=0.3",
  "+lead_ns=0.8",
]

[[mode]]
name = "func"
sdc = ["constraints/fcu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcu.shift.sdc"]

# hresetn is a synchronous input of the fabric domain
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.25]

# Scan ports in functional mode, held by case analysis but still budgeted
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port in scan shift, at half the 10 ns scan period
[[timing.port]]
name = ["scan_*", "frag_*", "wb_*", "ahb_*", "hresetn"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Netlist structure
[[allow]]
what = "constant_output"
names = ["ahb_resp"]
reason = "the slave answers every transfer with OKAY; addresses outside the register map read zero and ignore writes"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the slave serves NONSEQ and SEQ alike"

# Clock-domain crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["settings_valid_reg", "u_control.core_status[*]_reg", "u_control.u_command.command_ack_reg", "u_control.u_command.command_request_reg", "u_control.u_settings.settings_ack_reg", "u_control.u_settings.settings_request_reg", "u_control.u_command.core_running_reg", "u_control.core_stall_reg"]
reason = "two-flop synchronizers of the settings and counter handshakes, the core's status bits and stall bit, its settings-valid flag and its running flag"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.reset_stage1_reg"]
modes = ["func"]
reason = "the asynchronous core reset enters only the two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_settings.held_settings[*]_reg"]
to = ["clear_color[*]_reg", "occlusion_enable_reg", "resolve_sample0_reg"]
reason = "settings bundle held stable by the fabric while its request is high; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_command.held_index[*]_reg", "u_control.u_command.held_read_reg", "u_control.load_value[*]_reg"]
reason = "counter command held stable by the fabric while its request is high; the core executes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_command.counter_copy[*]_reg"]
to = ["u_control.read_value[*]_reg"]
reason = "counter copy held stable by the core while its acknowledge is high; the fabric captures it on the synchronized acknowledge"

[[macro]]
name = "fcu_bank"
lef = "build/fcu_bank/views/fcu_bank.lef"
gds = "build/fcu_bank/6_final.gds"
lib = { slow = "build/fcu_bank/views/fcu_bank_SS.lib", typical = "build/fcu_bank/views/fcu_bank_TT.lib", fast = "build/fcu_bank/views/fcu_bank_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# Power at TT on the workload, at least 20% below release 1.2 with every SRAM clock gated by its access
[[goal]]
figure = "power_mw"
max = 169.3
