lassign $argv out_dir sdc_list
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# levels are joined as the reference of the equivalence check joins them
set_flatten_separator .

# slow corner, every threshold flavor, rvt first for the units
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]

read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# slvt must stay under a quarter of the cells, so its leakage is priced above the default
set_layout_estimate -figures {leak_price 0.1}

# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}

# registers keep their names, values and polarity for the equivalence check and scan
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# a counting run keeps the units apart, to count their cells
if {[info exists ::env(SYNTH_KEEP)]} {
    set_keep_hierarchy $::env(SYNTH_KEEP)
}

read_rtl -top sge {*}$rtl_files
foreach sdc [split $sdc_list ,] {
    read_sdc -read_dir /opt/signoff $sdc
}
# port budgets count from the mean clock arrival at the registers, so the estimate of the
# clock tree must not be charged to port paths
set_clock_latency 0 [all_clocks]

# rewrites that the equivalence check cannot follow are left out
synthesize -provable -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
write_netlist $out_dir/sge.v
