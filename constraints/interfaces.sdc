# Port budgets of the functional interfaces

# segment stream
set segment_inputs [get_ports {seg_valid seg_data* seg_last seg_src_ip* seg_dst_ip* seg_src_port* seg_dst_port* seg_seq* seg_len*}]
set_input_delay {*}$core -max 3.3 $segment_inputs
set_input_delay {*}$core -min 0.0 $segment_inputs
set_output_delay {*}$core -max 3.3 [get_ports seg_ready]
set_output_delay {*}$core -min 0.0 [get_ports seg_ready]

# verdict stream
set_input_delay {*}$core -max 4.2 [get_ports vrd_ready]
set_input_delay {*}$core -min 0.0 [get_ports vrd_ready]
set verdict_outputs [get_ports {vrd_valid vrd_session* vrd_offset* vrd_opcode* vrd_lun* vrd_itt* vrd_length* vrd_drop vrd_reason*}]
set_output_delay {*}$core -max 4.2 $verdict_outputs
set_output_delay {*}$core -min 0.0 $verdict_outputs

# pass-through
set_input_delay {*}$core -max 3.75 [get_ports pt_in_*]
set_input_delay {*}$core -min 0.0 [get_ports pt_in_*]
set_output_delay {*}$core -max 3.75 [get_ports pt_out_*]
set_output_delay {*}$core -min 0.0 [get_ports pt_out_*]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 5.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 5.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs
