# DESIGN
set design csch
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/csch"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set site asap7sc7p5t

# The first flavour gives the flops, tie cells and buffers. Kit tags are L, R and SL.
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "L R SL"}]
set primary_vt [lindex $vt_list 0]

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# MACROS
set macro_masters {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# LIBERTY BY CORNER
# Standard cells come first, because the first library read sets the SDC units (ps, fF).
proc corner_libs {corner} {
  global lib_dir vt_list macro_libs
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
  set libs {}
  foreach vt $vt_list {
    set flavour [dict get {L LVT R RVT SL SLVT} $vt]
    dict for {group date} $dates {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return [concat $libs $macro_libs]
}
set slow_libs [corner_libs SS]

# Timing sessions read the slow corner. The kit's Liberty gives output pins timing groups,
# which OpenSTA warns about once per cell (STA-1212).
proc read_libraries {} {
  global slow_libs
  suppress_message STA 1212
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# Reads an SDC and stops at any object query in it that matches nothing.
proc read_constraints {file} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::unchecked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::unchecked_COMMAND {*}$args]
      if {![llength $found]} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach command $commands {
    rename ::$command {}
    rename ::unchecked_$command ::$command
  }
  if {$failed} {
    error "$file: $message"
  }
}

# Layout sessions from the clock tree on load both corners. The macros have one typical view,
# which serves at both.
set fast_libs [corner_libs FF]
proc read_corner_libraries {} {
  global slow_libs fast_libs
  suppress_message STA 1212
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

# SYNTHESIS
# Synthesis maps flops only to DFFHQN, which has a scan twin. Scan flops come from the scan swap,
# clock gates from the RTL, and the x1p and xp cells crowd the lower layers.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASR* DHL* DLL*}
set tie_high "TIEHIx1_ASAP7_75t_$primary_vt H"
set tie_low "TIELOx1_ASAP7_75t_$primary_vt L"
set buffer_cell BUFx2_ASAP7_75t_$primary_vt

# FLOORPLAN
# The outline is the one of RTL freeze, at 52% starting utilisation.
set outline_width 244.62
set outline_height 163.08
set keepout_share 0.06
# Standard cells stay this far off the keep-out's west and south edges, so that a wire to a pin
# at a cell's edge has tracks beside the keep-out's routing blockage. A multiple of the site
# width and of the row height.
set keepout_cell_gap 1.08
set bank_channel 20.0
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set tap_distance 25
set pin_file flow/csch.pins

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.62

# CLOCK TREE
# Clock buffers come in the first flavour. Leaf clusters are kept small so that every register
# clock pin sees a short, strong net, and a clock gate drives at most clock_gate_fanout registers
# within clock_gate_spread um (half the perimeter of their box) with no buffer between.
set macro_clock_names {clk rclk wclk}
set macro_clock_buffer BUFx8_ASAP7_75t_$primary_vt
set clock_root_buffer BUFx12_ASAP7_75t_$primary_vt
set clock_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12_ASAP7_75t_$primary_vt]
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_gate_fanout 24
set clock_gate_spread 40

# TIMING REPAIR
# Margins in ps, on top of the constraints' own uncertainty
set setup_margin 10
set hold_margin 10
# Hold at FF on the global-route estimate came out up to 16 ps better than on the extracted
# wires of the same layout, so the repair before routing keeps more.
set hold_margin_before_route 20
# Setup on the extracted wires came out 5 ps (signoff_3) to 11 ps (signoff_4) under the
# global-route estimate.
set setup_margin_before_route 20
# The one net above 100 loads is split before routing. In signoff_3 that filter-shift register net
# (152 loads) came out at up to 369 ps of slew on extracted wires, on its resistance, while the
# estimate kept it under the repair's margin. A limit of 80 in signoff_4 also split the half select
# of the banks' result stages, and the worst path there (-9.5 ps) ran through one of its buffers,
# 149 ps of slew into 80 loads.
set max_fanout 100
# Extracted slew came out up to 1.30 times the estimate at the 95th percentile of the nets with 64
# loads or more, and up to 1.54 times on every fanout class but one net (signoff_4). Slew is repaired
# to 65% of the limit before routing so that such a net still meets it after extraction.
set slew_margin_before_route 35
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ROUTING
# Share of each layer's tracks that global routing leaves to the detailed router. M2 and M3 carry
# the pin access and the rails' via stacks, and most of the router's markers were there at 0.25.
set routing_adjustment {M2 0.6 M3 0.5 M4 0.25 M5 0.15 M6 0.15 M7 0.15}
# Fill comes in every flavour, because a gap takes fill of its neighbours' implant.
set fill_cells {}
foreach vt $vt_list {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Index of the detailed router's last iteration, counted from 0. A run that must end early can
# set ROUTE_END_ITERATION, and leaves its markers for sign-off to count.
set route_end_iteration 64
if {[info exists ::env(ROUTE_END_ITERATION)] && $::env(ROUTE_END_ITERATION) ne ""} {
  set route_end_iteration $::env(ROUTE_END_ITERATION)
}
