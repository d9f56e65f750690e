include = ["signoff/paarl_se_c0.limits.toml", "signoff/paarl_se_power.toml"]
design = "build/c0/src/design.json"
patience = 4

[files]
synth = "build/c0/5_3_reference.v"
def = "build/c0/6_final.def"
gds = "build/c0/6_final.gds"

[decks]
density = true

# MODES
[[mode]]
name = "func"
sdc = ["build/c0/src/constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["build/c0/src/constraints/scan_shift.sdc"]

# TESTER TIMING
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [10.0, 10.0]
output_ns = [10.0, 10.0]

# MACROS
# The SRAM LEF copy with gate areas on its input pins, as for A0.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/c0/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, so the low bit of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "registers are word aligned and the two lowest address bits are ignored; no writable register has bits above 23, so the top data byte and its strobe are never read"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_hub.u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "the core reset pin enters only its two-stage synchronizer, which asserts and releases the core reset on core_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_hub.u_cfg_reset.u_sync.stage1"]
modes = ["func"]
reason = "the configuration reset pin enters only its two-stage synchronizer, which asserts and releases the register file's reset; its other loads are the gates of the AXI4-Lite ready and valid outputs, and no register samples them"
