# ============================================================================
# fse_lane_eco2.toml : sign-off configuration of release 1.4, ECO 2 on the 120 MHz lane
# ============================================================================
include = ["signoff/fse_lane_eco2.limits.toml", "signoff/fse_lane.sources.toml"]
design  = "designs/fse_lane_eco2.json"

# ECO 2 on release 1.3's routed layout: the synthesis of ECO 2's RTL, and the layout that the ECO stage writes
[files]
synth = "build/fse_lane_eco2/synth.v"
def   = "build/fse_lane_eco2/final.def"
gds   = "build/fse_lane_eco2/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/fse_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fse_lane.shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the result buffer's SRAM is not in the lane; the lane is tested where it stands, by the top's bench
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---------------------------------------------------------------- decks
# the kit's extra rules are left out of the whole run, as at the released lane of this size;
# the density rules read the GDS with its metal fill
[decks]
extra_rules = false
density     = true

# ---------------------------------------------------------------- test
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chained after placement"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, released through the lane's own reset synchronizer"

# ---------------------------------------------------------------- macro pins
[[timing.macro_pin]]
name   = ["*u_macro/A_DOUT*"]
reason = "the kit's SRAM Liberty states the read data load limit as 6.4e-14 in a library whose unit is the picofarad, so the pins read a limit of zero; they are held to the constraints' 64 fF, where the delay tables end"

# ---------------------------------------------------------------- port budgets
# Every lane port is registered inside the lane, so each path across the boundary runs flip-flop to
# flip-flop: the top's wire and its clock-to-output take 60% of the period, the lane 40%.
[[timing.port]]
name       = "*"
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "sg13g2_buf_4"
load_ff    = 20

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["cam_tdata[4]", "cam_tdata[5]", "prof_rdata[3]", "prof_rdata[4]", "prof_rdata[5]"]
reason = "the scoring uses the disparity in quarter pixels, so its two finest bits are not read, and the profile entry's three reserved bits are ignored"

# ---------------------------------------------------------------- frozen
# ECO 2 changes metal and via layers alone: every cell stays where release 1.3 placed it, the clock
# tree is untouched, and the layers above Metal4 keep every shape.
[frozen]
start  = "build/fse_lane_spare/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.4 is a metal-only fix of release 1.3 at the same grade, made with its spare cells on Metal1 to Metal4 and Via1 to Via3"

# No cell is added, removed, resized or moved; the rerouted nets are those that the ECO stage's patch changes.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2
