# ----------------------------------------------------------------------------
# settings.tcl    Layout settings of sargasso_xch, by stage
# ----------------------------------------------------------------------------

set design                  sargasso_xch

# ----------------------------------------------------------------------------
# Floorplan: sizing
# ----------------------------------------------------------------------------

# The core outline is fixed at RTL freeze. Its side gives 53% utilization
# to the standard cells and SRAMs of the routed chip, and it is a whole
# number of core steps (63 at the freeze of release 2.0).
set target_utilization      0.53
set core_side               1905.12

# Core sides and the core corner are whole multiples of both the site
# width and the row height.
set site_width              0.48
set row_height              3.78
set core_step               30.24

# The pad ring stands 140 um inside the die edge: 70 um of bond pads and
# 70 um of seal ring offset. The core ring and the pad wiring use the
# space between the pad ring and the core.
set io_offset               140.0
set pad_depth               180.0
set pad_to_core             60.0

# ----------------------------------------------------------------------------
# Floorplan: tracks and layers
# ----------------------------------------------------------------------------

set track_x_pitch           0.48
set track_y_pitch           0.42
set signal_layers           {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_signal_layer        Metal1
set max_signal_layer        Metal5

# ----------------------------------------------------------------------------
# Floorplan: pad ring
# ----------------------------------------------------------------------------

# Pad names in order: west and east from south to north, north and south
# from west to east.
set pad_order(west) {
    u_pad_porta_data_0  u_pad_porta_data_1  u_pad_porta_data_2
    u_pad_porta_data_3  u_pad_porta_data_4  u_pad_porta_data_5
    u_pad_porta_frame   u_pad_vss_w0        u_pad_porta_clk
    u_pad_vdd_w0        u_pad_porta_data_6  u_pad_porta_data_7
    u_pad_porta_data_8  u_pad_porta_data_9  u_pad_porta_data_10
    u_pad_porta_data_11
}
set pad_order(east) {
    u_pad_portb_data_0  u_pad_portb_data_1  u_pad_portb_data_2
    u_pad_portb_data_3  u_pad_portb_data_4  u_pad_portb_data_5
    u_pad_portb_frame   u_pad_vss_e0        u_pad_portb_clk
    u_pad_vdd_e0        u_pad_portb_data_6  u_pad_portb_data_7
    u_pad_portb_data_8  u_pad_portb_data_9  u_pad_portb_data_10
    u_pad_portb_data_11
}
set pad_order(north) {
    u_pad_iovdd_n0      u_pad_iovss_n0      u_pad_vdd_n0
    u_pad_vss_n0        u_pad_rst_n         u_pad_spi_cs_n
    u_pad_spi_sclk      u_pad_iovss_n1      u_pad_clk_core
    u_pad_iovdd_n1      u_pad_spi_mosi      u_pad_spi_miso
    u_pad_vdd_n1        u_pad_vss_n1        u_pad_iovss_n2
    u_pad_iovdd_n2
}
set pad_order(south) {
    u_pad_iovdd_s0      u_pad_iovss_s0      u_pad_scan_out_0
    u_pad_vdd_s0        u_pad_vss_s0        u_pad_scan_out_1
    u_pad_status_0      u_pad_scan_en       u_pad_test_mode
    u_pad_status_1      u_pad_scan_out_2    u_pad_vss_s1
    u_pad_vdd_s1        u_pad_scan_out_3    u_pad_iovss_s1
    u_pad_iovdd_s1
}

set pad_corner              sg13g2_Corner
set pad_fillers             {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                             sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bond_pad                bondpad_70x70
set bond_pad_offset         {5.0 -70.0}

# ----------------------------------------------------------------------------
# Floorplan: SRAM stacks
# ----------------------------------------------------------------------------

set ring_master             RM_IHPSG13_1P_64x64_c2_bm_bist
set bank_master             RM_IHPSG13_2P_256x32_c2_bm_bist

# Engines by stack corner. Each stack holds the even bank at the core
# edge, a channel of rows for both bank pipelines, the odd bank and the
# ring, whose pins face the core centre.
set stack_corner(0)         north_west
set stack_corner(1)         north_east
set stack_corner(2)         south_west
set stack_corner(3)         south_east

set channel_rows            23
set bank_to_ring            7.56
set min_stack_gap           60.0
set macro_halo              2.0

# Partial blockages keep the placer from crowding the channel mouths and
# the mouths of the gaps between stacks.
set mouth_depth             30.0
set mouth_density           50

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set core_ring_width         10.0
set core_ring_spacing       5.0
set core_ring_offset        6.0

set rail_width              0.44

# Links from the core supply pads to the ring, at most this wide
set pad_link_width          30.0

# Each net has a TopMetal1 strap every 37.8 um, which keeps the Metal1
# rails short where they end beside an SRAM. At twice that pitch the first
# drop estimate at such rail ends was 1.6%.
set top1_strap_width        4.0
set top1_strap_pitch        37.8
set top1_strap_offset       13.6
set top2_strap_width        4.0
set top2_strap_pitch        75.6
set top2_strap_offset       13.6

# Metal5 straps cross the Metal4 supply pins of every SRAM in both bands.
set macro_strap_width       2.0
set macro_strap_pitch       10.0
set macro_strap_offset      2.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density           0.60
set setup_margin            0.0
set setup_repair_hold_margin -10.0
set tie_separation          4.0
set dont_use_cells          {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2
                             sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*
                             sg13g2_decap_* sg13g2_fill_* sg13g2_dlh* sg13g2_dll*}

# ----------------------------------------------------------------------------
# Placement: units
# ----------------------------------------------------------------------------

# Registers and clock gates of each unit by instance name. ENGINE stands
# for the number of the engine. The FIFO write side is its storage with
# the gate of each entry, its write pointer and the synchronizer of the
# read pointer.
set unit_pattern(receiver_a) {^u_core\.(u_rx_a\.|u_fifo_a\.(storage|wr_ptr|wr_gray|g_rd_gray_sync|g_entry))}
set unit_pattern(receiver_b) {^u_core\.(u_rx_b\.|u_fifo_b\.(storage|wr_ptr|wr_gray|g_rd_gray_sync|g_entry))}
set unit_pattern(spi)        {^u_core\.u_spi\.}
set unit_pattern(scan)       {^u_core\.u_engine\[ENGINE\]\.u_scan\.}
set unit_pattern(banks)      {^u_core\.(u_engine\[ENGINE\]\.u_bank_(even|odd)|u_readout\.u_pair\[ENGINE\])\.}
set unit_pattern(merge)      {^u_core\.u_merge\.}
set unit_pattern(readout)    {^u_core\.u_readout\.(?!u_pair)}

# Depth of the receiver strips from the west and east core edges, of the
# band of scan logic from the ring's pin edge, and of the SPI box from the
# north core edge
set receiver_depth          250.0
set scan_depth              250.0
set spi_depth               150.0

# Each pair's readout request and select stand with its banks. The gather
# of the four pairs and its read register stand below the SPI box, and the
# merge at the core centre, from where its bus runs to all four engines.
set readout_depth           60.0
set merge_width             250.0
set merge_height            150.0

# ----------------------------------------------------------------------------
# Placement: spare cells
# ----------------------------------------------------------------------------

# Clusters of spare cells stand on a triangular lattice, whose pitch
# gives a covering radius of pitch / sqrt(3), 141.5 um, inside the reach
# less the margin. Where the SRAM stacks break the lattice, clusters are
# added until every row is covered. The margin holds the sample step of
# the plan (4.4 um) and the shift of a cluster in legalization, which
# reached 6 um in the bank channels. The lattice phase is taken from
# phases by phases trials, for the fewest clusters.
set spare_prefix            spare_
set spare_pitch             245.0
set spare_reach             150.0
set spare_margin            7.0
set spare_phases            4
set spare_cells             {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_buf_2
                             sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_a21oi_1 sg13g2_dfrbp_1}

# A spare flop's own leaf buffer stands beside it, so that the leaf's
# place stands for the flop's when a change picks a tap for it. Its net
# then stays local: 30 um of Metal3 and the flop's clock pin load the
# sg13g2_buf_2 with about 8 fF, 20 ps at the slow corner, a tenth of the
# tree's skew limit.
set spare_leaf_reach        30.0
set spare_leaf_buffer       sg13g2_buf_2

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Plain flop and its scan twin, with the scan enable and scan data pins.
set scan_twin(sg13g2_dfrbp_1)    sg13g2_sdfrbp_1
set scan_twin(sg13g2_dfrbp_2)    sg13g2_sdfrbp_2
set scan_twin(sg13g2_dfrbpq_1)   sg13g2_sdfrbpq_1
set scan_twin(sg13g2_dfrbpq_2)   sg13g2_sdfrbpq_2
set scan_enable_pin         SCE
set scan_data_pin           SCD

set scan_enable_pad         u_pad_scan_en
set scan_in_pads            {u_pad_porta_data_0 u_pad_porta_data_1
                             u_pad_portb_data_0 u_pad_portb_data_1}
set scan_out_pads           {u_pad_scan_out_0 u_pad_scan_out_1
                             u_pad_scan_out_2 u_pad_scan_out_3}

set test_mode_pad           u_pad_test_mode
set scan_out_gate_master    sg13g2_and2_2

set lockup_master           sg13g2_dllrq_1
set tie_high_master         sg13g2_tiehi
set tie_low_master          sg13g2_tielo

# Flops whose clock comes from this pad alone form the core domain, which
# ends every chain.
set core_clock_pad          u_pad_clk_core

# Height of the bands in which a chain runs east and west in turn, and
# the most cells searched in a flop's input cone for a clock crossing
set scan_band_height        40.0
set cone_limit              300

# scan_en and test_mode are held by case analysis in both modes, so the
# repair leaves their loads alone. Their trees are built with the stitch,
# with these buffers from the loads upward and the fanout limit of the
# cell library.
set static_tree_buffers     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set max_fanout              8

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

set clock_gate_cell         sg13g2_slgcp_1
set clock_select_cells      sg13g2_mux2_*

# Root gates are the block gates of the engines, the merge datapath, the
# register file and the read side of each port FIFO. Register gates that
# also take the pad's clock hang from the tree like the ungated branches.
set root_gate_pattern       {^u_core\.(u_engine\[[0-9]+\]\.u_gate|u_gate_merge|u_gate_regs|u_fifo_[ab]\.u_gate_read)\.u_cell$}

# The root gates stand on a circle of this radius around the root buffer
# at the core centre, and each test clock select this far inside the core
# edge next to its clock pad.
set root_gate_radius        12.0
set select_inset            6.0

set clock_root_buffer       sg13g2_buf_16
set clock_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_max_skew          0.20

# The SRAM clock pins are scheduled early. Each SRAM's leaf buffer takes
# the clock from the tree buffer one level below its block gate, about five
# buffer stages before the registers of that gate, or from one two levels
# below where that net passes nearer and the offset still holds the plan
# (see the design specification, section on clock offsets).
set sram_clock_pins         {A_CLK B_CLK}
set sram_tap_depth          1
set sram_leaf_buffer        sg13g2_buf_8

# Planned offset of the SRAM clock pins before the mean of their gate's
# registers, at least the SRAM input hold time and the hold uncertainty
# less the fastest launch flop's clock to output (design specification,
# section on the SRAM clock schedule)
set sram_offset_plan        {slow_1p08V_125C 0.80 typ_1p20V_25C 0.45 fast_1p32V_m40C 0.30}

# The repair aims 0.05 ns past every hold end. The hold ECO on the
# extracted routes mends what the wires then reopen.
set tree_setup_margin       0.0
set tree_hold_margin        0.05

# Hold is repaired at the pins of the endpoints that miss, one delay cell
# a round, where the endpoint's setup slack can take the cell with room
# above the 100 worst setup paths (about 1.05 ns at the slow corner). The
# repair of the tool then takes what is left, and takes no setup slack
# below its margin.
set hold_delay_cell         sg13g2_dlygate4sd1_1
set hold_rounds             8
set hold_endpoint_setup     1.60
set hold_setup_margin       0.90

# Paths from the input pads run over long wires, whose extracted delay
# differs most from the estimates, so their hold is repaired to a wider
# margin.
set port_hold_margin        0.15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves to the detailed
# router. Metal1 holds the cell pins and rails. The bank channels reach
# the SRAM pins on the vertical layers, and with 0.4 on Metal2 and 0.1 on
# Metal4 the channel of engine 1 overflowed by 2 tracks. On the fixed
# outline its mouth overflowed by one track on Metal3 and on Metal5 with
# 0.3 and 0.1 there.
set layer_adjustment(Metal1) 0.80
set layer_adjustment(Metal2) 0.20
set layer_adjustment(Metal3) 0.25
set layer_adjustment(Metal4) 0.00
set layer_adjustment(Metal5) 0.05

set antenna_diode           sg13g2_antennanp
set antenna_ratio_margin    30

# The detailed routes keep every antenna ratio 15% below its limit, so
# that the routed layout stays under 90% of it.
set routed_antenna_margin   15

set route_setup_margin      0.0
set route_hold_margin       0.05

# The hold ECO on the extracted routes mends every endpoint under this
# slack, which the sign-off extraction then keeps above zero.
set routed_hold_margin      0.04

# Rows are filled before detailed routing, so the router works around the
# Metal1 of the decap cells, which break rule M1.b when they are added to
# routed rows. Decap cells carry twice the Activ and GatPoly of plain
# filler cells, which the global density rules of both layers need.
set filler_cells            {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
