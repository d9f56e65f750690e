include = "signoff/paarl_se.limits.toml"
name = "paarl_se-b0"
design = "build/b0/src/design.json"
patience = 4

[files]
synth = "build/b0/equiv/synth/1_synth.v"
def = "build/b0/6_b0.def"
gds = "build/b0/6_b0.gds"

# METAL-ONLY REVISION
# B0 keeps A0's cells, places, pins, outline and ports, and every wire on li1, so that diffusion through li1 and
# licon stay as A0 taped them out. The used spare flops are new sinks of the clock tree.
[frozen]
start = "build/paarl_se/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["li1"]
except = ["spare_tracker*_sdfxtp_1_*", "spare_status_sdfrtp_1_*"]
reason = "spare flops that go into use join their nearest clock leaf, so they are added sinks of the clock tree"

# MODES
[[mode]]
name = "func"
sdc = ["build/b0/src/constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["build/b0/src/constraints/scan_shift.sdc"]

# TESTER TIMING
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [10.0, 10.0]
output_ns = [10.0, 10.0]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[timing.macro_pin]]
name = ["gen_lane*.u_lane.u_baseline.gen_macro*.u_sram.u_macro/addr0*", "gen_lane*.u_lane.u_baseline.gen_macro*.u_sram.u_macro/wmask0*"]
reason = "the memory view limits address and mask slew to 0.04 ns, which no cell of the kit drives; the SDC's design-wide limit holds them"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched by location after global placement"
