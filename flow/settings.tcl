# Congaree-ICE flow settings

set design congaree_ice
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]

# synthesis
set ooo_ranges [expr {[info exists ::env(OOO_RANGES)] ? $::env(OOO_RANGES) : 2}]
set synth_clock_ps 8333
set abc_driver sg13g2_buf_4
set abc_load_ff 10.0

# floorplan
# The outline was fixed at RTL freeze: macros and routed logic cells fill 52% of a 3:2 core of
# 6,600 sites by 559 rows (3,168.00 x 2,113.02 um), and it never grows.
set target_utilization 0.52
set core_sites 6600
set core_rows 559
set site_width 0.48
set row_height 3.78
set die_aspect 1.5
set core_margin 24.0
set macro_halo 20.0
set corridor_width 80.0
# The SRAM layouts draw NWell and their Metal4 supply columns up to the cell edge, so rows B and C
# keep one row height between them for the NWell spacing (NW.b1, 1.8 um) and the Metal4 supplies.
set macro_row_gap 3.78
# Row D holds four macros, packed with gaps of two halos.
set packed_row_gap 40.0
# Band S, between the pin faces of rows C and D, is sized by the density that the tracker and the
# header assembler need: about 80 to 85% of the logic at the placement density.
set band_s_height 750.0
set utilization_tolerance 0.005
set utilization_ceiling 0.60

