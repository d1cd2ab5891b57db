lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_256x32}

set_thread_count $threads

# slow corner libraries
# The first library sets the units (ps, fF), so the macros, which are written in ns and pF, come last.
foreach flavor {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${flavor}_SS_nldm_*.lib*]
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# barred cells
# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin, and the scan swap after the floorplan needs one for every flop.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers as written
# The sign-off register check pairs flops by name and polarity, so none is joined, dropped as constant or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates
# The register port's registers keep their enable multiplexers. A gate's clock pin lies a level above its
# registers in the tree, so an enable decoded from the port's inputs would reach it with less of the 290 ps
# that the port leaves inside the block.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -except {u_regs}

# sources, flat
# Keeping nvc_mac_lane and nvc_gate as modules of their own made their inner paths about 17 ps longer by the
# estimate, for 6% more cells, so the whole design is flattened.
foreach macro $macros {
  read_rtl -blackbox $macro
}
read_rtl -top nvc $rtl_files
link_design nvc

# The RTL's own clock gates stay as written, even where an enable turns out constant.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set_dont_touch $gate
}

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages

# reports and results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_hints $out_dir/hints
write_netlist $out_dir/nvc.v
