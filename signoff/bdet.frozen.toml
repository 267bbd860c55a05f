# Frozen table of the link reset change and the clock room stage, written by flow/clock_room.tcl; make frozen-change copies it to signoff/
[frozen]
start = "build/flow/finish.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
except = [
    "clkbuf_7_29__f_clk_spine1_out",
    "_00685_",
    "_01405_",
    "_21966_",
    "_24544_",
    "_24550_",
    "_24570_",
    "clknet_7_29__f_clk_spine1_out",
    "clknet_7_42__f_clk_spine1_out",
    "clknet_leaf_15_clk_spine1_out",
    "clknet_leaf_24_clk_spine1_out",
    "link_reset_core_delay1_out",
    "link_reset_core_delay2_out",
    "link_reset_core_delay3_out",
    "link_reset_core_delay4_out",
    "link_reset_ring_delay1_out",
    "link_reset_ring_delay2_out",
    "net15602",
    "net15607",
    "net15608",
    "net15615",
    "net16589",
    "net16604",
    "net16726",
    "net16727",
    "net16728",
    "net16731",
    "net16751",
    "net16760",
    "net16769",
    "net17099",
    "net17102",
    "net17156",
    "net19313",
    "net19343",
    "net19487",
    "net19493",
    "net22934",
    "net23938",
    "net23984",
    "net24186",
    "net24199",
    "net24270",
    "net24272",
    "net24273",
    "net24277",
    "net24279",
    "net24301",
    "net24599",
    "net24723",
    "net25486",
    "net25764",
    "net25843",
    "net25900",
    "net26295",
    "net27846",
    "net27853",
    "net4410",
    "net4596",
    "net5861",
    "net6175",
    "room_driver0_out",
    "room_driver1_out",
    "u_desc_out.g_entry\\[0\\].word\\[18\\]",
    "u_desc_out.g_entry\\[0\\].word\\[24\\]",
    "u_desc_out.g_entry\\[2\\].word\\[46\\]",
    "u_desc_out.g_entry\\[2\\].word\\[59\\]",
    "u_desc_out.g_entry\\[2\\].word\\[8\\]",
    "u_fft.line\\[3\\].u_delay.g_word\\[10\\].word\\[27\\]",
    "u_fft.line\\[3\\].u_delay.g_word\\[23\\].word\\[15\\]",
    "u_fft.line\\[3\\].u_delay.g_word\\[3\\].word\\[18\\]",
    "u_fft.line\\[4\\].u_delay.g_word\\[5\\].word\\[26\\]",
    "u_fft.line\\[4\\].u_delay.g_word\\[6\\].word\\[17\\]",
    "u_map.b_abs_re\\[11\\]",
    "u_ring.acting_read",
    "u_ring.acting_write",
    "u_ring.link_reset_read",
    "u_ring.link_reset_write",
]
reason = "the link reset change adds cells into room taken from fill and routes its nets again; the clock room stage adds 2 clock drivers into room taken from fill, hangs 8 room leaves on them, moves 1 clock cell where a trunk pin had no room for its via stack (listed first) and routes 60 nets again; every other cell keeps its place and every other wire stays"

[[goal]]
figure = "cells_added"
max = 260

[[goal]]
figure = "nets_rerouted"
max = 77
