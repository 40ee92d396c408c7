# -----------------------------------------------------------------------------
# quad_settings.tcl: layout settings of the four-copy test top, by stage
# -----------------------------------------------------------------------------

# Kit, site, tracks, layers and cell choices are the macro's
source flow/settings.tcl

# =============================================================================
# Design
# =============================================================================

set top             acq_quad
set threads         4
set copy_master     acq

# The copy views: the hand-off views of the routed macro, or until then a trial
# abstract and timing model of the placed one
set copy_lef        $::env(QUAD_COPY_LEF)
set copy_lib_slow   $::env(QUAD_COPY_LIB_SLOW)
set copy_lib_fast   $::env(QUAD_COPY_LIB_FAST)

# =============================================================================
# Floorplan
# =============================================================================

# The copies abut west to east in the order of their copy ID. The west, east
# and south margins hold the port buffers, their hold cells, the ties, the
# clock tree and the power straps of the top's own rows. Margins are whole
# tracks, so that the copies' pins stay on the top's tracks.
set margin_west     28.80
set margin_east     28.80
set margin_south    37.80
set margin_north    1.26
set copy_orient     R0

# The rows keep this far inside the die, so that no rail crosses its edge
set core_edge_x     0.96
set core_edge_y     1.26

# Rows stop short of the copies, whose abstracts close Metal1 up to the edge
set row_halo        0.96

# =============================================================================
# Power grid
# =============================================================================

# TopMetal2 straps run east to west over the whole die and land on the copies'
# TopMetal1 straps. TopMetal1 straps of the top's own come down to the rails
# in the margins only.
set quad_rail_width     0.44
set quad_tm2_width      6.0
set quad_tm2_pitch      60.0
set quad_tm2_offset     10.0
set quad_tm1_width      3.0
set quad_tm1_pitch      60.0
set quad_tm1_offset     6.0

# =============================================================================
# Placement
# =============================================================================

set quad_port_buffer    sg13g2_buf_4
set quad_tie_high       {sg13g2_tiehi L_HI}
set quad_tie_low        {sg13g2_tielo L_LO}
set quad_density        0.50

# =============================================================================
# Clock tree
# =============================================================================

set quad_clock_cell     sg13g2_buf_16
set quad_setup_margin   0.0

# Repair keeps a fifth of each slew limit in hand and cuts wires longer than
# 1,000 um, for the south ports' nets along the whole die, whose slew the
# estimates read short of sign-off's extraction
set quad_slew_margin    20
set quad_max_wire_length 1000

# =============================================================================
# Routing
# =============================================================================

set quad_antenna_diode  sg13g2_antennanp
set quad_diode_reach   100.0
set quad_layer_adjust   {Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3 TopMetal1 0.3}

# =============================================================================
# Hold repair on extracted wires
# =============================================================================

# Hold is repaired on the routed top, on the wires that OpenROAD extracts at
# each corner as sign-off does. On release 1.2's layout the flow's hold on
# those wires read at most 0.0003 ns more than sign-off's at any of the 264
# endpoints of the fast corner. The nets that repair adds are timed on
# estimates, which read up to 0.027 ns more hold than sign-off finds once
# they are routed. The margin is the sum of the two, rounded up.
#
# Sign-off times the top on the copies' Liberty views with the port delays
# counted from copy 1's clk pin, about 2 ns before the copies' registers at
# the slow corner, so the edge inputs need delay cells there that flat
# timing does not need.
set quad_hold_margin    0.03
set quad_hold_buffer_percent 100
set quad_hold_rounds    4

# =============================================================================
# Finish
# =============================================================================

set quad_fill_cells     {sg13g2_fill_1 sg13g2_fill_2}

# =============================================================================
# Picture
# =============================================================================

# The picture script reads block views from sram_lefs; the top's only blocks
# are the copies
set sram_lefs       [list $copy_lef]
