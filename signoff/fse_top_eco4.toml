# ============================================================================
# fse_top_eco4.toml : sign-off configuration of release 1.6, ECO 4 on the 120 MHz top
# ============================================================================
include = ["signoff/fse_top_eco4.limits.toml", "signoff/fse_top.sources.toml"]
design  = "designs/fse_top_eco4.json"

# ECO 4 on release 1.5's routed layout: the synthesis of ECO 4's RTL, and the layout that the ECO stage writes
[files]
synth = "build/fse_top_eco4/synth.v"
def   = "build/fse_top_eco4/final.def"
gds   = "build/fse_top_eco4/final.gds"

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

# release 1.4's lane of the same grade, ECO 2's,, whose own whole run is that of signoff/fse_lane_eco2.toml
[[macro]]
name   = "fse_lane"
lef    = "build/fse_lane_eco2/views/fse_lane.lef"
gds    = "build/fse_lane_eco2/final.gds"
lib    = { slow = "build/fse_lane_eco2/views/fse_lane_slow.lib", typical = "build/fse_lane_eco2/views/fse_lane_typ.lib", fast = "build/fse_lane_eco2/views/fse_lane_fast.lib" }
report = "build/signoff/fse_lane_eco2/report.json"

# ---------------------------------------------------------------- decks
# the kit's extra rules run in every run, release included, since the top has under 10,000 cells of its own
# (6,252 in R22), the lanes taken as black boxes; the density rules read the GDS with its metal fill
[decks]
extra_rules = true
density     = true

# ---------------------------------------------------------------- extra bench
# the main bench with a stuck-at-0 cell bound into every SRAM model: a BIST run
# over faulty SRAMs must set every fail flag, and the next run over good ones
# must clear them, which no run over good SRAMs can show
[[extra_bench]]
top      = "fse_tb"
files    = ["build/eco4/src/tb/fse_tb.sv", "build/eco4/src/tb/fse_sram_fault.sv"]
plusargs = ["+test=bist +sram_fault_run"]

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

# every handshake and status crossing enters a two-flop synchronizer from one flip-flop
[[crossing]]
scheme = "synchroniser"
from   = ["spare_c0_flop1", "u_ahb_regs.answer", "u_ahb_regs.ready", "u_jtag_tap.bist_request", "u_mbist.busy_q", "u_mbist.done", "u_mbist.refused", "u_lane*.bist_fail", "u_result_buf.u_buffer.bist_fail", "u_road_profile.u_table.bist_fail"]
gated_by = ["spare_c5_flop0"]
reason = "the request and answer toggles of the AHB and TAP handshakes (the AHB request toggle as the core sees it is spare_c0_flop1, which ECO 4 takes for it), the core side's ready flag after a fabric reset, and the BIST status bits, which change only at the start and end of a run; the core's copy of the TAP toggle is held clear while the flip-flop copy of the TAP reset (spare_c5_flop0, which ECO 3 takes for it) is low"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.request_write", "u_ahb_bridge.request_addr", "u_ahb_bridge.request_wdata"]
reason = "the transfer's direction, address and data stay held from the request toggle until the answer returns, and the core takes them only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.answer_rdata", "u_ahb_regs.answer_error"]
reason = "the answer's read data and error flag stay held from the answer toggle until the next request, and the bridge takes them only on the synchronized toggle"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_ahb_regs.u_fabric_reset.*"]
reason = "the fabric reset enters the core domain through its own reset synchronizer, which clears the core side of the AHB handshake"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.settled"]
reason = "the synchronized core reset enters the hclk and tck domains through reset synchronizers of their own, which clear their sides of the handshakes"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_mbist.u_tap_reset.*"]
reason = "the TAP reset enters the core domain through its own reset synchronizer, which clears the core side of the TAP's BIST request"

# trst_n resets the TAP directly, as IEEE 1149.1 defines; its release is bounded to half a TCK period by the
# constraints, and the controller leaves Test-Logic-Reset only on a TCK edge with TMS low
[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "the test reset clears the TAP's own flip-flops directly, as IEEE 1149.1 requires; its release is timed to half a TCK period, and the TAP holds Test-Logic-Reset until a TCK edge with TMS low"

# ---------------------------------------------------------------- frozen
# ECO 4 changes metal and via layers alone: every cell stays where release 1.5 placed it, the clock
# tree is untouched, and the layers above Metal4 keep every shape.
[frozen]
start  = "build/fse_top_eco3/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.6 is a metal-only fix of release 1.5 at the same grade, made with its spare cells on Metal1 to Metal4 and Via1 to Via3"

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
max    = 17
