include = "signoff/slrx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/slrx/base/1_2_yosys.v"
odb = "build/flow/final.odb"
gds = "build/flow/results/asap7/slrx/base/6_final.gds"

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/slrx.sdc"]
vars = { SLRX_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/slrx.sdc"]
vars = { SLRX_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flip-flop with a scan flip-flop and stitches the chains after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, transparent while the launching clock is low, so the next flip-flop has half a shift cycle of hold margin"

[[allow]]
what = "constant_output"
names = ["llr_tuser[3]"]
reason = "llr_tuser bit 3 is zero by the interface specification, section LLRs"

[[allow]]
what = "unread_input"
names = ["dec_data[49]", "dec_data[50]", "dec_data[51]", "dec_data[52]", "dec_data[53]", "dec_data[54]", "dec_data[55]", "dec_data[56]", "dec_data[57]", "dec_data[58]", "dec_data[59]", "dec_data[60]", "dec_data[61]", "dec_data[62]", "dec_data[63]"]
reason = "dec_data bits 63 to 49 are reserved and ignored by the interface specification, section Decode results"

# reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset input is sampled by the two-stage reset synchronizer of its own domain"

# configuration to core
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_bank.offer_toggle", "u_config.u_bank.ack_toggle", "u_cfg_reset.second_stage"]
to = ["u_config.u_offer_sync.first_stage", "u_config.u_ack_sync.first_stage", "u_config.u_config_reset_sync.first_stage"]
reason = "offer toggle, status acknowledge toggle and configuration reset level, each through a two-stage synchronizer in the core domain"

# core to configuration
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_core.taken_toggle", "u_config.u_core.need", "u_config.u_core.status_toggle", "u_core_reset.second_stage"]
to = ["u_config.u_taken_sync.first_stage", "u_config.u_need_sync.first_stage", "u_config.u_status_sync.first_stage", "u_config.u_core_reset_sync.first_stage"]
gated_by = ["u_cfg_reset.second_stage"]
reason = "taken toggle, need level, status toggle and core reset level, each through a two-stage synchronizer in the configuration domain, cleared by the configuration reset"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_config.u_bank.offered"]
reason = "the offered bank changes only while offer and taken toggles agree, and the core copies it only on a new synchronized offer toggle"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_core.status_word"]
reason = "the held status word changes only while status and acknowledge toggles agree, and the counters add it only on a new synchronized status toggle"

# budgets in shift mode, where the tester keeps the functional interfaces' budgets
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 1.600]
output_ns = [0.0, 1.600]

# test ports, timed against the tester in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
