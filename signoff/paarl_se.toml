include = ["signoff/paarl_se.limits.toml", "signoff/paarl_se_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/paarl_se/1_synth.v"
def = "build/paarl_se/6_final.def"
gds = "build/paarl_se/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# TESTER TIMING
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [10.0, 10.0]
output_ns = [10.0, 10.0]

# MACROS
# The kit's LEF gives the SRAM pins no antenna figures, so the flow and sign-off read a copy in which every input
# pin has a gate area.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/paarl_se/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["gen_lane*.u_lane.u_baseline.gen_macro*.u_sram.u_macro/addr0*", "gen_lane*.u_lane.u_baseline.gen_macro*.u_sram.u_macro/wmask0*"]
reason = "the memory view limits address and mask slew to 0.04 ns, which no cell of the kit drives; the SDC's design-wide limit holds them"

[[timing.macro_pin]]
name = "gen_lane*.u_lane.u_baseline.gen_macro*.u_sram.u_macro/addr1*"
reason = "the unused read port's address pins hang on one tie cell a macro and never switch; the view's 0.04 ns limit is for a driven address, and the SDC's design-wide limit holds them"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched by location after global placement"
