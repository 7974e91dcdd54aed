# Functional mode

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 2222 [get_ports hclk]

# Scan off
# Scan is held off in the functional mode. The flow sets ::scan_ports_free to leave the
# scan controls free, so that the shift paths through SI are timed at the functional rate
# and get hold repair as well.
if {![info exists ::scan_ports_free] || !$::scan_ports_free} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source [file join [file dirname [file normalize [info script]]] common.sdc]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ahb_clock [at_mean_arrival hclk]

# West request
set request_in [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_clock -max 444 $request_in
set_input_delay {*}$core_clock -min 0 $request_in
set_output_delay {*}$core_clock -max 500 [get_ports req_ready]
set_output_delay {*}$core_clock -min 0 [get_ports req_ready]

# East response, multicast, acknowledgment and completion
set east_in [get_ports {inv_ready ack_valid ack_data[*] cmp_ready}]
set east_out [get_ports {rsp_valid rsp_data[*] inv_valid inv_data[*] cmp_valid cmp_data[*]}]
set_input_delay {*}$core_clock -max 556 $east_in
set_input_delay {*}$core_clock -min 0 $east_in
set_output_delay {*}$core_clock -max 500 $east_out
set_output_delay {*}$core_clock -min 0 $east_out

# North AHB-Lite
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$ahb_clock -max 1111 $ahb_in
set_input_delay {*}$ahb_clock -min 0 $ahb_in
set_output_delay {*}$ahb_clock -max 1111 $ahb_out
set_output_delay {*}$ahb_clock -min 0 $ahb_out

# South scan chains, 0 to 14 on clk and 15 on hclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 444 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 500 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ahb_clock -max 444 [get_ports {scan_in[15]}]
set_input_delay {*}$ahb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb_clock -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$ahb_clock -min 0 [get_ports {scan_out[15]}]

# South scan controls, where the flow leaves them free
# scan_en and test_mode change only between shift and capture, which run at the 100 MHz
# shift rate, so they are bounded to one shift cycle from the pin and have no hold check.
if {[info exists ::scan_ports_free] && $::scan_ports_free} {
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}
