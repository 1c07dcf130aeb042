# Engine timing ECO on the routed database, then fill
#
# Global route's repair sees one route, and the whole second route after it
# detours other long nets (run 26: -115.0 ps after its repair, -441.2 ps at
# the second route's parasitics, a BUFx2 of placement driving 56.5 fF to tile
# 7 with 983 ps of slew). Here the routed design is repaired once more, and
# only the nets whose pins were changed or moved lose their wires: every
# other net keeps its detailed route, so the repair's view of it stays true.
#
# The repair reads the global route's parasitics of the stored guides, which
# the detailed route followed; on run 26's global route that view read the
# same -441.2 ps as the stage that wrote the guides. The routed slack is
# reported from extraction at the final stage.

source flow/common/open.tcl
set_thread_count $::env(ROUTE_THREADS)

read_db $build/route.odb
read_corner_views {SS FF}
read_built_sdc
source flow/lme_engine/scan_enable.tcl
source $kit_dir/setRC.tcl
dont_use_cells

# The global route's layers and adjustments, as in the global route stage
set_routing_layers -signal M2-M8 -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M8 1.0
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.15

set block [ord::get_db_block]

# Each instance's master, place and orientation, and each net's pins, so
# that the nets that the repair touches can be found after it
proc inst_key {inst} {
  set loc [$inst getLocation]
  return "[[$inst getMaster] getName] [lindex $loc 0] [lindex $loc 1] [$inst getOrient]"
}
proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_inst [dict create]
set before_status [dict create]
foreach inst [$block getInsts] {
  dict set before_inst [$inst getName] [inst_key $inst]
  dict set before_status [$inst getName] [$inst getPlacementStatus]
}
set before_net [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_net [$net getName] [net_key $net]
  }
}

estimate_parasitics -global_routing
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -sequence $::env(REPAIR_MOVES)
repair_hold

# Only new and changed cells move in legalisation
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_inst $name] && [dict get $before_inst $name] eq [inst_key $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed_insts $name
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_status $name]} {
    $inst setPlacementStatus [dict get $before_status $name]
  }
}
check_placement -verbose

# A net loses its wires where its pins changed, or where a cell on it was
# added, resized or moved. Every other net keeps its wires and its guides.
set kept_guides [dict create]
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_key $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set iname [$inst getName]
      if {![dict exists $before_inst $iname] || [dict get $before_inst $iname] ne [inst_key $inst]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    incr touched
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  } else {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set kept_guides $name $guides
  }
}
puts "eco: [llength $changed_insts] cells added, resized or moved; $touched nets to route again"

# The touched nets get their guides from a whole new global route, with the
# global route stage's rounds and overflow check; every other net then gets
# its own guides back, which its wires follow. The router's incremental mode
# would reroute the touched nets alone, but probes of this stage on run 26's
# global route stopped in it twice with GRT-0183 (heap underflow in 3D maze
# routing): once during hold repair, on a net that the setup repair had made,
# and once on a port net in the part-row of global route cells at the top
# edge, also with the clock nets' non-default rules taken off.
pin_access
set congestion_report $build/reports/congestion_eco.rpt
file delete $congestion_report
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $congestion_report
if {[file exists $congestion_report]} {
  error "global route of the ECO left overflow, listed in $congestion_report"
}
# No slack is reported at this route: it detours nets that keep their old
# routes (a probe on run 26's global route read -326.5 ps here). The final
# stage reports the routed slack from extraction.
set restored 0
dict for {name guides} $kept_guides {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $to_term
    incr restored
  }
}
puts "eco: $restored guides of [dict size $kept_guides] untouched nets restored"

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $build/reports/eco_antenna.rpt

# Filler cells in every gap of every row, as the tile's fill stage places them
set fillers {}
foreach vt {L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

save_checkpoint eco
