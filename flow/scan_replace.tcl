source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

set replaced 0
foreach pair $scan_map {
  lassign $pair plain scan
  set plain_master [$db findMaster $plain]
  set scan_master [$db findMaster $scan]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $plain_master} continue
    # The scan flop has two more pins, so the instance is made anew under the
    # same name and takes over the connections pin by pin.
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr replaced
  }
}

set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm SCE] eq "NULL" && ![$master isBlock]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
puts "replaced $replaced flops with scan flops"
if {[llength $left]} {
  puts [join $left \n]
  error "[llength $left] registers have no scan equivalent"
}

save_stage 2_scan
