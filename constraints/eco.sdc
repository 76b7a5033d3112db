# Routed ECO: the flow's budgets with the shift budgets beside them
set constraints [file dirname [info script]]
source $constraints/flow.sdc

# scan_shift times every port against test_clk, which the functional budgets leave out. Hold repair
# sees those paths only when they are added beside the functional delays. test_mode and scan_en
# already count from test_clk.
set shift_inputs [get_ports -filter "direction == input" {seg_* vrd_* pt_in_* ahb_* scan_in* mbist_en}]
set_input_delay {*}$test -max 10.0 -add_delay $shift_inputs
set_input_delay {*}$test -min 0.0 -add_delay $shift_inputs
set_output_delay {*}$test -max 10.0 -add_delay [all_outputs]
set_output_delay {*}$test -min 0.0 -add_delay [all_outputs]
