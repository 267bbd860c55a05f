#!/usr/bin/env tclsh
# Equivalence of the placed netlist with the RTL

# Read the work folder, netlist, synthesis stages, top module and RTL files
set argv [lassign $argv work_dir netlist stages top]
set rtl_files [lmap file $argv { file normalize $file }]
set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set macro_views [file normalize $env(MACRO_VIEWS)]
set libraries [list $kit $macro_views/sky130_sram_1kbyte_1rw1r_32x256_8.lib $macro_views/sky130_sram_2kbyte_1rw1r_32x512_8.lib]

# Compare scan in functional mode, with scan_en at 0 and scan_out off both designs
set removed_ports {scan_out}
set clocks {clk ring_clk}
set wall_seconds 1200

# Work in the real path, with the inputs one folder below
# eqcheck refuses paths through links and inputs in its own folder.
file mkdir $work_dir
set real_dir [exec realpath $work_dir]
file delete -force $real_dir/in
file mkdir $real_dir/in
puts "eqcheck: working in $real_dir"

# Write the reference from the RTL
set command [list gatesyn ref --top $top -o $real_dir/in/ref.v --findings $real_dir/in/ref.findings --threads 8]
foreach library $libraries {
    lappend command --lib $library
}
foreach port $removed_ports {
    lappend command --remove-port $port
}
exec {*}$command {*}$rtl_files >@stdout 2>@stderr
puts "eqcheck: reference written"

# Read the findings: a value that the RTL leaves open may take any value in the netlist
set channel [open $real_dir/in/ref.findings]
set findings [read $channel]
close $channel
set golden_x free
foreach kind {x undriven full_case parallel_case} {
    if {[regexp -line "^$kind " $findings]} {
        set golden_x dont_care
        puts "eqcheck: the RTL has '$kind' findings, so its x may take any value"
    }
}

# Copy the netlist without the scan outputs
set channel [open $netlist]
set text [read $channel]
close $channel
foreach port $removed_ports {
    set count [regsub -all "\n\\s*$port,\n" $text "\n" text]
    incr count [regsub -all ",\n(\\s*)$port\\);" $text ");" text]
    incr count [regsub -all "\n(\\s*)output (\\\[\[0-9:\]+\\\] )?$port;" $text "\n\\1wire \\2$port;" text]
    if {$count != 2} {
        error "could not take $port off $netlist ($count edits)"
    }
}
set channel [open $real_dir/in/net.v w]
puts -nonewline $channel $text
close $channel
file copy -force $stages $real_dir/in/stages
puts "eqcheck: netlist copied without $removed_ports"

# Write the job
set job [open $real_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries { format '%s' $library }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
puts $job "threads: 8"
puts $job "budget_wall_s: $wall_seconds"
close $job

# Run the check; only exit 0 proves equivalence
cd $real_dir
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    puts "eqcheck: FAIL, exit $code"
    exit 1
}
puts "eqcheck: PASS, the netlist equals the RTL with scan_en at 0"
