source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SPINE INPUTS
# The top drives every input from a spine register next to the port edge: 100 ps clock to
# output of an SDFHx2 at SS, 60 ps of wire and one buffer across the spine, 50 ps of skew
# between the top's tree and ours, and 40 ps of margin.
set spine_inputs [get_ports {rst_n in_valid in_cmd in_data[*] in_meta[*] out_grant}]
set_input_delay {*}$outside -max 250 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# SPINE OUTPUTS
# Every output is captured by a merge or credit register in the spine: 60 ps of wire and
# buffer, 40 ps of setup, 50 ps of skew and 100 ps of margin.
set spine_outputs [get_ports {in_credit out_avail out_valid out_data[*] out_desc[*] evt_*}]
set_output_delay {*}$outside -max 250 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# SCAN
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
