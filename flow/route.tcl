source flow/settings.tcl
read_libs slow
read_db $::env(INPUT)
kit_layers

# the detailed route's first passes on M2 to M7 along the global routes, the layers set by
# kit_layers; flow/route_repair.tcl repairs what they leave
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1 \
    -droute_end_iter $route_end_iter
check_antennas -report_file $reports/route_antennas.txt

write_db $::env(OUTPUT)
