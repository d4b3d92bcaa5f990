namespace eval tile {
  # Die, from the design plan's floorplan: the partitions and channels across,
  # the band and the partitions up, each with its margin. The longer of the two
  # sets both sides of the square, rounded up to a step, so the side margin is
  # a least value.
  variable core_margin 1.08
  variable lane_side_margin 2.0
  variable lane_top_margin 2.0
  variable band_height 62.0
  variable die_step 0.432

  # partitions, west to east, with the channel after each one
  variable lane_master spmv_lane
  variable lanes {u_lane0 u_lane1 u_lane2 u_lane3}
  variable lane_orients {R0 MY R0 MY}
  variable lane_channels {11.9 4.0 11.9}
  variable channel_limit 12.0
  variable gap_limit 8.0

  # Accumulator banks in facing pairs, one pair under each partition. Each path
  # of the accumulator has four banks, found by query, which stand as two pairs
  # around one spine's foot, the paths in order from the west.
  variable bank_master fakeram_256x64
  variable bank_path_pattern {u_acc_path([0-9]+)}
  variable bank_channel 8.64
  variable bank_top_gap 12.0

  # power grid halo around every macro
  variable macro_halo 1.08

  # Spine registers: room for the widest scan flop (SDFHx4), since placement
  # upsizes a register that drives a long wire and the FIRM cells can't move.
  variable spine_register_room 1.674
  variable spine_inverter_room 0.324
  variable spine_limit 4.0

  # A spine net whose register stands more than repeat_height um above the
  # channel's foot runs through a repeater at the foot, and an output register
  # drives its wire through a buffer beside it. The spine script places both.
  variable spine_repeater BUFx6f_ASAP7_75t_R
  variable spine_repeater_room 0.54
  variable spine_repeat_height 30.0

  # Buffer between the tree and each partition's clock pin, and its delay as
  # allowed for when the feeding net is chosen, in ps.
  variable clock_buffer BUFx12f_ASAP7_75t_R
  variable clock_buffer_delay 30.0

  # A gate, spine subtree or leaf buffer whose registers miss the tree's mean
  # arrival is fed again from a tree net driven within clock_reach um; a leaf
  # only when it misses by more than leaf_tolerance ps.
  variable leaf_tolerance 20.0
  variable clock_reach 40.0

  # A leaf takes at most leaf_capacity registers when they are regrouped, and
  # a tree wire still longer than clock_repeat_length um after the builder and
  # the regrouping gets repeaters.
  variable leaf_capacity 24
  variable clock_repeat_length 60.0

  # Clock-pin slew (ps at SS; the limit is 60 ps at TT, where slews read about
  # 4% less) and port-register skew (ps; the limit is 44.4) that the clock
  # stage allows on the placement's wires. A slower leaf is cut into groups of
  # clock_sink_group loads. A port register (one that a port matching
  # port_patterns reaches, or that reaches one) moves to a leaf that is
  # clock_port_good ps off the mean at most, or when early is clocked through a
  # clock_delay_buffer.
  variable clock_sink_slew 52.0
  # leaf buffers' input slew (ps at SS), and the groups of buffers that a
  # slower net is cut into
  variable clock_inner_slew 70.0
  variable clock_inner_group 8
  variable clock_sink_group 16
  variable clock_port_tolerance 30.0
  variable clock_port_good 22.0
  variable clock_delay_buffer BUFx6f_ASAP7_75t_R
  # the specification's port-register skew and clock-pin slew (TT) limits,
  # which the clock report counts against
  variable port_skew_limit 44.4
  variable clock_pin_slew_limit 60.0
  variable port_patterns {fab_* csr_* scan_in* scan_out*}
  # the fabric's inputs, whose registers are clocked this many ps before the
  # registers' mean arrival
  variable fabric_input_patterns {fab_in_valid fab_in_data* fab_out_ready}
  variable fabric_input_lead 15.0

  # The kit's delay cells, which the platform's list of unused cells bars,
  # serve hold repair: one of them stands for two or three buffers.
  variable hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

  # ECO stage. A leaf whose registers see more than eco_sink_slew ps at SS
  # once routed is cut into groups of eco_sink_group loads.
  variable eco_sink_slew 56.0
  variable eco_sink_group 12
  # A port register more than eco_port_tolerance ps off the
  # registers' mean arrival once routed (the limit is 44.4 ps) moves to a leaf
  # within clock_reach um that is eco_port_good ps off it at most; one still
  # early is clocked through a clock_delay_buffer.
  variable eco_port_tolerance 36.0
  variable eco_port_good 28.0
  # a late leaf is fed again only from a net whose loads read this much slew
  # at most once routed (ps, SS)
  variable eco_feed_slew 80.0
  # the tile's buffer beside each partition scan output, and its distance
  # below the partition's south edge in um
  variable scan_link_buffer BUFx4f_ASAP7_75t_R
  variable scan_link_gap 1.0
  # slew repair of the ECO's timing round, in percent of the limit
  variable eco_slew_margin 20
  # Last round: a spine net over this slew (ps, slow corner; the limit is
  # 320) gets a faster driver, and setup and hold are repaired to this margin.
  variable eco_touch_slew 305.0
  variable eco_touch_margin 3
  # setup margin of the last pass, which sizes cells only: routing a pass's
  # changes cost 20 to 70 ps of setup
  variable eco_sizing_margin 20
  # hold margin of the fifth pass: the partitions' views read hold at their
  # inputs up to 14 ps better at FF than flat timing does
  variable eco_sizing_hold_margin 6
  # Nets of cells within this many um beside a changed cell are routed again,
  # since the timing round's 280 changed cells would otherwise reroute 2,600
  # nets.
  variable eco_neighbour_reach 0.3

  # pins
  variable south_layer M5
  variable south_group_pitch 0.192
  variable south_result_pitch 0.144
  variable side_layer M4
  variable side_pitch 0.384
  variable pin_depth 0.192

  # power grid below the mesh
  variable rail_width 0.018
  variable m5_width 0.12
  variable m5_spacing 0.072
  variable m5_pitch 5.4
  variable m5_offset 2.268
  variable m6_width 0.288
  variable m6_spacing 0.096
  variable m6_pitch 5.4
  variable m6_offset 0.513
  variable m7_width 0.544
  variable m7_pitch 10.8
  variable m7_pair_spacing 0.096
  variable m6_m7_cut_pitch {0.34 0.08}
  variable m8_m9_cut_pitch 0.114

  # Mesh and bumps, in die coordinates. Straps are centred at offset + k * pitch
  # for VDD and half a pitch further for VSS. The offset puts three straps under
  # every pad, none across the core's edge, and VSS next to the south and west edges.
  variable mesh_width 1.5
  variable mesh_pitch 5.0
  variable mesh_offset -0.5
  variable bump_pitch 50.0
  variable bump_offset 13.0
  variable bump_rail_offset 25.0
  variable bump_pad 16.0
  variable bump_spread 6.0
}
