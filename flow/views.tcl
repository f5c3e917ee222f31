source flow/settings.tcl
set corner $::env(CORNER)
set views $build/views
file mkdir $views

# one corner a session, so the fast view never takes slow delays
read_libs $corner
read_db $::env(INPUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::timing_model 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -digits 1 > $reports/views_$corner.txt

write_timing_model -library_name dci_$::env(NAME) -cell_name dci $views/dci_$::env(NAME).lib
write_sdc -digits 1 $views/dci_$::env(NAME).sdc
