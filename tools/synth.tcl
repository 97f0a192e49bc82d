set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# slow corner, RVT only
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
read_liberty \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# macros last, since the first library sets the units
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lef $::env(SYNTH_MACRO_LEFS) { read_lef $lef }

# cells
# DFFHQx4 has no scan twin and the falling-edge, latch and set/reset flops have none that the scan step uses.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# registers keep their names and polarity for the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# clock gates
# A level that sets SYNTH_NESTED_GATES to 1 gets gates behind the clock gates of its RTL as well.
set gating [list -cells ICGx1_ASAP7_75t_R -min_bits 4]
if {![info exists ::env(SYNTH_NESTED_GATES)] || $::env(SYNTH_NESTED_GATES) ne "1"} {
  lappend gating -not_behind_gates
}
set_clock_gating {*}$gating

read_rtl -top $top {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
# a level's own additions for synthesis alone
if {[info exists ::env(SYNTH_EXTRA_SDC)] && $::env(SYNTH_EXTRA_SDC) ne ""} {
  read_sdc -read_dir /opt/signoff $::env(SYNTH_EXTRA_SDC)
}

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
