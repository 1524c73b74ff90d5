# Block port budgets, scan shift mode
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ahb [at_mean_arrival hclk]

# chains 0 to 18 shift on the core clock, chain 19 on the AHB clock
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_chain_inputs "scan_in\[$chain\]"
  lappend core_chain_outputs "scan_out\[$chain\]"
}

# tester budget on the core side
set core_inputs [get_ports [concat {rst_n scan_en hdr_valid* hdr_data* occ_data*} $core_chain_inputs]]
set core_outputs [get_ports [concat {hdr_ready* dec_valid* dec_port* dec_group* dec_err*} $core_chain_outputs]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# tester budget on the AHB side
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[19]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out[19]}]
set_input_delay {*}$ahb -max 4000 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 4000 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs
