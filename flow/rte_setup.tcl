# RTE block settings

# Floorplan
# The outline was frozen with the RTL: the netlist of run r05 at 54% starting utilization. The
# core height is a whole number of rows that leaves the north macros on the M4 track grid.
set core_width 406.242
set core_height 203.040
set target_utilization 0.54
set aspect_ratio 2.0
# Scan is counted exactly from the flops. The rest covers taps, the clock tree, timing
# repair and the hold buffers that every macro input needs.
set repair_allowance 0.25
set core_margin 2.16
set channel_width 15.0
set macro_halo 0.54
set keepout_size 30.0
set keepout_x_fraction [expr {1.0 / 3.0}]
set keepout_y_fraction 0.5
# The router sees the keep-out's routing blockages this much wider on every side, and the final
# stage sets them back to the keep-out itself. A wire that the router leaves against the wider
# blockage then still clears the keep-out by more than the wide-metal spacing of 0.072 um on M5
# and M7. Every router marker of runs r19 and r20 lay against these blockages: M2 at their west
# edge, and M7, M5 and M5 line ends 69 nm below their bottom edge.
set keepout_route_margin 0.2
set tap_distance 25

# Keep the rows in the macro channels, which are under 14 um wide. Their endcaps are taps,
# so every cell there lies within 14 um of one.
set tap_min_row_width 0.0

# Macro clusters: a single macro faces the centre region, the rest face each other in pairs
set clusters {
    north_west {banks {0}     edge west side north}
    south_west {banks {4}     edge west side south}
    north_east {banks {1 2 3} edge east side north}
    south_east {banks {5 6 7} edge east side south}
}

# Pins
set pin_layer_horizontal M6
set pin_layer_vertical M5
set pin_pitch_horizontal 0.128
set pin_pitch_vertical 0.96

# Routing layers for signals and supply
set signal_layers {M2 M7}
set supply_layers {M8 M9}

# Power grid
set strap_width 1.6
set strap_pitch 10.8

# Cells that repair must not use: flops without a scan twin and the kit's weak sizes
set dont_use_cells {DFFHQx4_* DFFLQx4_* DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*}

# Placement
# The cells take about a quarter of the free core. At 0.62 the placer packed them into the
# central band, where the detailed router of run r05 could not clear M2 and M3.
set place_density 0.50
set scan_chains 24

# Timing repair at placement
set setup_margin 10
set max_slvt_share 0.28
