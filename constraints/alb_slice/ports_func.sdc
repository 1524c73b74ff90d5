# Slice port budgets, functional mode
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# reset from the top's synchronizer
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# headers
set_input_delay {*}$core -max 470 [get_ports {hdr_valid* hdr_data*}]
set_input_delay {*}$core -min 0 [get_ports {hdr_valid* hdr_data*}]
set_output_delay {*}$core -max 510 [get_ports hdr_ready*]
set_output_delay {*}$core -min 0 [get_ports hdr_ready*]

# decisions
set_output_delay {*}$core -max 510 [get_ports {dec_valid* dec_port* dec_group* dec_err*}]
set_output_delay {*}$core -min 0 [get_ports {dec_valid* dec_port* dec_group* dec_err*}]

# congestion, inner edge in and outer edge out
set_input_delay {*}$core -max 500 [get_ports cong_in*]
set_input_delay {*}$core -min 0 [get_ports cong_in*]
set_output_delay {*}$core -max 400 [get_ports cong_out*]
set_output_delay {*}$core -min 0 [get_ports cong_out*]

# configuration bus
set_input_delay {*}$core -max 500 [get_ports {cfg_valid cfg_write cfg_bcast cfg_addr* cfg_wdata*}]
set_input_delay {*}$core -min 0 [get_ports {cfg_valid cfg_write cfg_bcast cfg_addr* cfg_wdata*}]
set_output_delay {*}$core -max 400 [get_ports cfg_rdata*]
set_output_delay {*}$core -min 0 [get_ports cfg_rdata*]

# samples
set_output_delay {*}$core -max 400 [get_ports {smp_valid* smp_group*}]
set_output_delay {*}$core -min 0 [get_ports {smp_valid* smp_group*}]

# Chain outputs carry only scan data in this mode, but the path from each
# chain's last flop is real, so it gets the decisions' budget.
set_output_delay {*}$core -max 510 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
