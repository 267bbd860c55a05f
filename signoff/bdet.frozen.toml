# Frozen table of the link reset change, written by flow/link_reset.tcl; make frozen-change copies it to signoff/
[frozen]
start = "build/flow/finish.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
except = [
    "FILLER_368_262",
    "FILLER_368_266",
    "FILL_253_118",
    "FILL_253_76",
    "FILL_253_88",
    "FILL_254_128",
    "FILL_254_86",
    "FILL_255_107",
    "FILL_255_112",
    "FILL_255_121",
    "FILL_255_125",
    "FILL_255_87",
    "FILL_256_102",
    "FILL_256_118",
    "FILL_256_126",
    "FILL_256_74",
    "FILL_256_86",
    "FILL_256_91",
    "FILL_257_102",
    "FILL_257_111",
    "FILL_257_126",
    "FILL_257_85",
    "FILL_257_91",
    "FILL_258_105",
    "FILL_258_113",
    "FILL_258_149",
    "FILL_258_151",
    "FILL_258_155",
    "FILL_258_162",
    "FILL_258_166",
    "FILL_258_170",
    "FILL_258_91",
    "FILL_258_97",
    "FILL_259_103",
    "FILL_259_115",
    "FILL_259_119",
    "FILL_259_121",
    "FILL_259_133",
    "FILL_259_178",
    "FILL_259_181",
    "FILL_259_79",
    "FILL_259_91",
    "FILL_259_99",
    "FILL_260_109",
    "FILL_260_117",
    "FILL_260_134",
    "FILL_260_140",
    "FILL_260_144",
    "FILL_260_151",
    "FILL_260_170",
    "FILL_260_182",
    "FILL_260_78",
    "FILL_260_99",
    "FILL_261_101",
    "FILL_261_110",
    "FILL_261_121",
    "FILL_261_126",
    "FILL_261_138",
    "FILL_261_150",
    "FILL_261_161",
    "FILL_261_169",
    "FILL_261_175",
    "FILL_261_179",
    "FILL_261_181",
    "FILL_261_89",
    "FILL_262_108",
    "FILL_262_120",
    "FILL_262_132",
    "FILL_262_144",
    "FILL_262_151",
    "FILL_262_159",
    "FILL_262_165",
    "FILL_262_173",
    "FILL_262_181",
    "FILL_262_84",
    "FILL_262_91",
    "FILL_262_99",
    "FILL_263_133",
    "FILL_263_145",
    "FILL_263_157",
    "FILL_263_169",
    "FILL_263_177",
    "FILL_263_181",
    "FILL_264_129",
    "FILL_264_141",
    "FILL_264_149",
    "FILL_264_174",
    "FILL_265_134",
    "FILL_265_146",
    "FILL_265_160",
    "FILL_265_168",
    "FILL_265_181",
    "FILL_266_133",
    "FILL_266_145",
    "FILL_266_149",
    "FILL_266_151",
    "FILL_266_163",
    "FILL_266_178",
    "FILL_365_253",
    "FILL_365_265",
    "FILL_365_269",
    "FILL_365_271",
    "FILL_365_283",
    "FILL_365_301",
    "FILL_366_317",
    "FILL_367_241",
    "FILL_367_253",
    "FILL_367_265",
    "FILL_367_296",
    "FILL_367_307",
    "FILL_368_247",
    "FILL_368_259",
    "FILL_368_271",
    "FILL_368_283",
    "FILL_368_295",
    "FILL_368_307",
    "FILL_369_241",
    "FILL_369_253",
    "FILL_369_290",
    "FILL_369_298",
    "FILL_369_301",
    "FILL_369_305",
    "FILL_370_247",
    "FILL_370_259",
    "FILL_370_267",
    "FILL_370_271",
    "FILL_371_241",
    "FILL_371_253",
    "FILL_371_265",
    "FILL_371_277",
    "FILL_371_289",
    "FILL_371_297",
    "FILL_371_301",
    "FILL_371_313",
    "FILL_372_247",
    "FILL_372_259",
    "FILL_372_267",
    "FILL_372_271",
    "FILL_372_283",
    "FILL_372_295",
    "FILL_372_307",
    "FILL_373_241",
    "FILL_373_253",
    "FILL_373_265",
    "FILL_373_277",
    "FILL_373_289",
    "FILL_373_297",
    "FILL_373_301",
    "FILL_373_313",
    "FILL_374_259",
    "FILL_374_267",
    "FILL_374_271",
    "FILL_374_283",
    "FILL_374_295",
    "FILL_374_307",
    "_00685_",
    "_24544_",
    "_24550_",
    "_24570_",
    "link_reset_core_delay1_out",
    "link_reset_core_delay2_out",
    "link_reset_core_delay3_out",
    "link_reset_core_delay4_out",
    "link_reset_ring_delay1_out",
    "link_reset_ring_delay2_out",
    "net23938",
    "net23984",
    "net5861",
    "u_ring.acting_read",
    "u_ring.acting_write",
    "u_ring.link_reset_read",
    "u_ring.link_reset_write",
]
reason = "the link reset change adds 8 cells into room taken from 155 fill cells, listed first, and routes its 17 nets again, listed next; every other cell keeps its place and every other wire stays"

[[goal]]
figure = "cells_added"
max = 160

[[goal]]
figure = "nets_rerouted"
max = 17
