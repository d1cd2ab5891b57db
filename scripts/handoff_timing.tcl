foreach lib $::env(NVC_LIBS) {
  read_liberty $lib
}
read_db $::env(NVC_ODB)

# constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(NVC_SDC)

# parasitics
read_spef $::env(NVC_SPEF)
puts "PARASITICS $::env(NVC_SPEF)"
report_parasitic_annotation -report_unannotated

write_timing_model -library_name $::env(NVC_LIBRARY) -cell_name nvc $::env(NVC_OUT)
