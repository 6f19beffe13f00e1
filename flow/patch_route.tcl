set work_dir $::env(PATCH_WORK)
set top_layer $::env(PATCH_TOP_LAYER)
set bottom_layer Metal1
set_thread_count $::env(PATCH_THREADS)

foreach lef $::env(PATCH_LEFS) {
  read_lef $lef
}
set handle [open $::env(PATCH_TOUCHED)]
set touched_names [lsearch -all -inline -not [lmap name [split [read $handle] \n] {string trim $name}] {}]
close $handle

# READ BACK
# The patched DEF in a session of its own: wiring and rule checks over the
# whole design, and the antenna check of each touched net.
if {$::env(PATCH_STEP) eq "readback"} {
  read_def $::env(PATCH_OUT_DEF)
  set block [ord::get_db_block]
  set results [open $work_dir/readback.rpt w]
  puts $results "wiring_faults [check_wiring -verbose]"
  detailed_route -check_only -output_drc $work_dir/readback_drc.rpt
  set handle [open $work_dir/readback_drc.rpt]
  puts $results "drc_violations [regexp -all {violation type} [read $handle]]"
  close $handle
  foreach name $touched_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set count [check_antennas -net $name -report_file $work_dir/antenna_[$net getId].rpt]
    puts $results "antenna $count $name"
  }
  close $results
  exit
}

read_def $::env(PATCH_EDIT_DEF)
set block [ord::get_db_block]
set results [open $work_dir/router.rpt w]

# TOUCHED NETS
# A net that the edit removed is left out here.
set touched [dict create]
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $results "removed $name"
    continue
  }
  if {[$net isSpecial]} {
    error "touched net $name is a special net"
  }
  if {[$net getWire] ne "NULL"} {
    error "touched net $name still has wiring"
  }
  dict set touched $name $net
}
puts "touched nets: [dict size $touched]"

# CLOCK SPACING
# A special net keeps no non-default rule, so the router would space new
# wires from a clock trunk at the layer's own minimum. Each segment drawn
# under the rule gets an obstruction around it, as wide as the rule's spacing
# exceeds that minimum. Tapered segments at the pins keep the default rule,
# and layers above the top routing layer need none.
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set halos 0
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $path]} {
    set ruled [expr {[$path cget -rule] ne "NULL"}]
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {!$ruled || [$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} continue
      set halo [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
      if {$halo <= 0} continue
      odb::dbObstruction_create $block $layer [expr {[$shape xMin] - $halo}] [expr {[$shape yMin] - $halo}] \
        [expr {[$shape xMax] + $halo}] [expr {[$shape yMax] + $halo}]
      incr halos
    }
  }
}
puts "clock spacing obstructions: $halos"

# HELD NETS
# Every other net becomes a special net and its wire shapes special boxes of
# the same size, which the router keeps and routes around. The shape iterator
# gives each segment with its width and end extensions (the rule's width under
# a non-default rule) and each RECT patch, as drawn.
set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_nets {}
set held_wires 0
set held_patches 0
set held_vias 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shape_itr begin $wire
    while {[$shape_itr next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
        incr held_vias
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        if {[$shape_itr isPatch]} {
          incr held_patches
        } else {
          incr held_wires
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
}
set held [llength $held_nets]
puts "held nets: $held, $held_wires segments, $held_patches patches, $held_vias vias"
puts $results "held_nets $held"
puts $results "held_segments $held_wires"
puts $results "held_patches $held_patches"
puts $results "held_vias $held_vias"
puts $results "clock_spacing_obstructions $halos"

# ROUTE
# Antennas are mended with metal alone, since a diode would be a new cell.
set start [clock seconds]
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
global_route
# A patch whose faults outlast the router's first passes will not converge, so it stops there and reports them.
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -no_timing -bridge_antennas \
  -droute_end_iter $::env(PATCH_END_ITER) -output_drc $work_dir/router_drc.rpt -verbose 1
# Long new wires to small gates can still break the antenna rule. Bridges on the detailed routes mend
# them, and the router then clears what the bridges disturb.
for {set round 1} {$round <= $::env(PATCH_ANTENNA_ROUNDS) && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -jumper_only
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -no_timing -bridge_antennas \
    -droute_end_iter $::env(PATCH_END_ITER) -output_drc $work_dir/router_drc.rpt -verbose 1
}
set elapsed [expr {[clock seconds] - $start}]
set handle [open $work_dir/router_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
puts "router violations: $violations"
puts $results "route_seconds $elapsed"
puts $results "router_violations $violations"

# HELD SHAPES AFTER ROUTING
# Every box of every held net is written out, for the comparison with the
# wiring of the edited DEF. The boxes are then dropped, because a DEF path
# can't give a patch that is odd in both directions, and only the touched
# nets are taken from this DEF.
set handle [open $work_dir/held_shapes.txt w]
foreach net $held_nets {
  if {[llength [$net getSWires]] == 0} continue
  puts $handle "net [$net getName]"
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        puts $handle "via [$via getName] [$box getViaXY]"
      } else {
        puts $handle "rect [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  $net destroySWires
}
close $handle
close $results

write_def $work_dir/routed.def
