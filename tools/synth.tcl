# gatesyn script: cfr_top at the slow corner
# Run from the repository root: gatesyn tools/synth.tcl OUT_DIR [DESIGN_JSON | RTL files..]

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out_dir

# RTL file list
set design_json design.json
if {[llength $sources] == 1 && [string match *.json [lindex $sources 0]]} {
    set design_json [lindex $sources 0]
    set sources {}
}
set include_dirs {}
if {![llength $sources]} {
    set channel [open $design_json]
    set text [read $channel]
    close $channel
    # The first "files" and "inc" keys are the design's own; the bench's come later.
    regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> files_text
    regexp {"inc"\s*:\s*\[([^\]]*)\]} $text -> inc_text
    foreach {-> name} [regexp -all -inline {"([^"]+)"} $files_text] {
        lappend sources $name
    }
    foreach {-> name} [regexp -all -inline {"([^"]+)"} $inc_text] {
        lappend include_dirs $name
    }
}

set threads 4
if {[info exists ::env(TOOL_THREADS)]} {
    set threads $::env(TOOL_THREADS)
}
set_thread_count $threads

# Libraries at the slow corner, standard cells first for the units
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
# Memories: the design file's list
set channel [open $design_json]
set design_text [read $channel]
close $channel
regexp {"macros"\s*:\s*\[([^\]]*)\]} $design_text -> macros_text
set macros {}
foreach {-> name} [regexp -all -inline {"([^"]+)"} $macros_text] {
    lappend macros $name
}
if {![llength $macros]} {
    error "no memories listed in $design_json"
}

read_liberty $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
}

# Cells kept out of the netlist
# The library already bars the clock gates and the signal holder, and the platform adds the large
# reset flop. The gate with a test enable is freed again for clock gating; the RTL's own
# sg13g2_slgcp_1 instances stay as placed, which OUT-012 reports. Scan
# flops are left to scan insertion, which swaps every plain flop for its twin, and delay cells to
# hold repair.
set_dont_use {
    sg13g2_dfrbp_2
    sg13g2_sdf*
    sg13g2_dlygate*
}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers as written
# Registers keep their RTL names and values, so the sign-off checks can pair them. Twins (the pin
# registers of memories that share a bus, the polar store's repeated mask bits) and constant
# registers go, which the register check pairs as merged.
set_register_policy keep
set_design_rules -same_polarity

# Clock gating
# Register enables become clock gates with a test enable (sg13g2_slgcp_1); layout ties each new
# gate's test enable to scan_en. Settings from the plan's section on clock gating: a gate pays from
# two bits (its area against two enable multiplexers, and its clock power against two registers'
# at any duty up to a half), and it drives at most six registers with no buffer behind it, within
# the clock-pin slew of 150 ps at the typical corner. Registers behind one of the RTL's gates get no
# second gate: nested gates made the tree balance the output stage's branch 0.18 ns late, and the
# port registers there set the port skew. The tone class table has a gate of its own in the RTL,
# which opens only while the table is written; its 256 entries of two bits each keep their enables
# behind it rather than take a gate each.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 2 -max_bits 6 -not_behind_gates

# Unit boundaries
# For the area record only (make synth-units): registers then cannot merge across units.
if {[info exists ::env(SYNTH_UNITS)]} {
    set_keep_hierarchy cfr_fft_engine cfr_clipper cfr_reg_file cfr_bank_mem cfr_polar_mem cfr_table_mem \
        cfr_output cfr_sequencer cfr_loader cfr_reg_port
}

# Design
foreach dir $include_dirs {
    read_rtl -include $dir
}
read_rtl -top cfr_top {*}$sources
link_design cfr_top

set sdc_mode func
set sdc_role slow
set sdc_stage synthesis
read_sdc -read_dir /opt/signoff constraints/cfr.sdc

# Area first: the clock is met by the layout's repair, and the SRAM reads bind setup, not the logic.
synthesize -effort max -goal area -stages $out_dir/stages

# Results
write_netlist $out_dir/cfr_top.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv
if {[info exists ::env(SYNTH_UNITS)]} {
    stat > $out_dir/units.txt
}
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/setup.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/drv.txt

# Cell count, buffers and ties aside
set count [dict create logic_cells 0 buffers 0 ties 0 registers 0 macros 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        dict incr count macros
        continue
    }
    if {[string match sg13g2_buf_* $master]} {
        dict incr count buffers
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr count ties
    } else {
        dict incr count logic_cells
    }
    if {[string match sg13g2_dfrbp* $master]} {
        dict incr count registers
    }
}
set channel [open $out_dir/cell_count.txt w]
dict for {name value} $count {
    puts $channel "$name $value"
}
close $channel
