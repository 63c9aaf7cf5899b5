# gatesyn tools/synth.tcl top=T sdc=F out=DIR restricted=DIR [reset=P].. [blackbox=M].. [param=N=V].. [effort=E] [tries=N] -- FILES..
set options [dict create restricted build/lib reset {} blackbox {} param {} effort medium tries 1]
set split [lsearch -exact $argv --]
foreach word [lrange $argv 0 [expr {$split - 1}]] {
    regexp {^([a-z]+)=(.*)$} $word -> key value
    if {$key in {reset blackbox param}} {
        dict lappend options $key $value
    } else {
        dict set options $key $value
    }
}
set files [lrange $argv [expr {$split + 1}] end]
set top [dict get $options top]
set out [dict get $options out]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set restricted [dict get $options restricted]
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
file mkdir $out

# libraries
# the restricted slow corner comes first, since the first library sets the units
read_liberty $restricted/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set handle [open $restricted/dont_use.txt]
set_dont_use -quiet [split [string trim [read $handle]] "\n"]
close $handle
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# settings
set_thread_count 4
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[llength [dict get $options reset]]} {
    set_reset_inputs [dict get $options reset]
}

# sources
set read [list -top $top]
foreach box [dict get $options blackbox] {
    lappend read -blackbox $box
}
foreach param [dict get $options param] {
    lappend read -parameter $param
}
read_rtl {*}$read {*}$files
link_design

# clock gates stay even where an enable is constant; ete_clock_gate names its cell u_cell
foreach cell [get_cells -quiet -hierarchical *u_cell] {
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        set_dont_touch $cell
    }
}

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# build
file delete -force $out/synth_stages
synthesize -effort [dict get $options effort] -tries [dict get $options tries] -stages $out/synth_stages
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
