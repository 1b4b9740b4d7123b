# Run from the project's root: gatesyn tools/synth.tcl NAME VALUE ..
# Names: top, taps, defines, sdc, netlist, stages, reports, threads, effort, macros, memories,
# instances, files. An empty taps keeps the default WINDOW_TAPS of the RTL. macros names the SRAM
# cells, memories their wrapper modules and instances the wrappers that the floorplan places.
array set option {
    top lory_aoa
    taps {}
    defines {}
    sdc constraints/func.sdc
    netlist build/synth/lory_aoa.v
    stages build/synth/stages
    reports build/synth/reports
    threads 4
    effort medium
    macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
    memories {lory_sram_256x32 lory_sram_256x48}
    instances {u_cir0 u_cir1 u_cir2 u_cir3 u_cir4 u_cir5 u_steer0 u_steer1}
    files {}
}
array set option $argv
file mkdir [file dirname $option(netlist)] $option(reports)
set_thread_count $option(threads)

# LIBRARIES
# The SRAM views come last, as the first library sets the units.
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros $option(macros)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The technology LEF gives the wire estimate in place of the library's wire load model.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# CELLS
# The placement flow bars these four, so synthesis does too. The clock gate wrapper still
# instantiates sg13g2_slgcp_1 by name.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Every register of the RTL keeps its name and polarity, constant and equal ones included, so
# that equivalence and the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Units stay modules during the build so that every cell name starts with its unit's instance.
# The netlist is written flat.
set_flatten_separator /
set units [list \
    lory_input_stage lory_frame_control lory_sign_history lory_tap_bank lory_unload \
    lory_memory_access {*}$option(memories) lory_first_path lory_drift \
    lory_steering lory_record lory_registers lory_ahb_slave lory_bridge_core]
set_keep_hierarchy $units

# DESIGN
set read_options {}
if {$option(taps) ne ""} {
    set read_options [list -parameter WINDOW_TAPS=$option(taps)]
}
foreach name $option(defines) {
    lappend read_options -define $name
}
read_rtl -top $option(top) {*}$read_options -ignore_assertions {*}$option(files)
read_sdc -read_dir /opt/signoff $option(sdc)

synthesize -effort $option(effort) -stages $option(stages)

# REPORTS
report_results > $option(reports)/results.txt
report_self_check > $option(reports)/self_check.txt
report_estimate -path_count 4 > $option(reports)/estimate.txt
report_checks -path_count 20 > $option(reports)/paths.txt
report_cell_usage -flat > $option(reports)/cells.txt

# SRAM INSTANCES
# The floorplan places the macros by these names, so a macro of another name is an error too.
foreach name $option(instances) {
    if {![llength [get_cells -quiet $name/u_macro]]} {
        error "$name/u_macro is missing from the netlist"
    }
}
set found 0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        incr found
    }
}
if {$found != [llength $option(instances)]} {
    error "the netlist holds $found SRAM macros, and [llength $option(instances)] are named for the floorplan"
}

# CELLS BY UNIT
# Logic cells leave out buffers and tie cells, as the size check counts them. Cells of the top
# level and of the leaf modules instantiated there count under their instance name.
set ties {sg13g2_tiehi sg13g2_tielo}
array set cells {}
array set logic {}
array set area {}
array set macro_area {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [lindex [split $name /] 0]
    if {$unit eq $name} {
        set unit (top)
    }
    if {![info exists cells($unit)]} {
        set cells($unit) 0
        set logic($unit) 0
        set area($unit) 0.0
        set macro_area($unit) 0.0
    }
    if {[get_property $cell is_macro]} {
        set macro_area($unit) [expr {$macro_area($unit) + [get_property $cell area]}]
        continue
    }
    incr cells($unit)
    set area($unit) [expr {$area($unit) + [get_property $cell area]}]
    if {![get_property $cell is_buffer] && [get_property $cell ref_name] ni $ties} {
        incr logic($unit)
    }
}

# SLACK BY UNIT
# Worst setup slack at the data pins of each unit's registers, with ideal clocks, and the path
# to each unit's worst pin. The tap accumulate paths get a report of their own.
array set slack {}
array set worst_pin {}
set accumulate {}
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    set unit [lindex [split $name /] 0]
    if {$unit eq $name || ![info exists cells($unit)]} {
        set unit (top)
    }
    set value [get_property $pin slack_max]
    if {![info exists slack($unit)] || $value < $slack($unit)} {
        set slack($unit) $value
        set worst_pin($unit) $pin
    }
    if {[string match {u_bank/*u_tap/accumulator_*} $name] || [string match {u_bank/*u_tap/saturated*} $name]} {
        lappend accumulate $pin
    }
}
if {![llength $accumulate]} {
    error "no tap accumulator registers found under u_bank"
}
report_checks -to $accumulate -path_count 3 > $option(reports)/accumulate.txt
set out [open $option(reports)/unit_paths.txt w]
close $out
foreach unit [lsort [array names worst_pin]] {
    report_checks -to $worst_pin($unit) >> $option(reports)/unit_paths.txt
}

set out [open $option(reports)/units.tsv w]
puts $out "unit\tcells\tlogic_cells\tcell_area_um2\tmacro_area_um2\tworst_slack_ns"
foreach unit [lsort [array names cells]] {
    set worst -
    if {[info exists slack($unit)] && $slack($unit) < 1e29} {
        set worst [format %.3f $slack($unit)]
    }
    puts $out [format "%s\t%d\t%d\t%.1f\t%.1f\t%s" $unit $cells($unit) $logic($unit) $area($unit) $macro_area($unit) $worst]
}
close $out

# NETLIST
# Written last, so that a failed check above leaves no netlist for make to take as built.
write_netlist -flat -paths $option(netlist)
