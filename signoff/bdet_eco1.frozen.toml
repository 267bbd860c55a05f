# Frozen table of the floor hold change, written by flow/floor_hold.tcl; make eco-frozen copies it to signoff/
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
except = [
    "_20976_",
    "_22482_",
    "_22483_",
    "spare_g011_lo",
    "spare_g012_lo",
    "spare_g018_lo",
    "spare_g019_lo",
    "u_refine.detected",
    "u_refine.floor_hold_detected",
    "u_refine.floor_hold_mean",
    "u_refine.floor_hold_mean_n",
    "u_refine.floor_hold_n",
    "u_refine.floor_hold_seam",
    "u_refine.floor_hold_seam_n",
    "u_refine.floor_hold_valid",
    "u_refine.floor_hold_valid_n",
    "u_refine.floor_load_term_held",
    "u_refine.floor_load_term_n",
    "u_refine.floor_valid_now",
    "u_refine.peak_mean\\[5\\]",
    "u_refine.peak_mean\\[6\\]",
    "u_refine.peak_mean\\[7\\]",
    "u_refine.seam_code_0",
    "u_refine.seam_code_1",
    "u_refine.seam_now\\[0\\]",
    "u_refine.seam_now\\[1\\]",
]
reason = "the change's own nets: 12 new nets of the spares that it wires, 3 nets whose loads it moves to a spare, 7 register outputs that it taps and 4 tie nets that the used spares leave; each is routed again, and every other wire stays"

[[goal]]
figure = "nets_rerouted"
min = 26
max = 26
