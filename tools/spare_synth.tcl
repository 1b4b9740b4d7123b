# Run from the project's root: gatesyn tools/spare_synth.tcl NAME VALUE ..
# Names: top, file, netlist, kinds. Maps a change onto the spare cells' kinds alone.
array set option $argv
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# CELLS
# Every cell of the library but the spare kinds is barred.
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[lsearch -exact $option(kinds) $name] < 0} {
        lappend barred $name
    }
}
set_dont_use $barred

read_slang $option(file)
link_design $option(top)
synthesize -goal area
report_cell_usage
write_verilog -noattr $option(netlist)
