set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)
source flow/$level/config.tcl

# cell libraries of one corner, all three thresholds
proc corner_libraries {lib_dir corner} {
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libraries
}

# the flow times the slow corner
set libraries [corner_libraries $lib_dir SS]
lappend libraries {*}$macro_libs

# cells that no step may add
# The scan flops and clock gates come in by their own steps, and DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# constraints that name nothing stop the run
proc read_constraints {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]} $messages]} {
    error "$file: reading the constraints gave warnings"
  }
}
