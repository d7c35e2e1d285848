# ============================================================================
# fse_top.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/fse_top.limits.toml", "signoff/fse_top.sources.toml"]
design  = "design.json"

[files]
synth = "build/fse_top/synth.v"
def   = "build/fse_top/final.def"
gds   = "build/fse_top/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/fse_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fse_top.shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "fse_lane"
lef  = "build/fse_lane/views/fse_lane.lef"
gds  = "build/fse_lane/final.gds"
lib  = { slow = "build/fse_lane/views/fse_lane_slow.lib", typical = "build/fse_lane/views/fse_lane_typ.lib", fast = "build/fse_lane/views/fse_lane_fast.lib" }

# ---------------------------------------------------------------- decks
# the kit's extra rules run on one core for over an hour at this size; they are left out, as a release leaves them out
[decks]
extra_rules = false

# ---------------------------------------------------------------- test
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chained after placement"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "an AHB-Lite slave of single word transfers needs neither the burst type nor the protection attributes, and treats a sequential transfer as a non-sequential one"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, released through a reset synchronizer on clk"

# ---------------------------------------------------------------- port budgets of ports the limits leave open
# hresetn is released on an hclk edge and reaches the AHB flip-flops directly, so it keeps the AHB budget
[[timing.port]]
name     = "hresetn"
modes    = ["func", "shift"]
input_ns = [0.0, 5.6]

# TAP pins: the test access port drives them from its own TCK edges, 40% of the period each way
[[timing.port]]
name      = "tms"
modes     = ["func", "shift"]
input_pct = [0, 40]

[[timing.port]]
name      = "tdi"
modes     = ["func", "shift"]
input_pct = [0, 40]

[[timing.port]]
name       = "tdo"
modes      = ["func", "shift"]
output_pct = [0, 40]

# scan pins: 10% of the chain clock in the functional mode, 40% in shift
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_pct = [0, 10]

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_pct = [0, 10]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name       = "scan_out*"
modes      = ["shift"]
output_pct = [0, 40]

# shift mode keeps the functional budgets on the data interfaces
[[timing.port]]
name      = "cam*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 5.6]
output_ns = [0.0, 5.6]

# ---------------------------------------------------------------- macro pins
[[timing.macro_pin]]
name   = ["*u_macro/A_DOUT*"]
reason = "the kit's SRAM Liberty states the read data load limit as 6.4e-14 in a library whose unit is the picofarad, so the pins read a limit of zero; they are held to the constraints' 64 fF, where the delay tables end"
