source [file join [file dirname [info script]] settings.tcl]

set database $::env(HANDOFF_DB)
set list_file $::env(SPARE_LIST)
if {![file readable $database]} {
  error "missing input $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set masters [dict create tie [lindex $spare_tie_cell 0]]
foreach entry $spare_kinds {
  dict set masters [lindex $entry 0] [lindex $entry 1]
}

# Spares that a metal-only patch has connected, one instance name a line
set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set used_file $::env(SPARE_USED)
  if {![file readable $used_file]} {
    error "missing input $used_file"
  }
  set stream [open $used_file]
  foreach line [split [read $stream] \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {![regexp {^spare_g[0-9]{2}_[0-9]{2}_(.+)_[0-9]+$} $name -> kind] || $kind eq "tie"
        || ![dict exists $masters $kind] || [$block findInst $name] eq "NULL"} {
      error "$used_file names no spare gate of $database: $line"
    }
    dict set used $name 1
  }
  close $stream
}

# DEF names of the orientations
set orients {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [dict exists $used $name]} continue
  if {![regexp {^spare_g[0-9]{2}_[0-9]{2}_(.+)_[0-9]+$} $name -> kind] || ![dict exists $masters $kind]} {
    error "$name is not named spare_<group>_<kind>_<n> with a kind of the settings"
  }
  lassign [$inst getLocation] x y
  lappend rows [format "%s,%s,%s,%.3f,%.3f,%s" $name $kind [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $orients [$inst getOrient]]]
}
if {![llength $rows]} {
  error "no spare cells in $database"
}

set stream [open $list_file w]
puts $stream "instance,kind,master,x_um,y_um,orientation"
puts $stream [join [lsort $rows] \n]
close $stream
puts "[llength $rows] spare cells in $list_file, [dict size $used] used ones left out"
