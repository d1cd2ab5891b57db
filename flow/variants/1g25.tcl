# 1.5:1 die of releases 1.0 to 1.4
# Fabric to the north, audio DSP to the west. Four bank groups of 2 x 2 banks
# stand in columns, two west and two east of a vertical spine.
dict set ::variant name 1g25
dict set ::variant arrangement columns

# outline
# The core is four bank groups of 53.44 um and a spine of about 90 um across,
# rounded up to whole sites, and as many whole rows tall as a 1.5:1 die with
# 1.08 um margins allows. With the 6,673 um2 of cells synthesized at RTL
# freeze and 25,398 um2 of macros that is 52.3% utilization.
dict set ::variant die_area {0 0 305.964 203.85}
dict set ::variant core_area {1.08 1.08 304.884 202.77}
dict set ::variant aspect_ratio 1.5
dict set ::variant max_side 0

# macros
dict set ::variant channel_width 20.0
dict set ::variant min_spine_width 85.0
dict set ::variant min_band_height 30.0

# pins, in the order delivered to integration
# North runs west to east, west runs north to south and south runs west to
# east. clk and rst_n straddle the centre of the north edge and scan_en sits
# at the centre of the south edge, under the spine.
dict set ::variant pins north {
  reg_req reg_ack reg_we reg_addr[0:9] reg_wdata[0:31] reg_rdata[0:31]
  clk rst_n
  wld_valid wld_ready wld_data[0:127]
}
dict set ::variant pins west {
  feat_valid feat_ready feat_data[0:63]
  pcm_valid pcm_ready pcm_data[0:15]
}
dict set ::variant pins south {
  scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]
  scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7]
  scan_in[8] scan_out[8] scan_in[9] scan_out[9] scan_in[10] scan_out[10] scan_in[11] scan_out[11]
  scan_en
  scan_in[12] scan_out[12] scan_in[13] scan_out[13] scan_in[14] scan_out[14] scan_in[15] scan_out[15]
  scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18] scan_in[19] scan_out[19]
  scan_in[20] scan_out[20] scan_in[21] scan_out[21] scan_in[22] scan_out[22] scan_in[23] scan_out[23]
}
dict set ::variant pin_layers {north M5 west M4 south M5}
dict set ::variant pin_start {north {centre clk 0.5} west core_top south {centre scan_en 0}}
dict set ::variant pin_pitch_tracks 7

# clock root
# The tree starts at clk, in the middle of the north edge above the spine.
dict set ::variant clock_root {north clk}

# spare groups
# A grid of groups for 38 um of reach, and a cluster of 16 groups at the
# register port for the change on record. Every group has the same cells.
dict set ::variant spare_radius 38.0
dict set ::variant spare_cluster_groups 16
dict set ::variant spare_grid_counts {nand2 2 nor2 2 aoi21 2 oai21 2 inv 2 buf 4 flop 2}

# scan chains
# A shift path with less than 8 ps of hold slack at FF by the timer takes a lockup latch in place of the repair's
# hold buffers (release 1.4 left 155 hold buffers at scan inputs).
dict set ::variant scan_lockup_target 8.0

# clock leaves
# A register clock gate drives a subtree of the tree builder's itself only where its registers lie within 130 um
# (x plus y): a collapsed subtree of 160 um broke the clock pin slew limit at TT (run r45), and one of 126 um
# brought u_group1's registers back within the port skew (run r43).
dict set ::variant clock_leaf_span 130.0

# register port
# Its registers and the read data's ungated sources take their clock from a branch of their own, early at the
# fast corner by what the read data's hold allows, and the threshold recovery keeps the flavor of every cell on
# the port's paths below its target.
dict set ::variant register_port_clock BUFx16f_ASAP7_75t_L
dict set ::variant register_port_leaf_sinks 16
# The aim is the branch's offset at the fast corner by the flow's estimate after the tree, and the floor its offset
# at the slow corner. At -6 ps the branch arrived 26.6 ps before the mean at SS by sign-off, which took the inputs
# to +27.5 ps while the read data kept +50.6 ps (run r43). At -4 ps the read data kept +43.9 ps at SS and +40.2 ps
# of hold at FF, while the inputs' hold and setup bound each other on the address decode (run r46b), so the
# branch may arrive 3 ps earlier at FF, which the tree's options give with a later branch at SS.
dict set ::variant register_port_offset {-7.0 -30.0}
dict set ::variant register_port_sources {^u_seq\.(running|done|start_pending|feat_wait)\$|^u_rst_sync\.q\$}
dict set ::variant register_port_paths kept

# threshold recovery
# Cells are taken back by their names in the database, with the side inputs' drivers and clock neighbours of a
# path that still misses. The paths of the feature, PCM and weight load ports keep 40 ps over the target against
# the port budgets' reference register.
dict set ::variant recovery_reverts exact
dict set ::variant recovery_port_margin 40.0
# The port groups are judged against the delivered figures, the mean early and late arrival over every flop,
# since the register that sign-off picks, and its reconvergence credit with each path, moves between layouts.
dict set ::variant recovery_port_view delivered

# floorplan check
dict set ::variant utilization_range {45.0 60.0}
dict set ::variant port_edges {
  clk north
  rst_n north
  feat_* west
  pcm_* west
  wld_* north
  reg_* north
  scan_* south
}
