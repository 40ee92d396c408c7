# -----------------------------------------------------------------------------
# settings.tcl: layout settings of the macro, by stage
# -----------------------------------------------------------------------------

# =============================================================================
# Kit and design
# =============================================================================

# The kit's views as its layout flow ships them, which sign-off reads too
set platform        $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef        $platform/lef/sg13g2_tech.lef
set std_lef         $platform/lef/sg13g2_stdcell.lef
set std_lib_slow    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set std_lib_fast    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

set sram_masters    {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set sram_lefs       [lmap master $sram_masters { string cat $platform/lef/$master.lef }]
set sram_libs_slow  [lmap master $sram_masters { string cat $platform/lib/${master}_slow_1p08V_125C.lib }]
set sram_libs_fast  [lmap master $sram_masters { string cat $platform/lib/${master}_fast_1p32V_m55C.lib }]

# Wire values of the kit's layout flow
set wire_rc         $platform/setRC.tcl

set top             acq
set site            CoreSite

# FLOW_THREADS pins the thread count where other runs share the machine
set threads         8
if {[info exists ::env(FLOW_THREADS)]} {
  set threads       $::env(FLOW_THREADS)
}

# Scan flops come from the scan swap alone, clock gates from the RTL alone
set dont_use        {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Signals and clocks route on Metal2 to TopMetal1; TopMetal2 is the chip's
set signal_layers   Metal2-TopMetal1
set clock_layers    Metal2-TopMetal1

# =============================================================================
# Floorplan
# =============================================================================

# Outline as fixed at RTL freeze, with the die's lower left corner at the
# origin. It held 56% of the core at a height 1.5 times the width.
set die_width       1296.00
set die_height      1946.70
set core_margin_x   7.68
set core_margin_y   7.56

# Metal1 to Metal5 tracks on the cells' grid
set track_pitch_x   0.48
set track_pitch_y   0.42

# Keep-out round every macro, and the gap between back-to-back macros
set macro_halo      10.0

# SRAM column from north to south: macros by instance name and orientation,
# gaps by name and least height in um. Pins of an R0 macro face south, those
# of an MX macro north, so each pair faces across its channel.
set sram_column {
    {macro u_acc    R0}
    {gap   A        130.0}
    {macro u_lt     MX}
    {halo}
    {macro u_wb0_hi R0}
    {gap   W0       60.0}
    {macro u_wb0_lo MX}
    {gap   band     60.0}
    {macro u_wb1_hi R0}
    {gap   W1       60.0}
    {macro u_wb1_lo MX}
    {halo}
    {macro u_wb2_hi R0}
    {gap   W2       60.0}
    {macro u_wb2_lo MX}
}

# West and east pins in the feedthrough band, in tracks of track_pitch_y
set edge_pin_layer  Metal3
set edge_pin_tracks 4

# South pins from west to east under the logic column, in tracks of
# track_pitch_x
set south_pin_sites 20
set south_pins {
    {scan_in*       Metal2}
    {copy_id*       Metal4}
    {rst_n          Metal4}
    {clk            Metal4}
    {scan_en        Metal4}
    {scan_out*      Metal2}
}

# =============================================================================
# Scan
# =============================================================================

set scan_chains     8
set scan_out_buffer sg13g2_buf_2
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# =============================================================================
# Power grid
# =============================================================================

set rail_width          0.44
set top_width           3.0
set top_pitch           60.0
set top_offset          15.0
set sram_metal5_width   2.0
set sram_metal5_pitch   20.0
set sram_metal5_offset  5.0

# =============================================================================
# Spare cells
# =============================================================================

# One group: kind, cell and count. Every group holds every kind, its tie
# cells among them, and takes spare_group_rows rows.
set spare_prefix     spare_
set spare_group {
    {sdff   sg13g2_sdfrbpq_1  1}
    {inv    sg13g2_inv_1      3}
    {buf    sg13g2_buf_2      2}
    {nand2  sg13g2_nand2_1    3}
    {nor2   sg13g2_nor2_1     3}
    {a21oi  sg13g2_a21oi_1    2}
    {o21ai  sg13g2_o21ai_1    1}
    {a22oi  sg13g2_a22oi_1    2}
    {xor2   sg13g2_xor2_1     1}
    {mux2   sg13g2_mux2_1     1}
    {tielo  sg13g2_tielo      5}
    {tiehi  sg13g2_tiehi      1}
}
set spare_group_rows 3

# Groups by region: the logic column, then the gaps of the SRAM column by
# name, each with its places across and up and the groups at each place.
# The channels and the band hold two groups a place, so that a change of
# release 1.3's size there finds its four flops in the two nearest places.
set spare_regions {
    {logic  3  10  1}
    {A      5  1   2}
    {W0     4  1   2}
    {band   4  1   2}
    {W1     4  1   2}
    {W2     4  1   2}
}

# =============================================================================
# Placement
# =============================================================================

set place_density   0.60
set setup_margin    0.0

# Regions of global placement: a name, the instances whose unit it takes,
# the gaps of the SRAM column whose span it covers, and channel or the west
# edge in um of its part of the logic column. Each buffer port keeps to its
# own channel and the engine to the logic column between the channels' mouths.
set place_regions {
    {port_a  {u_port_a.* u_wb0_*}  W0  W0  channel}
    {port_b  {u_port_b.* u_wb1_*}  W1  W1  channel}
    {port_c  {u_port_c.* u_wb2_*}  W2  W2  channel}
    {engine  {u_fft.*}             W2  W0  150.0}
}
set region_net_limit 64

# Registers that drive a west or east output sit this far inside the core
# from their port
set edge_register_inset 10.0

set tie_high        {sg13g2_tiehi L_HI}
set tie_low         {sg13g2_tielo L_LO}

# Shared ties: at most tie_fanout pins, the kit's fanout limit, within a
# half perimeter of tie_span um, taken along bands of tie_band um
set tie_fanout      8
set tie_band        20.0
set tie_span        60.0

# Share of density overflow up to which global placement may buffer and size
# for timing; 0 leaves that to repair
set place_resize    0

# =============================================================================
# Clock tree
# =============================================================================

set port_buffer         sg13g2_buf_4

# Trunk from the clock pin north to the root in the middle of the logic
# column, in wires of twice the width and spacing
set trunk_cell          sg13g2_buf_16
set trunk_step          330.0

# Tree of fixed depth below the root: the gate or its stand-in, a delay cell,
# a head and four levels. The kit's fanout limit of 8 binds the leaves as it
# binds the data.
set clock_gate_cells    sg13g2_*lgcp_*
set tree_levels         4
set tree_cluster_size   8
set tree_gate_stand_in  sg13g2_buf_1
set tree_delay_cell     sg13g2_buf_16
set tree_head_cell      sg13g2_buf_16
set tree_branch_cell    sg13g2_buf_16
set tree_leaf_cell      sg13g2_buf_8
set tree_delay_sizes    {sg13g2_buf_16 sg13g2_buf_4 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
                         sg13g2_dlygate4sd3_1}
set tree_leaf_sizes     {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set tree_max_slew       0.18

# The SRAM clock pins' branch aims this far ahead of the latest register
set tree_sram_advance   0.20

# Half perimeter in um within which a leaf's sinks lie, where their places
# allow; leaf gates on one enable share their registers out by it as well
set tree_leaf_span      150.0

# Branches take the weakest of these that keeps their sinks within the
# latest arrival and their loads' slew within tree_max_slew, from the root
# down, before the leaves do
set tree_branch_sizes   {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}

# scan_en: a delay cell and a head at the port, then full nodes of at most
# tree_cluster_size loads, with the cells of scan_tree_cells from the loads
# up (the last for every higher level). It switches only between the modes,
# and shift runs at 25 MHz, so small cells serve where the wires are short.
set scan_tree_delay_cell  sg13g2_dlygate4sd3_1
set scan_tree_head_cell   sg13g2_buf_16
set scan_tree_cells       {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8}

# Limits of the routed tree at every corner, in ns
set clock_insertion_max 2.7
set clock_skew_max      0.6

# =============================================================================
# Repair after the tree
# =============================================================================

# The SRAMs' data and address pins need about 1 ns of hold, so hold is
# repaired to 0.1 ns past its limit to absorb the step from estimated to
# extracted wires
set hold_margin         0.10

# Hold cells: the kit's slowest delay cell gives the most delay for its
# area and power
set hold_cells          {sg13g2_dlygate4sd3_1}

# Setup slack that repair on extracted wires aims at. The slow Liberty view
# must give clk a minimum period of at most 8.36 ns (Specification, Section
# 9), which asks 0.15 ns of slack in the view, and the view times the worst
# paths 0.07 to 0.10 ns below sign-off. Aiming at 0.40 ns gave the view
# 8.289 ns and sign-off +0.293 ns; 0.30 ns gave 8.331 ns, with the view 0.102
# ns below sign-off, and 0.15 ns gave 8.403 ns (runs/release-3.1.rst).
set eco_setup_margin    0.40

# Percent of the slew and capacitance limits kept in hand. Repair on
# extracted wires keeps more slew in hand, since a net that it buffers may
# take a detour round the SRAMs when it is routed again.
set slew_margin         10
set eco_slew_margin     20
set cap_margin          10

# =============================================================================
# Global routing
# =============================================================================

# Share of each layer's tracks held back from global routing, so that
# detailed routing finds room on crowded Metal2 and Metal3
set layer_adjustments {
    Metal2    0.65
    Metal3    0.50
    Metal4    0.15
    Metal5    0.15
    TopMetal1 0.15
}

set antenna_cell    sg13g2_antennanp
set antenna_margin  10

# Fill cells alone: the kit's decap cells break rule M1.b beside routed wires
set fill_cells      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# =============================================================================
# Extraction and repair on extracted wires
# =============================================================================

# Sign-off times the slow corner on maximum and the fast corner on minimum
# wires, about 12% above and below the nominal extraction. The repair rounds
# and the clock check scale the extracted resistance and capacitance alike.
set rc_factors {
    slow 1.12
    typ  1.00
    fast 0.88
}
