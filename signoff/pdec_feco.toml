# Arica-PDEC release 1.2: the JOBS_FAILED register as a functional ECO on the
# final layout of release 1.1
include = "signoff/pdec.limits.toml"
name = "pdec-feco"
design = "build/feco/src/design.json"

[files]
synth = "build/feco/synth/pdec.v"
def = "build/pdec/orfs/results/asap7/pdec/feco/6_final.def"
gds = "build/pdec/orfs/results/asap7/pdec/feco/6_final.gds"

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

# The ECO keeps what the final layout of release 1.1 fixed. Its own cells
# are the feco_* gates, clock gates and repair cells and the 32 flip-flops of
# the counter, and it removes the gates of the old read multiplexer and bus
# decode that drive nothing once the changed register inputs are released.
# The removed gates are those that the ECO stage lists in
# build/pdec/orfs/reports/asap7/pdec/feco/removed.txt.
[frozen]
start = "build/pdec/orfs/results/asap7/pdec/eco/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["feco_*", "u_result.jobs_failed*", "_109577_", "_110132_", "_111145_", "_111213_", "_111250_",
          "_112459_", "_112461_", "_128448_", "_128455_", "_128457_", "_128458_", "_128461_",
          "_128462_", "_128463_", "_128464_", "_128465_", "_128466_", "_128467_", "_128468_",
          "_128469_", "_128470_", "_128471_", "_128472_", "_128473_", "_128474_", "_128475_",
          "_128476_", "_128477_", "_128478_", "_128479_", "_128480_", "_128481_", "_128482_",
          "_128483_", "_128484_", "_128777_", "_128778_", "_128779_", "_128890_", "_128891_",
          "_128893_", "_128914_", "_140309_", "_140310_", "_140311_", "_140312_", "_140313_",
          "_140314_", "_140575_", "_140576_", "_140577_", "_140578_", "_140579_", "_140580_",
          "_140581_", "_140582_", "_140583_", "_140584_", "_140589_", "_140590_", "_140661_",
          "_140662_", "_140663_", "_140664_", "_140665_", "_140666_", "_140667_", "_140668_",
          "_140669_", "_140670_", "_140671_", "_140672_", "_140673_", "_140674_", "_140675_",
          "_140676_", "_140677_", "_140678_", "_140697_", "_140799_", "_140800_", "_140801_",
          "_140803_", "_141496_", "_141497_", "_141504_", "_141505_", "_141506_", "_141507_",
          "_141508_", "_141509_", "_141510_", "_141550_", "_141597_", "_141598_", "_141599_",
          "_141600_", "_141610_", "_141909_", "_141910_", "_141911_", "_141912_", "_141913_",
          "_141914_", "_141915_", "_141916_", "_142006_", "_142007_", "_142008_", "_142009_",
          "_142010_", "_142011_", "_142012_", "_142013_", "_142014_", "_142015_", "_142016_",
          "_142017_", "_142018_", "_142019_", "_142020_", "_142021_", "_142022_", "_142023_",
          "_142024_", "_142025_", "_142026_", "_142027_", "_142028_", "_142029_", "_142030_",
          "_142031_", "_142032_", "_142033_", "_142034_", "_142035_", "_142036_", "_142037_",
          "_142038_", "_142039_", "_158143_", "_158144_", "_158165_", "_158166_", "_158167_",
          "_158168_", "_158169_", "_158170_", "_158178_", "_158298_", "_158299_", "_158300_",
          "_158301_", "_158302_", "_158303_", "_158304_", "_158629_", "_158630_", "_171064_",
          "_171185_", "_171186_", "_171501_", "_171700_", "_171929_", "_181139_", "_181245_",
          "hold39186", "hold39191", "hold39195", "hold39197", "hold39207", "rebuffer13765",
          "rebuffer15202", "rebuffer25969", "rebuffer26298", "rebuffer26300", "rebuffer3478",
          "rebuffer40539", "rebuffer40540", "rebuffer7780", "rebuffer8403", "rebuffer8404",
          "remap28458", "remap28459", "remap28524", "remap28525", "remap28603", "remap28604",
          "remap34754"]
