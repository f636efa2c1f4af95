# Arica-PDEC polar decoder pool: implementation files, modes, memories and crossings
include = "signoff/pdec.limits.toml"
design = "design.json"

[files]
synth = "build/pdec/synth/pdec.v"
def = "build/pdec/orfs/results/asap7/pdec/eco/6_final.def"
gds = "build/pdec/orfs/results/asap7/pdec/eco/6_final.gds"

# Modes: the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/pdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdec_shift.sdc"]

# Port budgets of the ports that the specification's limits leave out
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.22]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 1.22]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 1.22]
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# In shift every port keeps its mission budget, and the tightest bounds them all
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Memories
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement; the RTL ties the scan outputs low"

# Inputs that the specification leaves unread (Arica-PDEC interface, sections 1, 2 and 5.2)
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the AHB-Lite slave ignores burst and protection; every access is a single word"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are served alike and IDLE and BUSY ignored, so only bit 1 of the transfer type decides"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
         "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only bits 9:0 and 25:16 of the write data reach a register"

[[allow]]
what = "unread_input"
names = ["job_data[23]", "job_data[38]", "job_data[39]"]
reason = "descriptor bits 23 and 39:38 are reserved and ignored"

# Clock domain crossings in the control unit
[[crossing]]
scheme = "synchroniser"
from = ["u_ctl.request"]
reason = "AHB request level from hclk into the core through u_ctl.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctl.ack_core"]
reason = "core acknowledge level back to hclk through u_ctl.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctl.u_core_flag_sync.g_data.stage[1]"]
reason = "fabric's core-reset flag, already synchronous to hclk, into the core through u_ctl.u_flag_sync, so that the core holds its acknowledge until it has seen the flag set and clear"

[[crossing]]
scheme = "qualified"
from = ["u_ctl.hold_index", "u_ctl.hold_write", "u_ctl.hold_wdata"]
reason = "address, direction and write data held on hclk from before the request rises until the acknowledge; the core reads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctl.read_core"]
reason = "read data written on clk before the acknowledge rises and taken on hclk only on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in test, so rst_n reaches the core directly"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, asserted directly and released through u_rst_sync on clk; it also sets the fabric's core-reset flag u_ctl.u_core_flag on hclk, which the bus logic reads only through the two further stages of u_ctl.u_core_flag_sync"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "fabric reset timed as an hclk input and used as delivered; it meets the clk domain nowhere"

# Targets of release 1.1 beside the specification's limits: power on the
# workload at TT, and setup slack kept as a guard band for the memories,
# which are timed from typical-only models
[[goal]]
figure = "power_mw"
max = 88.0

[[goal]]
figure = "setup_slack_ns"
min = 0.020

# Hand-off views: the copies that views/ commits equal those that 'make handoff'
# builds from the final layout (doc/integration.rst, section 2)
[[rebuilt]]
committed = "views/pdec.lef"
built = "build/pdec/handoff/pdec.lef"

[[rebuilt]]
committed = "views/pdec_*.lib"
built = "build/pdec/handoff/pdec_*.lib"

[[rebuilt]]
committed = "views/pdec_*.sdc"
built = "build/pdec/handoff/pdec_*.sdc"

[[rebuilt]]
committed = "views/pdec_*.csv"
built = "build/pdec/handoff/pdec_*.csv"

# Faults planted in a copy of the final layout, each of which one of the
# project's own checks must catch
[[fault]]
name = "slvt_share"
build = "python3 tests/faults/damage_def.py build/pdec/orfs/results/asap7/pdec/eco/6_final.def --slvt-share 26"
command = "make layout-checks"
says = "check_vt: FAIL: SLVT"
needs = ["build/pdec/orfs/results/asap7/pdec/eco/6_final.def", "build/pdec/synth/pdec.v",
         "build/pdec/orfs/results/asap7/pdec/base/2_floorplan.odb.def"]

[[fault]]
name = "memory_turned"
build = "python3 tests/faults/damage_def.py build/pdec/orfs/results/asap7/pdec/eco/6_final.def --turn u_llr0.u_macro"
command = "make layout-checks"
says = "check_layout: memories: FAIL"
needs = ["build/pdec/orfs/results/asap7/pdec/eco/6_final.def", "build/pdec/synth/pdec.v",
         "build/pdec/orfs/results/asap7/pdec/base/2_floorplan.odb.def"]

[[fault]]
name = "scan_chain_broken"
build = "python3 tests/faults/damage_def.py build/pdec/orfs/results/asap7/pdec/eco/6_final.def --swap-link 3:600"
command = "make layout-checks"
says = "check_layout: scan: FAIL"
needs = ["build/pdec/orfs/results/asap7/pdec/eco/6_final.def", "build/pdec/synth/pdec.v",
         "build/pdec/orfs/results/asap7/pdec/base/2_floorplan.odb.def"]

[[fault]]
name = "scan_link_swapped"
build = "python3 tb/gl/mutate.py build/pdec/orfs/results/asap7/pdec/eco/6_final.v build/pdec/orfs/results/asap7/pdec/eco/6_final.v --swap-link 3:600"
command = "make scan-flush GL_NETLIST=build/pdec/orfs/results/asap7/pdec/eco/6_final.v"
says = "scan flops are on no chain"
needs = ["build/pdec/orfs/results/asap7/pdec/eco/6_final.v"]

[[fault]]
name = "result_last_unreset"
build = "python3 tb/gl/mutate.py build/pdec/orfs/results/asap7/pdec/eco/6_final.v build/pdec/orfs/results/asap7/pdec/eco/6_final.v --hold-output res_last"
command = "make x-check GL_NETLIST=build/pdec/orfs/results/asap7/pdec/eco/6_final.v"
says = "x check: res_last is x"
needs = ["build/pdec/orfs/results/asap7/pdec/eco/6_final.v"]

# The SS timing model with the setup arc of llr_valid moved 25 ps late, which
# the model check must find apart from the layout's timing
[[fault]]
name = "model_arc_moved"
build = "python3 tests/faults/move_arc.py build/pdec/handoff/pdec_slow.lib --pin llr_valid --related clk --type setup_rising --ps 25"
command = "make check-model CHECK_MODEL_CORNERS=slow"
says = "check_model: timing: FAIL"
needs = ["build/pdec/handoff/pdec_slow.lib", "build/pdec/handoff/pdec_func_slow.sdc",
         "build/pdec/handoff/pdec.lef", "build/pdec/handoff/pdec_pins.csv",
         "build/pdec/orfs/results/asap7/pdec/eco/6_final.v", "build/pdec/orfs/results/asap7/pdec/eco/6_final.spef",
         "build/pdec/orfs/results/asap7/pdec/eco/6_final.def"]
