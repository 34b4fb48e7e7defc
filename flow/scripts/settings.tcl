# Mastic-ILV flow settings, shared by the stages and the floorplan check

set design mastic_ilv
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set threads $::env(THREADS)

# libraries
set vt_flavours {L R SL}
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64}
set site asap7sc7p5t

# floorplan
# The core is sized from the synthesized cell area at the utilization target.
# Its width is a whole number of sites and its height a whole number of rows.
set core_margin 2.16
set core_width 207.036
set core_height 161.19
set macro_halo 2.0
set macro_y_grid 2.16

# floorplan: macro columns, from the west edge of the core
set ahb_strip 20.0
set table_channel 24.0
set buffer_channel 16.0
set fifo_slots {21.9 74.2 126.5 178.8}

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing
set min_routing_layer M2
set max_routing_layer M7
set reserved_layer M7
set reserved_period 3

# power grid
set rail_width 0.018
set m5_strap {width 0.216 spacing 0.072 pitch 4.32 offset 0.3}
# The M6 pitch is a third of the top's M8 pitch, so the VDD and VSS rows of M8 both
# fall on M6 straps, half a pitch apart.
set m6_strap {width 0.288 pitch 7.2}
set fifo_m5_strap {width 0.216 spacing 0.072 pitch 1.08 count 4}
# Each M7 strap that the top's M8 rows cross is a feed point, and the egress FIFO
# macros need them closer than 84 tracks apart. The pitch stays a multiple of six
# tracks, so the VSS straps, half a pitch over, also lie midway in a group.
set m7_strap_pitch_tracks 24

# power sources: the top's M8 straps, horizontal, from the block's origin
set top_m8_pitch 21.6
set top_m8_offset {VDD 5.4 VSS 16.2}

# placement
set place_density 0.62
# The conflict tracker is held to one box during global placement: east of the
# second remap table's halo, west of the even copy buffer's, from 60 um to the
# core's top (about 4,380 um2 for some 2,500 um2 of tracker cells). Left free,
# placement split it across the table, which only M6 crosses from east to west.
# The box is taken away before detailed placement, so later cells go anywhere.
set tracker_region {81.6 60.0 124.0 163.35}

# clock trees
# The platform's clock wire estimate is 51 ohm/um, well above M5's 19, so the
# trees are estimated on M5, where most of their length is routed.
set clock_muxes {u_fab_clk_mux u_mc_clk_mux}
set clock_roots {fab_clk mc_clk}
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_gate_master ICGx2_ASAP7_75t_SL
set sink_cluster_diameter 30
set gate_cluster_size 16
set gate_cluster_diameter 60
# output load in fF above which a tree buffer takes the stronger cell
set clock_upsizing {30 BUFx16f_ASAP7_75t_SL 70 BUFx24_ASAP7_75t_SL}
set clock_wire_layer M5
set min_clock_layer M4
set macro_clock_pins {clk wclk rclk}
set clock_pad_buffer BUFx2_ASAP7_75t_L
set clock_pad_estimate_ps 22
set clock_root_pad_buffer BUFx4f_ASAP7_75t_L
set clock_root_pad_estimate_ps 22
set max_skew_ps 80
set max_insertion_ps 350
set max_insertion_difference_ps 30

# scan chains, by the clock tree that each domain's flops hang on
# About 16,030 scan flops: 15 clk_fab chains of about 1,006, near the plan's
# 1,000, and clk_mc's one chain of about 940. Chains never cross domains, so
# the clk_mc chain cannot take clk_fab flops to even them out.
set scan_domains {fab_clk {0 14} mc_clk {15 15}}
set max_chain_length 1010
set scan_band_height 12.0
set scan_port_buffer BUFx2_ASAP7_75t_L

# timing repair
set repair_corners {SS FF}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_prefix hold_
set setup_margin 0
# Setup repair at global route aims this far above zero (ps): backend-11's
# extracted routed layout read 54.5 ps worse at SS than the global route's
# estimate after its repair (+0.2 ps). In a trial on backend-11's tree database
# a 30 ps target left +15.3 ps at SS after repair, hold unchanged (+10.9 ps SS,
# +9.6 ps FF) with 173 hold cells against 152.
set grt_setup_margin 30
set hold_margin 10
# Hold at the chain heads (scan_in to the first flop), on global-route parasitics
# at FF (flow/scripts/global_route_shift.tcl): backend-15's worst head lost 27.1 ps
# from here to the extracted layout; the margin leaves about 13 ps above that.
set scan_head_hold_margin 40
set scan_head_cell HB4xp67_ASAP7_75t_R
set scan_head_rounds 3
set max_hold_share_pct 8.0
set eco_setup_reserve_ps 40
set max_slvt_share_pct 25.0

# routing
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.1 M6 0.1 M7 0.1}
# The router's markers fell by about 25 an iteration after the tenth in
# backend-3, so the stage stops after 24 and the flow goes on with what is left.
set route_iterations 24
# Each flavour has its own implant, so every flavour's fill is offered.
set filler_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend filler_cells ${cell}_ASAP7_75t_$vt }
}
set rc_rules $platform_dir/rcx_patterns.rules

# stream out
set layer_map $platform_dir/KLayout/asap7.lyt
set empty_gds_cells {fake.*}

proc read_libraries {corner} {
  global platform_dir vt_flavours macro_masters
  source $platform_dir/liberty_suppressions.tcl
  set ss_date {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  foreach vt $vt_flavours {
    dict for {group date} $ss_date {
      set name $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib
      if {[file exists $name.gz]} { set name $name.gz }
      read_liberty $name
    }
  }
  foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
}

# One timing corner for each name, every library read for each, the first corner the default.
proc read_corners {corners} {
  global platform_dir vt_flavours macro_masters
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  set date {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  foreach corner $corners {
    foreach vt $vt_flavours {
      dict for {group stamp} $date {
        set name $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${stamp}.lib
        if {[file exists $name.gz]} { set name $name.gz }
        read_liberty -corner $corner $name
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
  }
}

proc read_lefs {} {
  global platform_dir vt_flavours macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# The root net (fab_clk or mc_clk) above a clock net, through tree buffers and clock gates
proc clock_root {net} {
  global clock_roots
  for {set step 0} {$step < 64} {incr step} {
    if {[$net getName] in $clock_roots} { return [$net getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  error "[$net getName] reaches no clock root"
}

# Worst and total slack of every corner and both checks
proc slack_summary {stage label} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    foreach {kind delay} {setup max hold min} {
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $delay]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $delay]}]
      puts [format "%s: %s %s %s worst %.1f ps, total %.1f ps" $stage $label $name $kind $worst $total]
    }
  }
}

proc stage_db {name} {
  global flow_dir
  return $flow_dir/$name.odb
}
