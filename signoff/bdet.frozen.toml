# Frozen group of the trunk ECO, written by flow/trunk_eco.tcl; make frozen-group copies it to signoff/
# The trunk ECO changed nothing on this layout, so there is no group to judge.
