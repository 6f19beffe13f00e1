# CONNECTIVITY EDIT
# Connects the planned spare cells on a copy of a routed database, removes the wiring of every net that
# the edit touches, and writes the DEF for the patch router with the list of those nets.
source $::env(PATCH_PLAN)
read_db $::env(PATCH_BASE_DB)
set block [ord::get_db_block]

proc patch_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "patch: [$inst getName] has no output"
}

set touched {}
set added 0
foreach edit $patch_edits {
  lassign $edit spare inputs output loads
  set inst [$block findInst $spare]
  if {$inst eq "NULL" || ![string match spare_* $spare]} {
    error "patch: no spare cell $spare"
  }
  # Spares are dont_touch, so the mark is lifted for the edit and set again after it.
  $inst setDoNotTouch 0
  set out_iterm [output_iterm $inst]
  if {[$out_iterm getNet] ne "NULL"} {
    error "patch: spare $spare is already in use"
  }

  # Inputs leave their tie net
  foreach pair $inputs {
    lassign $pair pin name
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend touched [$old getName]
      set held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $held
    }
    set net [patch_net $block $name]
    $iterm connect $net
    lappend touched $name
  }

  # Output onto a new net
  set net [$block findNet $output]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $output]
    $net setSigType SIGNAL
    incr added
  }
  $out_iterm connect $net
  lappend touched $output

  # Loads move from the source net
  foreach load_entry $loads {
    lassign $load_entry load_name pin source
    set load [$block findInst $load_name]
    if {$load eq "NULL"} {
      error "patch: no load instance $load_name"
    }
    set iterm [$load findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getName] ne $source} {
      error "patch: $load_name/$pin is not on $source"
    }
    $iterm disconnect
    $iterm connect $net
    lappend touched $source
  }
  $inst setDoNotTouch 1
  puts [format "patch: %-24s %-16s -> %s" $spare [[$inst getMaster] getName] $output]
}

# Spare inputs left unconnected, or nets left without a driver, are faults of the plan.
foreach edit $patch_edits {
  set inst [$block findInst [lindex $edit 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "patch: [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# Nets routed again with the patch only to free the access to a moved load's pins
if {[info exists ::env(PATCH_EXTRA)]} {
  foreach name $::env(PATCH_EXTRA) {
    patch_net $block $name
    lappend touched $name
  }
}

set touched [lsort -unique $touched]
foreach name $touched {
  set net [patch_net $block $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1 && [llength [$net getBTerms]] == 0} {
    error "patch: net $name has $drivers drivers"
  }
}

set handle [open $::env(PATCH_TOUCHED) w]
puts $handle [join $touched "\n"]
close $handle
write_def $::env(PATCH_EDIT_DEF)
puts "patch: [llength $patch_edits] spare cells connected, $added nets added, [llength $touched] nets touched"
