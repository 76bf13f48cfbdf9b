include = "signoff/snowdon_mcs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The views under lib are the kit's with their placeholder power data taken out (make -f flow/flow.mk
# sram-power-views), so that power and IR analysis take the requirements' 2.5 mW and 1.2 mW an SRAM from
# [power] macro_mw and do not add the kit's own figures to them. Timing is unchanged.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
lib = "build/lib/fakeram_256x64.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
lib = "build/lib/fakeregfile_64x64.lib"

# Register writes to core addresses other than CONFIG, seen in the weights
[[extra_bench]]
top = "snowdon_mcs_regs_tb"
files = ["tb/snowdon_mcs_regs_tb.sv"]
plusargs = ["+test=core_writes"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]             # chain ends stay connected in functional operation: half a period each way
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]             # the tester's pads and wiring take 3 ns of the 10 ns shift cycle
output_pct = [0, 30]

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
to = ["u_core_reset_sync.stage1", "u_register_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset inputs, passed as data through the two flops of mcs_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so in shift the raw resets reach the flops and clock gate enables through the bypass multiplexers; the tester holds them steady while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle", "u_regs.ack_toggle"]
to = ["u_regs.u_request_sync.stage1", "u_regs.u_ack_sync.stage1"]
gated_by = ["u_regs.core_reset_level", "u_regs.u_core_reset_sync.q", "u_regs.u_register_reset_sync.q"]
modes = ["func"]
reason = "request and acknowledge toggles of the register port handshake; both synchronizers clear while either side's reset is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_reset_level", "u_register_reset_sync.stage2"]
to = ["u_regs.u_core_reset_sync.stage1", "u_regs.u_register_reset_sync.stage1"]
modes = ["func"]
reason = "each side receives the other side's reset as a synchronized level"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle"]
to = ["u_regs.u_request_sync.stage1"]
gated_by = ["u_regs.core_reset_level", "u_regs.u_core_reset_sync.q", "u_regs.u_register_reset_sync.q"]
modes = ["shift"]
reason = "request toggle of the register port handshake into the core, as in func"

[[crossing]]
scheme = "other"
from = ["u_regs.ack_toggle", "u_regs.core_reset_level"]
modes = ["shift"]
reason = "mode shift holds the SE pins of the clk_reg chain at 1, since the tester changes scan_en only while clk_reg stands, so the second stages of the two clk_reg synchronizers take their scan input and the first stages feed nothing there; both crossings are checked as synchronizers in func"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_we", "u_regs.request_address", "u_regs.request_wdata"]
reason = "request word, CONFIG included, held stable while the request toggle differs from the acknowledge toggle; the core takes it after u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_answer"]
reason = "answer word held stable until the acknowledge toggle has passed u_ack_sync"

[[allow]]
what = "unread_input"
names = ["reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register takes write data above bit 5: CONFIG uses bits 5 to 0, STATUS bit 1, and a DROPS write clears whatever its data"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become SDFHx1 after floorplan and the chains are stitched after global placement, so scan_in and scan_out are rewired only in the layout; functional operation holds scan_en and test_mode at 0"

# The bump feed points under [power] are generated: flow/power_sources.py copies them from the power-grid
# stage (make -f flow/flow.mk power-sources).
[power]
workload = "test=workload"
from_ns = "workload_start_ns"    # the bench's own window: descriptors flowing, after reset and initialisation
to_ns = "workload_end_ns"
sources.VDD = [
  ["M9", 32.186, 108.360],
  ["M9", 32.186, 102.960],
  ["M9", 32.186, 97.560],
  ["M9", 32.186, 92.160],
  ["M9", 21.386, 108.360],
  ["M9", 21.386, 102.960],
  ["M9", 21.386, 97.560],
  ["M9", 21.386, 92.160],
  ["M9", 140.186, 108.360],
  ["M9", 140.186, 102.960],
  ["M9", 140.186, 97.560],
  ["M9", 140.186, 92.160],
  ["M9", 129.386, 108.360],
  ["M9", 129.386, 102.960],
  ["M9", 129.386, 97.560],
  ["M9", 129.386, 92.160],
  ["M9", 237.386, 108.360],
  ["M9", 237.386, 102.960],
  ["M9", 237.386, 97.560],
  ["M9", 237.386, 92.160],
  ["M9", 226.586, 108.360],
  ["M9", 226.586, 102.960],
  ["M9", 226.586, 97.560],
  ["M9", 226.586, 92.160],
  ["M9", 86.186, 60.560],
  ["M9", 86.186, 49.760],
  ["M9", 75.386, 60.560],
  ["M9", 75.386, 49.760],
  ["M9", 183.386, 60.560],
  ["M9", 183.386, 49.760],
  ["M9", 172.586, 60.560],
  ["M9", 172.586, 49.760],
  ["M9", 291.386, 60.560],
  ["M9", 291.386, 49.760],
  ["M9", 280.586, 60.560],
  ["M9", 280.586, 49.760],
  ["M9", 32.186, 6.560],
  ["M9", 21.386, 6.560],
  ["M9", 140.186, 6.560],
  ["M9", 129.386, 6.560],
  ["M9", 237.386, 6.560],
  ["M9", 226.586, 6.560],
]
sources.VSS = [
  ["M9", 91.586, 111.160],
  ["M9", 91.586, 105.760],
  ["M9", 91.586, 100.360],
  ["M9", 91.586, 94.960],
  ["M9", 80.786, 111.160],
  ["M9", 80.786, 105.760],
  ["M9", 80.786, 100.360],
  ["M9", 80.786, 94.960],
  ["M9", 188.786, 111.160],
  ["M9", 188.786, 105.760],
  ["M9", 188.786, 100.360],
  ["M9", 188.786, 94.960],
  ["M9", 177.986, 111.160],
  ["M9", 177.986, 105.760],
  ["M9", 177.986, 100.360],
  ["M9", 177.986, 94.960],
  ["M9", 285.986, 111.160],
  ["M9", 285.986, 105.760],
  ["M9", 285.986, 100.360],
  ["M9", 285.986, 94.960],
  ["M9", 275.186, 111.160],
  ["M9", 275.186, 105.760],
  ["M9", 275.186, 100.360],
  ["M9", 275.186, 94.960],
  ["M9", 37.586, 58.160],
  ["M9", 37.586, 47.360],
  ["M9", 26.786, 58.160],
  ["M9", 26.786, 47.360],
  ["M9", 134.786, 58.160],
  ["M9", 134.786, 47.360],
  ["M9", 123.986, 58.160],
  ["M9", 123.986, 47.360],
  ["M9", 231.986, 58.160],
  ["M9", 231.986, 47.360],
  ["M9", 221.186, 58.160],
  ["M9", 221.186, 47.360],
  ["M9", 91.586, 4.160],
  ["M9", 80.786, 4.160],
  ["M9", 188.786, 4.160],
  ["M9", 177.986, 4.160],
  ["M9", 285.986, 4.160],
  ["M9", 275.186, 4.160],
]
