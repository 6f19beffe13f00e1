set "::so::activity(clk)" {2.72183e+08 0.5}
set "::so::activity(enable)" {453205 0.0016615}
set "::so::activity(d)" {6.81383e+07 0.49899}
set "::so::activity(clkbuf_0_clk.A)" {2.72183e+08 0.5}
set "::so::activity(clkbuf_0_clk.X)" {2.72183e+08 0.5}
set "::so::activity(u_lane1.g_ptr\[0\].u_gate.u_cell.CLK)" {2.72183e+08 0.5}
set "::so::activity(u_lane1.g_ptr\[0\].u_gate.u_cell.GATE)" {453205 0.0016615}
set "::so::activity(u_lane1.g_ptr\[0\].u_gate.u_cell.GCLK)" {452233 0.000830742}
set "::so::activity(u_lane1.g_ptr\[0\].u_gate.u_cell.SCE)" {0 0}
set "::so::activity(u_lane1.g_ptr\[0\].read\$_DFFE_PP0P_.CLK)" {452233 0.000830742}
set "::so::activity(u_lane1.g_ptr\[0\].read\$_DFFE_PP0P_.D)" {6.81383e+07 0.49899}
set "::so::activity(u_lane1.g_ptr\[0\].read\$_DFFE_PP0P_.Q)" {112953 0.49813}
set "::so::activity(u_drop.data\$_DFF_PP0_.CLK)" {2.72183e+08 0.5}
set "::so::activity(u_drop.data\$_DFF_PP0_.D)" {112953 0.49813}
set "::so::activity(u_drop.data\$_DFF_PP0_.Q)" {112953 0.49813}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