reason = "new cells and flip-flops of the JOBS_FAILED change, and the gates of the replaced cones that no longer drive anything (doc/plan.rst, section 8)"

# Targets of release 1.2: the guard band of release 1.1, and the power of
# the layout that the ECO starts from plus 0.3 mW
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "power_mw"
max = 91.1

# Hand-off views of release 1.2, in a folder of their own
[[rebuilt]]
committed = "eco/views/pdec.lef"
built = "build/feco/handoff/pdec.lef"

[[rebuilt]]
committed = "eco/views/pdec_*.lib"
built = "build/feco/handoff/pdec_*.lib"

[[rebuilt]]
committed = "eco/views/pdec_*.sdc"
built = "build/feco/handoff/pdec_*.sdc"

[[rebuilt]]
committed = "eco/views/pdec_*.csv"
built = "build/feco/handoff/pdec_*.csv"

# Faults planted in a copy of the ECO layout, each of which one of the
# project's own checks must catch there
[[fault]]
name = "slvt_share"
build = "python3 tests/faults/damage_def.py build/pdec/orfs/results/asap7/pdec/feco/6_final.def --slvt-share 26"
command = "make feco-layout-checks"
says = "check_vt: FAIL: SLVT"
needs = ["build/pdec/orfs/results/asap7/pdec/feco/6_final.def", "build/feco/synth/pdec.v",
         "build/pdec/orfs/results/asap7/pdec/base/2_floorplan.odb.def"]

[[fault]]
name = "memory_turned"
build = "python3 tests/faults/damage_def.py build/pdec/orfs/results/asap7/pdec/feco/6_final.def --turn u_llr0.u_macro"
command = "make feco-layout-checks"
says = "check_layout: memories: FAIL"
needs = ["build/pdec/orfs/results/asap7/pdec/feco/6_final.def", "build/feco/synth/pdec.v",
         "build/pdec/orfs/results/asap7/pdec/base/2_floorplan.odb.def"]

[[fault]]
name = "scan_chain_broken"
build = "python3 tests/faults/damage_def.py build/pdec/orfs/results/asap7/pdec/feco/6_final.def --swap-link 3:600"
command = "make feco-layout-checks"
says = "check_layout: scan: FAIL"
needs = ["build/pdec/orfs/results/asap7/pdec/feco/6_final.def", "build/feco/synth/pdec.v",
         "build/pdec/orfs/results/asap7/pdec/base/2_floorplan.odb.def"]

[[fault]]
name = "scan_link_swapped"
build = "python3 tb/gl/mutate.py build/pdec/orfs/results/asap7/pdec/feco/6_final.v build/pdec/orfs/results/asap7/pdec/feco/6_final.v --swap-link 3:600"
command = "make feco-scan-flush"
says = "scan flops are on no chain"
needs = ["build/pdec/orfs/results/asap7/pdec/feco/6_final.v"]

[[fault]]
name = "result_last_unreset"
build = "python3 tb/gl/mutate.py build/pdec/orfs/results/asap7/pdec/feco/6_final.v build/pdec/orfs/results/asap7/pdec/feco/6_final.v --hold-output res_last"
command = "make feco-x-check"
says = "x check: res_last is x"
needs = ["build/pdec/orfs/results/asap7/pdec/feco/6_final.v"]

# The SS timing model with the setup arc of llr_valid moved 25 ps late, which
# the model check must find apart from the layout's timing
[[fault]]
name = "model_arc_moved"
build = "python3 tests/faults/move_arc.py build/feco/handoff/pdec_slow.lib --pin llr_valid --related clk --type setup_rising --ps 25"
command = "make feco-check-model CHECK_MODEL_CORNERS=slow"
says = "check_model: timing: FAIL"
needs = ["build/feco/handoff/pdec_slow.lib", "build/feco/handoff/pdec_func_slow.sdc",
         "build/feco/handoff/pdec.lef", "build/feco/handoff/pdec_pins.csv",
         "build/pdec/orfs/results/asap7/pdec/feco/6_final.v", "build/pdec/orfs/results/asap7/pdec/feco/6_final.spef",
         "build/pdec/orfs/results/asap7/pdec/feco/6_final.def"]
