# Kit views

set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $macro_view_dir/$master.lef
}

read_liberty $slow_liberty
foreach master $macro_masters {
    read_liberty $macro_view_dir/$master.lib
}
set_dont_use $unused_cells
