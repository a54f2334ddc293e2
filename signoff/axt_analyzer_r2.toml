include = "signoff/axt_analyzer.limits.toml"
name = "axt_analyzer_r2"
design = "eco/design.json"

# TIME-OUTS
# Every check gets twice its usual time: the kit's decks run beside each
# sign-off run in make signoff, and the router's check of one tile ran past
# its time-out under such load in run 12.
patience = 2

# Release 2.0: the function of 1.1, laid out again from its RTL with a clock
# tree of its own
[files]
synth = "build/eco1/synth/axt_analyzer.v"
def = "build/r2/axt_analyzer_final.def"
gds = "build/r2/axt_analyzer_final.gds"

# TARGETS
# Workload power 5% under the 95.3 mW of 1.1
[[goal]]
figure = "power_mw"
max = 90.5

# Setup slack of the functional mode at slow
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.5

# FROZEN
# The chip sees the outline, ports, pins and pin order of 1.0. Cells,
# placement and every layer are free.
[frozen]
start = "build/flow/axt_analyzer_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "base-layer respin of the 1.1 function for power, in the footprint of 1.0"

# POWER
# The workload's last frame, between the two FIGURE lines that the bench
# prints. The supplies enter at the ten TopMetal1 taps of the chip's straps.
[power]
workload = "test=workload"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
sources.VDD = [["TopMetal1", 301.94, 1536.93], ["TopMetal1", 1524.68, 1536.93], ["TopMetal1", 2735.42, 1536.93],
               ["TopMetal1", 906.81, 12.87], ["TopMetal1", 2129.55, 12.87]]
sources.VSS = [["TopMetal1", 301.94, 9.37], ["TopMetal1", 1524.68, 9.37], ["TopMetal1", 2735.42, 9.37],
               ["TopMetal1", 906.81, 1540.43], ["TopMetal1", 2129.55, 1540.43]]

# DECKS
# Over 10,000 cells a release leaves the kit's extra rules out as well
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["build/eco1/src/tb/axt_margin_pkg.sv", "build/eco1/src/tb/axt_tb_pkg.sv", "build/eco1/src/tb/models/axt_sram_core.sv", "build/eco1/src/tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/eco1/src/tb/axt_margin_pkg.sv", "build/eco1/src/tb/axt_tb_pkg.sv", "build/eco1/src/tb/models/axt_sram_core.sv", "build/eco1/src/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/eco1/src/tb/axt_margin_pkg.sv", "build/eco1/src/tb/axt_tb_pkg.sv", "build/eco1/src/tb/models/axt_sram_core.sv", "build/eco1/src/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req$*", "u_regs.ring_ack$*", "u_core_reset.async_stage2$*"]
modes = ["func"]
reason = "request and acknowledge of the ring handshake, and the core reset state that the ring node watches"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write$*", "u_ring.req_addr*", "u_ring.req_wdata*", "u_regs.ring_refused$*", "u_regs.ring_rdata*"]
modes = ["func"]
reason = "held request and answer words, loaded only while the handshake is idle and read once the synchronized request or acknowledge is seen"

# HAND-OFF VIEWS
# make views writes them before sign-off runs
[[rebuilt]]
committed = "views/r2/axt_analyzer.lef"
built = "build/handoff_r2/axt_analyzer.lef"

[[rebuilt]]
committed = "views/r2/axt_analyzer_slow.lib"
built = "build/handoff_r2/axt_analyzer_slow.lib"

[[rebuilt]]
committed = "views/r2/axt_analyzer_typ.lib"
built = "build/handoff_r2/axt_analyzer_typ.lib"

[[rebuilt]]
committed = "views/r2/axt_analyzer_fast.lib"
built = "build/handoff_r2/axt_analyzer_fast.lib"
