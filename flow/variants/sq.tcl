# square derivative of release 1.4
# Fabric to the west, audio DSP to the east. The banks stand in a north and a
# south row of eight columns, and the spine runs between the rows from the
# west edge to the east edge.
dict set ::variant name sq
dict set ::variant arrangement rows

# outline
# Two rows of 84 um banks and the band between them fill the height; eight
# bank columns with four 19.224 um channels, and the embedding table with
# 10.44 um of rows in front of its pins, fill the width. 880 rows and 4,404
# sites with 1.08 um margins give a die of 239.976 x 239.76 um (57,536.6 um2).
dict set ::variant die_area {0 0 239.976 239.76}
dict set ::variant core_area {1.08 1.08 238.896 238.68}
dict set ::variant aspect_ratio 1.0
dict set ::variant max_side 240.0

# macros
dict set ::variant channel_width 19.224
dict set ::variant min_end_room 10.0
dict set ::variant min_band_height 65.0
dict set ::variant row_ends {north east south east}

# The embedding table fills the north row's end slot and the distribution RAM
# stands at the bottom of the south row's, by the sampler. The state RAM stands
# in the spine against the backs of the south row's first two pairs, where the
# gate units gather round it next to the register port, whose read data carry
# the GRU B state. The activation copies stand against the backs of each row's
# middle banks, by the crossbar and the MAC ports.
dict set ::variant macro_places {
  embedding {slot north}
  state {spine south 1}
  distribution {slot south outer}
  activation0 {spine north 2}
  activation1 {spine south 2}
}

# pins, in the order delivered to integration
# West and east run north to south, north and south run west to east. Each
# side edge is centred on the spine. The register port sits in the middle of
# the west edge, with the weight load's data split above and below it. clk and rst_n
# straddle the centre of the north edge and scan_en sits at the centre of the
# south edge.
dict set ::variant pins west {
  wld_valid wld_ready wld_data[0:63]
  reg_req reg_ack reg_we reg_addr[0:9] reg_wdata[0:31] reg_rdata[0:31]
  wld_data[64:127]
}
dict set ::variant pins east {
  feat_valid feat_ready feat_data[0:63]
  pcm_valid pcm_ready pcm_data[0:15]
}
dict set ::variant pins north {clk rst_n}
dict set ::variant pins south {
  scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]
  scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7]
  scan_in[8] scan_out[8] scan_in[9] scan_out[9] scan_in[10] scan_out[10] scan_in[11] scan_out[11]
  scan_en
  scan_in[12] scan_out[12] scan_in[13] scan_out[13] scan_in[14] scan_out[14] scan_in[15] scan_out[15]
  scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18] scan_in[19] scan_out[19]
  scan_in[20] scan_out[20] scan_in[21] scan_out[21] scan_in[22] scan_out[22] scan_in[23] scan_out[23]
}
# The 207 west pins alternate between M4 and M6, 0.288 um apart along the
# edge, so that each layer keeps 0.576 um between its own pins (12 M4 or 9 M6
# tracks) and the edge needs 59.6 um of the 69.6 um between the bank rows.
dict set ::variant pin_layers {west {M4 M6} east M4 north M5 south M5}
dict set ::variant pin_start {west middle east middle north {centre clk 0.5} south {centre scan_en 0}}
dict set ::variant pin_pitch_tracks 7
dict set ::variant pin_pitch {west 0.288}

# clock root
# The tree starts at clk, in the middle of the north edge; its wire crosses
# the north bank row on M5 and M7 to the centre of the spine.
dict set ::variant clock_root {north clk}

# scan chains
# A shift path with less than 8 ps of hold slack at FF by the timer takes a lockup latch in place of the
# repair's hold buffers, which the specification counts at scan inputs. At 0 ps, as on the 1.5:1 die, 130 such
# buffers were left (run r33).
dict set ::variant scan_lockup_target 8.0

# spare groups
# Every 84 um channel needs two groups to reach its ends, so the groups of
# the grid hold gates and buffers only. The 16 groups of the register port's
# cluster keep the flops and the full set.
dict set ::variant spare_radius 38.0
dict set ::variant spare_cluster_groups 16
dict set ::variant spare_grid_counts {nand2 2 nor2 2 aoi21 1 oai21 1 inv 2 buf 2}

# register port
# Its registers stay in a region at the west end of the spine, level with
# their pins. They and the read data's ungated sources take their clock from a
# branch of their own, early at the fast corner by what the read data's hold
# allows, and the threshold recovery keeps the flavor of every cell on the
# port's paths below its target.
dict set ::variant register_port_region {INCLUSIVE 1.08 105.0 31.08 135.0}
dict set ::variant register_port_clock BUFx16f_ASAP7_75t_L
dict set ::variant register_port_leaf_sinks 16
dict set ::variant register_port_offset {-6.0 -30.0}
dict set ::variant register_port_sources {^u_seq\.(running|done|start_pending|feat_wait)\$|^u_rst_sync\.q\$}
dict set ::variant register_port_paths kept

# threshold recovery
# Cells are taken back by their names in the database, and with the side inputs' drivers and clock neighbours of a
# path that still misses, so that a round is no longer taken back whole. The paths of the feature, PCM and weight
# load ports keep 40 ps over the target against the port budgets' reference register.
dict set ::variant recovery_reverts exact
dict set ::variant recovery_port_margin 40.0
# The port groups are judged against the delivered figures, the mean early and late arrival over every flop,
# since the register that sign-off picks, and its reconvergence credit with each path, moves between layouts.
dict set ::variant recovery_port_view delivered

# floorplan check
dict set ::variant utilization_range {55.0 70.0}
dict set ::variant port_edges {
  clk north
  rst_n north
  feat_* east
  pcm_* east
  wld_* west
  reg_* west
  scan_* south
}
