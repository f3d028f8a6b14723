# member data
foreach member {0 1 2 3} {
  set outside [at_mean_arrival [lindex $member_clocks $member]]
  set_input_delay {*}$outside -max 644 [get_ports rx${member}_data*]
  set_input_delay {*}$outside -min 0 [get_ports rx${member}_data*]
}

# time of day and feed-through
set outside [at_mean_arrival $core_clock]
set_input_delay {*}$outside -max 470 [get_ports {tod* ft_in*}]
set_input_delay {*}$outside -min 0 [get_ports {tod* ft_in*}]
set_output_delay {*}$outside -max 470 [get_ports ft_out*]
set_output_delay {*}$outside -min 0 [get_ports ft_out*]

# group word
set_output_delay {*}$outside -max 376 [get_ports grp_*]
set_output_delay {*}$outside -min 0 [get_ports grp_*]

# transmit framer
set_output_delay {*}$outside -max 518 [get_ports txf_*]
set_output_delay {*}$outside -min 0 [get_ports txf_*]

# register port
set outside [at_mean_arrival $mgmt_clock]
set_input_delay {*}$outside -max 1600 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 1600 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata*}]
