namespace eval lane {
  # floorplan, from the design plan's partition outline
  variable utilization 0.53
  variable utilization_tolerance 0.01
  variable plan_width 61.0
  variable plan_height 210.0
  variable core_margin 1.08

  # die steps of whole sites and M5 tracks (0.432) and whole rows and M4 tracks (2.16)
  variable die_step_x 0.432
  variable die_step_y 2.16

  # macros
  variable bank_master fakeram7_256x32
  variable replay_master fakeregfile_128x64
  variable bank_rows 4
  variable macro_orient MY

  # macro origins on a row boundary that is also an M4 track, so the SRAM pins
  # land on tracks
  variable macro_step_y 2.16
  variable channel 5.4

  # pins
  variable east_layer M4
  variable east_pitch 0.384
  variable south_layer M5
  variable south_pitch 0.48
  variable pin_depth 0.24

  # Power grid straps: width, spacing, pitch, and offset of the first centre from
  # the core edge (um). M5 stands every 2.7 um, because the thin M1 and M2
  # rails carry the current between M5 straps and set most of the drop.
  variable m5_straps {0.12 0.072 2.7 0.3}
  variable m6_straps {0.288 0.096 5.4 0.513}
  variable macro_straps {0.12 0.072 2.7 1.0}

  # Input slew (ps) at which the timing views' check margins are timed: the
  # median at the partition's input pins in the placed tile, 8 ps at FF and
  # 17 ps at SS, and midway between at TT.
  variable view_input_slew {slow 17 typ 12 fast 8}

  # Clock slew (ps) at which the views are written: the tile drives each
  # partition's clock pin from a BUFx12f beside it, which gave 27.3 to 28.5 ps
  # at SS and 15.2 to 16.0 ps at FF on the placement's wires, and midway at TT.
  variable view_clock_slew {slow 28 typ 22 fast 16}

  # Load (fF) outside each output at which the views' clock-to-output arcs give
  # the figures timed with the OCV, as the interface constraints load them
  variable view_output_load 2.0

  # The specification's 5% OCV, which a top applies to every cell's delay arcs,
  # the views' own included. Each clock-to-output figure is written divided by
  # it, so that the top's derate gives the figure back.
  variable view_top_derate {early 0.95 late 1.05}

  # scan
  variable scan_chains 8
  variable scan_clock core_clk
  variable scan_enable scan_en
  variable scan_in scan_in
  variable scan_out scan_out
  variable port_buffer BUFx2_ASAP7_75t_R
}
