# Written by flow/b0_frozen.py from A0's and B0's final DEF; do not edit. make b0-frozen writes it again and fails
# when it differs from the committed copy.
#
# B0 keeps A0's cells, places, pins, outline, ports and li1 wiring. The used spare flops are new sinks of the clock
# tree. The layer freeze of li1 also counts the mcon vias that stand on li1, which B0 may change, so the nets that
# hold an mcon via at a place where the other revision has none are listed under except. No net's li1 wires differ
# (the script fails otherwise), and the ECO's own check and the base-layer XOR hold the li1 pads of those vias.
[frozen]
start = "build/paarl_se/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["li1"]
except = [
    "spare_tracker*_sdfxtp_1_*",
    "spare_status_sdfrtp_1_*",
    "_002512_",
    "_002530_",
    "_028443_",
    "_028971_",
    "_030628_",
    "_041343_",
    "_041854_",
    "_041855_",
    "_041857_",
    "_044926_",
    "_044927_",
    "_045015_",
    "_045016_",
    "_045089_",
    "_045090_",
    "_045136_",
    "_045137_",
    "_051751_",
    "_052587_",
    "_052784_",
    "_052786_",
    "_058065_",
    "_058201_",
    "_068009_",
    "_068011_",
    "_075133_",
    "_078781_",
    "_082722_",
    "_083299_",
    "_085338_",
    "_086206_",
    "_087377_",
    "b0_clip_any",
    "b0_clip_lower",
    "b0_clip_lower_a",
    "b0_clip_lower_copy",
    "b0_clip_n",
    "b0_clip_spine_0",
    "b0_clip_spine_1",
    "b0_clip_upper",
    "b0_clip_upper_a",
    "b0_clip_upper_copy",
    "b0_holdoff_0",
    "b0_holdoff_1",
    "b0_holdoff_2",
    "b0_holdoff_3",
    "b0_keep",
    "b0_read_accept",
    "b0_read_bit4",
    "b0_reseed_0",
    "b0_reseed_1",
    "b0_reseed_2",
    "b0_reseed_3",
    "b0_saturated",
    "b0_saturated_hold_n",
    "b0_saturated_next",
    "b0_saturated_read",
    "b0_status_decode",
    "b0_status_read_n",
    "cfg_eco_net__001634_",
    "cfg_eco_net__001791_",
    "cfg_eco_net__031512_",
    "cfg_eco_net__043631_",
    "cfg_eco_net__043779_",
    "cfg_eco_net__043825_",
    "clknet_leaf_0__000824_",
    "clknet_leaf_1__000821_",
    "clknet_leaf_1__000823_",
    "clknet_leaf_59_clk_tap_lane3_net",
    "gen_lane[0].u_lane.u_dsp.u_align.low",
    "gen_lane[0].u_lane.u_dsp.u_tracker.u_slope.taps[6]",
    "gen_lane[1].u_lane.u_dsp.u_align.low",
    "gen_lane[1].u_lane.u_dsp.u_tracker.step[7]",
    "gen_lane[2].u_lane.u_dsp.u_align.low",
    "gen_lane[2].u_lane.u_dsp.u_align.step_plus[13]",
    "gen_lane[3].u_lane.u_dsp.u_align.low",
    "gen_lane[3].u_lane.u_dsp.u_gauge.u_step_history.taps[13]",
    "gen_lane[3].u_lane.u_dsp.u_mixer.product_ii[10]",
    "gen_lane[3].u_lane.u_dsp.u_mixer.product_ii[11]",
    "gen_lane[3].u_lane.u_dsp.u_mixer.product_ii[9]",
    "gen_lane[3].u_lane.u_dsp.u_phase_cordic.gen_iteration[8].gen_register.y_stage[16]",
    "gen_lane[3].u_lane.u_dsp.u_tracker.u_slope.taps[7]",
    "net14246",
    "net1681",
    "net17256",
    "net17410",
    "net1782",
    "net1844",
    "net27024",
    "net474",
    "net500",
    "net6549",
    "net667",
    "net7126",
    "net743",
    "net7697",
    "net7718",
    "spare_lane3_17_tie_lo",
    "spare_lane3_18_tie_lo",
    "spare_lane3_20_tie_lo",
    "spare_spine1_tie_lo",
    "spare_spine3_tie_lo",
    "spare_spine4_tie_lo",
    "spare_spine5_tie_lo",
    "spare_status_tie_lo",
    "spare_tracker0_tie_lo",
    "spare_tracker1_tie_lo",
    "spare_tracker2_tie_lo",
    "spare_tracker3_tie_lo",
    "u_egress.u_fifo.gen_entry[3].stored[26]",
    "u_egress.u_fifo.gen_entry[5].stored[29]",
    "u_egress.u_fifo.gen_entry[7].stored[26]",
    "u_hub.u_regfile.staging_scale[14]",
    "u_ingress.u_buffer.gen_entry[0].stored[88]",
]
reason = "spare flops that go into use join their nearest clock leaf, so they are added sinks of the clock tree; the listed nets hold mcon vias at places that are new or gone, which the metal-only revision may change"
