# laypnr script: netlist of a layout for eqcheck
# Run as: EQUIV_SOURCE=DB EQUIV_NETLIST=V EQUIV_NETLIST_NOSCAN=V laypnr -exit tools/equiv_netlist.tcl

set source $::env(EQUIV_SOURCE)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Layout database, DEF or netlist
# The layout flow saves its own .odb, which only this tool reads; a DEF or a Verilog netlist from
# elsewhere needs the cell and macro LEF first.
if {[string match *.odb $source]} {
    read_db $source
} else {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach macro $::env(EQUIV_MACROS) {
        read_lef $sram_dir/lef/$macro.lef
    }
    if {[string match *.def $source]} {
        read_def $source
    } else {
        read_verilog $source
        link_design cfr_top
    }
}

# Full netlist
set physical_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8}
write_verilog -remove_cells $physical_cells $::env(EQUIV_NETLIST)

# Copy without the scan outputs
# With scan_en held low the chains carry no data, but each scan_out port still shows the last flop
# of its chain where the RTL ties it low, so the ports go from this copy and from the reference.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $physical_cells $::env(EQUIV_NETLIST_NOSCAN)
