# Congaree-ICE flow settings

set design congaree_ice
set threads 6

# synthesis
set ooo_ranges [expr {[info exists ::env(OOO_RANGES)] ? $::env(OOO_RANGES) : 2}]
set synth_clock_ps 8333
set abc_driver sg13g2_buf_4
set abc_load_ff 10.0

# floorplan
set target_utilization 0.52
set die_aspect 1.5
set core_margin 24.0
set macro_halo 20.0
set corridor_width 80.0
set utilization_tolerance 0.005
set utilization_ceiling 0.60

# Rows from north to south, each listed west to east by instance key. Orientation R0 leaves the
# pins on the south edge, as the macro LEFs draw them, and MX turns them north.
set macro_rows {
  A {R0 {conn_w0_lo conn_w0_hi ooo_0}}
  B {MX {conn_w1_lo conn_w1_hi ooo_1}}
  C {R0 {sess_0 sess_1 strad}}
  D {MX {sess_2 sess_3 lun}}
}
set macro_masters {
  conn_w0_lo RM_IHPSG13_1P_512x64_c2_bm_bist
  conn_w0_hi RM_IHPSG13_1P_512x64_c2_bm_bist
  conn_w1_lo RM_IHPSG13_1P_512x64_c2_bm_bist
  conn_w1_hi RM_IHPSG13_1P_512x64_c2_bm_bist
  ooo_0 RM_IHPSG13_1P_512x64_c2_bm_bist
  ooo_1 RM_IHPSG13_1P_512x64_c2_bm_bist
  strad RM_IHPSG13_1P_512x64_c2_bm_bist
  sess_0 RM_IHPSG13_2P_512x32_c2_bm_bist
  sess_1 RM_IHPSG13_2P_512x32_c2_bm_bist
  sess_2 RM_IHPSG13_2P_512x32_c2_bm_bist
  sess_3 RM_IHPSG13_2P_512x32_c2_bm_bist
  lun RM_IHPSG13_1P_256x64_c2_bm_bist
}

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical {Metal2 Metal4}
set pin_groups {
  west_n {seg_valid seg_ready seg_src_ip* seg_dst_ip* seg_src_port* seg_dst_port* pt_in_*}
  west_s {seg_data* seg_last seg_seq* seg_len*}
  east_n {pt_out_*}
  east_s {vrd_*}
  north_w {ahb_* fabric_clk fabric_rst_n}
  north_e {core_clk test_clk core_rst_n test_mode scan_en scan_in* scan_out* mbist_*}
}

# Signals route on Metal2 to Metal5, with Metal1 left to the cells' own pins.
set route_layer_bottom Metal2
set route_layer_top Metal5

# power grid
set rail_width 0.44
set macro_stripe_width 4.0
set macro_stripe_pitch 20.0
set top1_width 10.0
set top1_pitch 60.0
set top2_width 10.0
set top2_pitch 60.0
set tap_length 40.0

# placement
set place_density 0.62
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# scan
set scan_chains 16
