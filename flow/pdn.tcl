source [file join [file dirname [info script]] common.tcl]

open_stage 2_scan
set block [ord::get_db_block]

# SUPPLY NETS
foreach supply $supply_pins {
  lassign $supply net patterns
  set kind [expr {$net eq "VDD" ? "-power" : "-ground"}]
  foreach pattern $patterns {
    add_global_connection -net $net -pin_pattern $pattern $kind
  }
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE -pins $core_strap_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $core_strap_layer -width $core_strap_width \
  -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_connect -grid core_grid -layers [list Metal1 $core_strap_layer]

# MACRO GRID
define_pdn_grid -name macro_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid macro_grid -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid macro_grid -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid macro_grid -layers [list $macro_strap_layer $core_strap_layer]

pdngen

# SUPPLY CHECKS
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  puts [join [lrange $open_pins 0 19] \n]
  error "[llength $open_pins] supply pins are not on their supply net"
}

save_stage 3_pdn