# Rows from north to south, each listed west to east by instance key, in slots as wide as the
# widest macro with corridors between them, or packed. Orientation R0 leaves the pins on the south
# edge, as the macro LEFs draw them, and MX turns them north. An empty key leaves its slot open.
set macro_rows {
  A {R0 slots {conn_w0_lo conn_w0_hi lun}}
  B {MX slots {conn_w1_lo conn_w1_hi {}}}
  C {R0 slots {sess_0 sess_1 ooo_0}}
  D {MX packed {sess_2 sess_3 ooo_1 strad}}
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
set port_buffer sg13g2_buf_4

# Placement and its repair leave out the smallest buffer. A buffer put in while the placement is
# still spreading ends up driving whatever wire the final placement and the detours around the
# macro rows give it, and a buf_1 on such a wire broke the slew and capacitance limits after routing.
# Leaving out buf_2 as well took the placed cells over the utilization ceiling.
set small_buffers {sg13g2_buf_1}

# placement repair
set reset_tree_min_pins 64
set reset_tree_fanout 8
set reset_tree_buffer sg13g2_buf_8
# Repair keeps 20% clear of the slew and capacitance limits, because sign-off extracts the slow
# corner with 12% more capacitance than the flow's estimate and routes run longer than estimated.
set repair_slew_margin 20
set repair_cap_margin 20
set rebuffer_chain_min 3

# Gates of size 1 whose net spans more than the length (um, half perimeter) are resized or buffered.
set weak_driver_length 200.0
set weak_driver_sizes {
  inv {cell sg13g2_inv_4 output Y}
  nand2 {cell sg13g2_nand2_2 output Y}
  nand2b {cell sg13g2_nand2b_2 output Y}
  nor2 {cell sg13g2_nor2_2 output Y}
  nor2b {cell sg13g2_nor2b_2 output Y}
  nor3 {cell sg13g2_nor3_2 output Y}
  nor4 {cell sg13g2_nor4_2 output Y}
  a21oi {cell sg13g2_a21oi_2 output Y}
  a21o {cell sg13g2_a21o_2 output X}
  and2 {cell sg13g2_and2_2 output X}
  and3 {cell sg13g2_and3_2 output X}
  and4 {cell sg13g2_and4_2 output X}
  or2 {cell sg13g2_or2_2 output X}
  or3 {cell sg13g2_or3_2 output X}
  or4 {cell sg13g2_or4_2 output X}
  mux2 {cell sg13g2_mux2_2 output X}
}
set weak_driver_buffered {o21ai nand3 nand3b nand4 a22oi a221oi xor2 xnor2 mux4}
set weak_driver_buffer sg13g2_buf_4

# scan
set scan_chains 16

# spares
# The reach is measured from each cell and each point of the rows to the middle of the nearest
# group. The lattice is laid for the reach less the margin, which covers the legalization of the
# groups and the row points between grid lines.
set spare_group {flop sg13g2_sdfrbpq_1 nand sg13g2_nand2_2 nor sg13g2_nor2_2 inv sg13g2_inv_4 buf sg13g2_buf_4}
set spare_area_share 0.01
# Clock trees, hold repair and route repair add about 7.5% to the logic cell area after
# detailed placement, so the share is taken of the placed area grown by this factor.
set spare_area_growth 1.1
set spare_reach 150.0
set spare_reach_margin 15.0
set spare_grid 10.0

# clock tree
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_leaf_size 8
set clock_leaf_diameter 50.0
set clock_buffer_distance 300.0
set test_clock_chain_buffer sg13g2_buf_2
set clock_max_fanout 8

# A clock far from its tree net goes through repeaters one buffer distance apart (the clock gate
# taps and the test clock from its port to the muxes). The delay in ns per um ranks the tree nets
# before the delay of a tap's line is measured.
set clock_repeater sg13g2_buf_8
set clock_line_delay 0.0005

# Taps on the register tree (SRAM, clock gate and port register buffers). The first guess of a tap
# buffer's delay and the wire delay (ns per um) only rank the tree nets before the delay is measured.
set clock_tap_delay_guess 0.2
set clock_tap_wire_delay 0.0003

# The SRAM clock pins lead the registers within the radius by the lead, in ns at slow.
set sram_clock_buffer sg13g2_buf_8
set sram_clock_lead 0.3
set sram_clock_tolerance 0.1
set sram_clock_radius 200.0
set sram_clock_reach 400.0

# The registers behind each clock gate meet the mean of the band trees' registers, less the early
# allowance, within the tolerance (ns at slow, on placement parasitics). A gate needs a tap near a
# band root, so it reaches further than the other taps.
set gate_clock_buffer sg13g2_buf_16
set gate_clock_tolerance 0.05
set gate_clock_early 0.1
set gate_clock_reach 1200.0

# Registers on port paths whose arrival strays from their domain's mean by more than the tolerance
# (ns at slow, on placement parasitics) get buffers of their own, on a tree net within the reach.
set port_clock_buffer sg13g2_buf_8
set port_clock_tolerance 0.15
set port_clock_reach 400.0
# Inputs that sign-off holds constant in the functional modes, or bounds by a delay alone
set port_register_skip {core_clk fabric_clk test_clk test_mode scan_en mbist_en core_rst_n fabric_rst_n}

# timing repair after the tree
# Capacitance of each corner against the nominal extraction, as sign-off scales it
set corner_capacitance {slow 1.12 fast 0.88 typ 1.0}
# The metal fill is drawn in the GDS alone, so no extraction sees it. On second_pass it added 8.1%
# to the net capacitance in the most sparsely routed window (make fill-effect), so the routed
# stages time the slow corner with that much more, and their slack holds the fill's margin.
set fill_capacitance {slow 1.081}
set setup_repair_passes 20
# The tree takes 0.25 to 0.45 ns from the placed paths at slow (derated launch and capture clocks),
# and on outline_pass routing took up to 0.57 ns more from paths that passed here.
set tree_setup_margin 0.5
set tree_setup_passes 100
set hold_margin 0.1
set hold_setup_margin 0.3
set hold_buffer_percent 30

# routing
# Rows B and C leave the wires between the bands only the corridors and the core's edges, so the
# upright layers keep most of their tracks. With 0.65 on Metal2 and 0.15 on Metal4, global route
# overflowed over the middle rows.
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.05 Metal5 0.05}
set route_congestion_iterations 100
set route_hold_margin 0.05
# Repair after global route pulls each new buffer back into the box of its driver and loads when it
# stands further out than the tolerance (um), and gives each SRAM pin whose net reaches further than
# the reach (um) a buffer of its own. The output reach is about the wire that the SRAMs' 64 fF limit
# allows.
set buffer_box_tolerance 20.0
set macro_input_reach 300.0
set macro_output_reach 150.0
set macro_pin_buffer sg13g2_buf_4
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
set antenna_route_rounds 3
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_share_min 0.70
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration 64
# Detailed route takes its own thread count, pinned, since its result follows the count. It is the
# longest stage of a clean run (144 minutes on 8 threads in chain_pass), and nothing else of the
# chain runs beside it, so it takes 12 of the machine's 15 cores.
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 12}]
set timing_modes {func scan_shift mbist}

# ECO on the routed database
# The hold margin covers the changed nets, which are timed on placement estimates until they are
# routed and extracted again.
set eco_hold_margin 0.05
set eco_hold_rounds 2
set eco_setup_margin 0.0
# A hold round is taken out again when it costs more setup than this (ns on the worst slack, share
# of the total) and leaves the worst slack below eco_setup_margin. At 0.5% of the total the round that met hold in every mode on chain_pass was taken
# out for a TNS change from -10.74 to -10.90 ns with the worst slack unchanged, which left 48
# endpoints of scan_shift hold failing.
set eco_setup_tolerance 0.01
set eco_tns_tolerance 0.03
set eco_setup_passes 5
set repeater_buffer sg13g2_buf_8
