set design dci
set build $::env(BUILD)
set reports $build/reports
set kit $::env(KIT)
set lib_dir $kit/lib/NLDM
file mkdir $reports

# libraries
proc vt_libs {vt corner} {
    global lib_dir
    return [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
set macro_masters {fakeram_256x64 fakeregfile_128x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_libs $lib_dir/$master.lib
    lappend macro_lefs $kit/lef/$master.lef
}
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# the macros have only a typical view, so every corner reads it
set corner_libs(slow) [concat [vt_libs LVT SS] [vt_libs RVT SS] [vt_libs SLVT SS] $macro_libs]
set corner_libs(fast) [concat [vt_libs LVT FF] [vt_libs RVT FF] [vt_libs SLVT FF] $macro_libs]
# typical, for the clock slew that sign-off judges at TT
set corner_libs(typical) [concat [vt_libs LVT TT] [vt_libs RVT TT] [vt_libs SLVT TT] $macro_libs]

# cells kept out
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
# SLVT cells serve setup repair only. Releasing their pattern also releases the SLVT members of
# the list above: run r19's setup repair put two HB2xp67 SLVT delay cells into the core reset's
# fanout tree (318 ps of its -102.9 ps path), so every release is followed by the list again.
set slvt_cells *_ASAP7_75t_SL

# synthesis
set flop_vt LVT
set synth_vts {LVT RVT}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer {BUFx2_ASAP7_75t_L A Y}
set synth_load_ff 4
set core_period 1250

# floorplan
set site asap7sc7p5t
# outline in um, fixed at RTL freeze from the synthesized area at 52% utilization and 1.4:1
set frozen_core {261.36 187.92}
set core_margin 1.08
set row_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set scan_flop_area 0.3645
set hold_buffers_per_input 5
set channel_density 0.4
set north_band 24.0
set under_row_band 14.0

# power grid
# The rails carry about 1.6 uA per um at the stated power (0.1 W at 0.7 V on 348 VDD rails of
# 261 um), and M1 and M2 together about 27 ohm per um, so between straps of one supply L apart
# a rail drops i r L^2 / 8: 0.6 mV (0.09% of VDD) at L = 10.8 um. Each strap lands a via stack
# from M2 to M5 on every rail of its supply, so the pitch sets how many M3 and M4 tracks and
# M2 line ends the grid takes. Row segments and macros narrower than the pitch get a pair of
# their own.
set m5_pitch 10.8
set m5_width 0.12
set m5_spacing 0.072
set m5_offset 0.3
set strap_pitch 5.4
set m6_offset 0.513
set mesh_width 1.6
set mesh_pitch 10.8
set m9_offset 2.7
set m9_spacing 3.8
set stack_pitch 1.152

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set reserved_layer M7
set reserved_period 3

# placement
set place_density 0.62
set max_fanout 24
set setup_repair_iterations 600

# clock tree
# M5 is the lightest clock layer (19 ohm/um against the 51 of the platform's clock estimate)
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40

# macro clock pins each behind a buffer of their own
set macro_clock_buffer BUFx4_ASAP7_75t_L

# port registers of clk by edge, each edge behind a buffer of its own
set clk_port_edges {north {tag_* ret_*} south {desc_* occ_*} west {fetch_*}}
set clk_port_patterns {tag_* ret_* fetch_* desc_* occ_*}
set port_clock_buffer BUFx12f_ASAP7_75t_L

# scan links longer than this, in um, get a buffer beside their flop once the chains are re-ordered
set scan_link_length 20
set scan_link_buffer BUFx4_ASAP7_75t_R

# useful skew: the delay of one skew buffer at SS in ps, from run r16's first passes
set skew_buffer BUFx4_ASAP7_75t_L
set skew_step 23
set skew_passes 5

# global route
# Capacity taken off each layer's tracks for the global route. Run r05's detailed route met 17,795
# violations within 30% of its first pass with M2 at 58% and M3 at 58% of a flat 0.25, while M5 to
# M7 stayed under 40%; the lower layers give up more, so that the global route lifts long nets.
# Run r24's global route left M2 and M3 at 59.8% and 51.9% of their tracks and M5 to M7 at 17.6%,
# 28.3% and 0.5%, while the router's first pass put 40% of its markers on M2. Run r26 took 0.60,
# 0.50 and 0.30 on M2 to M4: the first pass left 15% fewer markers, but setup at global route fell
# from -17.2 to -60.6 ps at SS after repair, past the 25 ps at which the route may start, so these
# stay at r24's values (scripts/grt_layers.tcl gives trials).
set routing_adjustments {M2 0.40 M3 0.35 M4 0.25 M5 0.15 M6 0.15 M7 0.15}

# detailed route: the last whole-block pass, counted from 0. Run r24's passes 0 and 1 took 1 h 21 min
# and 2 h 20 min at 12 threads and left 9,428 violations; the router's pass 2 rips up the whole
# block again, so the route stops after pass 1 and flow/route_repair.tcl repairs the rest around
# the markers. ROUTE_END_ITER sets another last pass (0 for one pass).
set route_end_iter 1
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
    set route_end_iter $::env(ROUTE_END_ITER)
}

# hold
# delay cells with their least delay at FF and their greatest at SS, in ps, from the kit's Liberty
# at 20 ps input slew and 1.5 fF
set hold_margin 10
set hold_passes 4
set hold_cell_delays {HB1xp67_ASAP7_75t_R 20 HB2xp67_ASAP7_75t_R 28 HB3xp67_ASAP7_75t_R 36 HB4xp67_ASAP7_75t_R 45}
set hold_cell_setup_delays {HB1xp67_ASAP7_75t_R 40 HB2xp67_ASAP7_75t_R 62 HB3xp67_ASAP7_75t_R 86 HB4xp67_ASAP7_75t_R 112}
set hold_slow_ratio 0.5
set hold_setup_guard 20
# hold again on the global routes: run r19 read -54.8 ps at FF at the banks' write data there,
# where the hold stage's placement estimate had read +15 ps at the same macros
set grt_hold_passes 3
# failing hold paths into one endpoint that get a branch of their own in a pass
set hold_paths_per_endpoint 16

proc read_lefs {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
}

proc read_libs {corners} {
    global corner_libs kit
    source $kit/liberty_suppressions.tcl
    if {[llength $corners] == 1} {
        foreach lib $corner_libs($corners) { read_liberty $lib }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
    }
}

proc kit_layers {} {
    global kit signal_layers clock_layers
    source $kit/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# finish
# fill of each threshold flavour, since the legalizer matches a gap's implant to its neighbours
set fill_cells {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
