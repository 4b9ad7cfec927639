# Cut down from the sign-off folder of the released layout: the clock paths from clk_core
# to the registers u_canceller.stage_code[0]$_DFF_P_ and u_core_reset.first_stage$_DFF_P_,
# the first cell on clk_cfg and on clk_bus,
# with the same instances' rows in power/instances.tsv and report.json's power_mw set to their sum.
# The activity of the clock gate u_canceller.u_stage_gate.u_cell is left out.
set "::so::activity(clk_core)" {2.30415e+08 0.499999}
set "::so::activity(clk_cfg)" {1.15208e+08 0.499999}
set "::so::activity(clk_bus)" {1.92012e+08 0.499999}
set "::so::activity(u_canceller.stage_code\[0\]\$_DFF_P_.Q)" {11617 0.00824689}
set "::so::activity(u_core_reset.first_stage\$_DFF_P_.Q)" {829.784 0.999955}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
