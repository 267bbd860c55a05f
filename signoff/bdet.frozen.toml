# Frozen table of the link reset change, written by flow/link_reset.tcl; make frozen-change copies it to signoff/
[frozen]
start = "build/flow/finish.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
except = [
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
reason = "the link reset change adds 8 cells into room taken from 155 fill cells and routes its 17 nets again, which are listed; every other cell keeps its place and every other wire stays"

[[goal]]
figure = "cells_added"
max = 160

[[goal]]
figure = "nets_rerouted"
max = 17
