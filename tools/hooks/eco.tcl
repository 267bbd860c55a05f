# laypnr hook of the ECO stage

# Repair the extracted routes and route what that changes
# Sign-off read hold 0.009 ns short at the slow corner on a layout where repair at global route had aimed at
# the margin. The repair also routes again the nets that left set_net_routing: 2 signal nets stayed on met5
# where detailed routing had left 15. Every net is extracted exactly: with the quick estimate on most nets the
# repair left an input port 0.013 ns short of hold at the fast corner, which the final stage's extraction saw.
repair_routed_timing -hold_margin $routed_hold_margin -skip_layers \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules -exact]
