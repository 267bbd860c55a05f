# Frozen group of the trunk ECO, written by flow/trunk_eco.tcl; make frozen-group copies it to signoff/
[frozen]
start = "build/flow/eco.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
except = []
reason = "the trunk ECO changes only metal, but for 0 clock trunk cells moved where a pin had no room for a stack to met4 (listed first), the 0 filler cells that stood where they now stand, and the fillers (TRUNK_FILL_) put where they stood"
