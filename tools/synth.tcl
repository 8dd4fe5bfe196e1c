# ARGUMENTS
lassign $argv out_dir entries sdc_file
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set thread_count 8
if {[info exists env(SYNTH_THREADS)]} { set thread_count $env(SYNTH_THREADS) }
set_thread_count $thread_count

# LIBRARIES
# SS corner, 0.63 V and 100 C. RVT comes first for the time unit and the default flops. LVT and SLVT
# are offered beside it, and the run fails below if SLVT passes its share of 32% of the cells.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}

# Macros last, since the first library sets the units
foreach macro {fakeregfile_64x64 fakeram7_256x32 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeregfile_64x64 fakeram7_256x32 fakeram_256x64} {
    read_lef $lef_dir/$macro.lef
}

# CELLS
# DFFHQx4 has no scan twin, so every register must map to DFFHQN for the scan swap. Scan flops and
# clock gates come only from the layout step and the RTL wrappers. The layout of AO211x2 carries
# markers of the deck's rule GATE.ACTIVE.S.4 inside the cell (run r33).
set_dont_use {*DFFHQx4* *DFFL* *DHL* *DLL* *SDF* *ICG* *xp*_ASAP7* *x1p*_ASAP7* *AO211x2_ASAP7*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
read_rtl -top salatiga_rse -parameter MERGE_ENTRIES=$entries $rtl_files
link_design salatiga_rse

# Hand-placed clock cells keep their names, because the constraints create clocks on their pins
set_dont_touch [get_cells {*u_icg *u_mux *u_select_inv *u_stage0 *u_stage1}]

read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
# High effort gave 2,700 fewer cells and 96 um2 less at placement, with 7 ps more setup slack there
synthesize -effort high

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist -flat $out_dir/synth.v
write_register_record -flat $out_dir/synth_registers.tsv

# THRESHOLD SHARE
set cell_count 0
set slvt_count 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} continue
    incr cell_count
    if {[string match *_SL $master]} { incr slvt_count }
}
set share [expr {100.0 * $slvt_count / $cell_count}]
set record [open $out_dir/synth_vt.txt w]
puts $record [format "cells %d slvt %d share_pct %.1f" $cell_count $slvt_count $share]
close $record
if {$share > 32.0} {
    error [format "SLVT is %.1f%% of the cells, above 32%%" $share]
}
