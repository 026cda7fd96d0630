# ----------------------------------------------------------------------
# settings.tcl : flow settings of the remap unit, by stage
# ----------------------------------------------------------------------

set design          rmu
set platform_dir    [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set build_dir       [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/rmu"}]
set thread_count    [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set lib_dir         $platform_dir/lib/NLDM
set vt_list         {L R SL}
set macro_masters   {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
set corner_files    {
  ss {asap7sc7p5t_AO_%VT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_%VT_SS_nldm_220122.lib.gz
      asap7sc7p5t_OA_%VT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_%VT_SS_nldm_220123.lib
      asap7sc7p5t_SIMPLE_%VT_SS_nldm_211120.lib.gz}
  tt {asap7sc7p5t_AO_%VT_TT_nldm_211120.lib.gz asap7sc7p5t_INVBUF_%VT_TT_nldm_220122.lib.gz
      asap7sc7p5t_OA_%VT_TT_nldm_211120.lib.gz asap7sc7p5t_SEQ_%VT_TT_nldm_220123.lib
      asap7sc7p5t_SIMPLE_%VT_TT_nldm_211120.lib.gz}
  ff {asap7sc7p5t_AO_%VT_FF_nldm_211120.lib.gz asap7sc7p5t_INVBUF_%VT_FF_nldm_220122.lib.gz
      asap7sc7p5t_OA_%VT_FF_nldm_211120.lib.gz asap7sc7p5t_SEQ_%VT_FF_nldm_220123.lib
      asap7sc7p5t_SIMPLE_%VT_FF_nldm_211120.lib.gz}
}
set tech_lef        $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs       [lmap vt $vt_list { string cat $platform_dir/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef }]
set macro_lefs      [lmap m $macro_masters { string cat $platform_dir/lef/ $m .lef }]

# Cells that no stage may use. DFFHQx4 has no scan twin, and the
# fractional-drive cells crowd the pin access.
set dont_use        {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# ABC's delay target covers the logic alone. The clock tree puts the gate
# clocks about 100 ps ahead of their registers, and ICGx1 needs about 95 ps
# of setup, so the logic is mapped for 900 ps of the 1,250 ps period.
set synth_period    900
set synth_vt        L
set tie_high        {TIEHIx1_ASAP7_75t_L H}
set tie_low         {TIELOx1_ASAP7_75t_L L}
set synth_buffer    {BUFx2_ASAP7_75t_L A Y}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set site            asap7sc7p5t
set utilization     0.56
set aspect_ratio    2.0
set die_margin      1.08

# The core was fixed at RTL freeze from run 04, whose routed design held
# 30,134 um2 of cells, taps and macros. This outline puts that at 56%.
set core_width      328.05
set core_height     164.16

# Macro column widths and channels, in um
set macro_halo      2.0
set edge_row_min    14.0
set dc_west         0.13
set dc_channel      16.0
set tlb_centre      0.64
set tlb_channel     14.0
set xbar_channel    22.0

# Pins by prefix: edge and, for a short edge group, its span as fractions
set pin_layers_h    {M4 M6}
set pin_layers_v    {M5}
set pin_sides {
  {fab_*          west}
  {fabric_clk     west}
  {fabric_rst_n   west}
  {scan_in[15]    west}
  {scan_out[15]   west}
  {el_*           east}
  {tbl_*          east}
  {core_clk       north 0.48 0.52}
  {core_rst_n     north 0.40 0.60}
  {evt_*          south}
  {scan_en        south}
  {test_mode      south}
  {scan_in*       south}
  {scan_out*      south}
}

# ----------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------

set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25
set rail_width      0.018
set strap_m5        {0.12 2.16 1.50}
set strap_m6        {0.288 4.32 1.504}
set strap_m7        {0.544 10.8 2.0}
set mesh_m8         {1.6 20.0 4.0}
set mesh_m9         {1.6 20.0 4.0}
set macro_strap_m5  {0.12 1.08 0.54}
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114
set layer_rc_m8     8.4e-3
set layer_rc_m9     8.9e-3

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density   0.66
# Signals route from M2, because M1 holds the cell pins and rails.
set signal_layers   {M2 M7}
set clock_layers    {M4 M7}
set route_adjust    0.25
set clock_wire      M5

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set chain_count     16
set fabric_chain    15
set scan_skip       {DFFASRHQNx1*}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Setup is repaired 25 ps beyond the limit ahead of routing, because run
# 05 lost 72 ps between global route and the extracted sign-off.
set setup_margin    25
# Data nets are repaired to about 105 ps, so stepping B's 110 ps limit
# can be met on the routed database with few changes.
set slew_margin     30
set cap_margin      10
set max_slvt_share  0.25

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

set cts_root_buffer      BUFx16f_ASAP7_75t_L
set cts_buffers          {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_leaf_buffer      BUFx12f_ASAP7_75t_L
set cts_sram_buffer      BUFx12f_ASAP7_75t_L
set cts_cluster_size     12
set cts_cluster_diameter 25
set clone_max_sinks      10
set clone_max_span       30
set clone_master         ICGx5_ASAP7_75t_L
set cts_repair_tns       20
set hold_margin          10
set hold_buffer_percent  20
set hold_cells           {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------

set fill_cells           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
