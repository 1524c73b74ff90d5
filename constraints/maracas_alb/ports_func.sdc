# Block port budgets, functional mode
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ahb [at_mean_arrival hclk]

# headers, south edge
set_input_delay {*}$core -max 405 [get_ports {hdr_valid* hdr_data*}]
set_input_delay {*}$core -min 0 [get_ports {hdr_valid* hdr_data*}]
set_output_delay {*}$core -max 450 [get_ports hdr_ready*]
set_output_delay {*}$core -min 0 [get_ports hdr_ready*]

# decisions, south edge
set_output_delay {*}$core -max 450 [get_ports {dec_valid* dec_port* dec_group* dec_err*}]
set_output_delay {*}$core -min 0 [get_ports {dec_valid* dec_port* dec_group* dec_err*}]

# occupancy, north edge over the spine
set_input_delay {*}$core -max 495 [get_ports occ_data*]
set_input_delay {*}$core -min 0 [get_ports occ_data*]

# AHB-Lite register port and its reset, west edge
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$ahb -max 1000 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 1000 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# core reset, bounded in the crossings
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Chain outputs carry only scan data in this mode, but the path from each
# chain's last flop is real, so it gets the decisions' budget.
set_output_delay {*}$core -max 450 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
