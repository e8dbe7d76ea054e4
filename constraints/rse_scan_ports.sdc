# Scan chain ports, sourced by each mode after the port budgets

# Chains 0 to 14 shift on core_clk and chain 15 on reg_clk. A fifth of the
# period is given to the tester on each side.
set core_scan_budget [expr {0.2 * $core_period}]
set register_scan_budget [expr {0.2 * $register_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

set_input_delay {*}$register_outside -max $register_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_outside -max $register_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[15]}]
