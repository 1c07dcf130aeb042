# Engine timing ECO on the routed database
#
# Global route's repair sees one route, and the whole second route after it
# detours other long nets (run 26: -115.0 ps after its repair, -441.2 ps at
# the second route's parasitics, a BUFx2 of placement driving 56.5 fF to tile
# 7 with 983 ps of slew). Here the routed design is repaired once more at its
# extracted parasitics; only the nets whose pins were changed or moved get new
# guides, and every other net keeps the guides that its route followed.
#
# The repair reads the routed design's extracted parasitics. The global
# route's estimate from the stored guides gave no true view here: on run 27's
# routed database it missed routes to pins (EST-0026), read -289.8 ps where
# extraction reads -437.2 ps, and stopped the repair with RSZ-0074 (a route
# to 2 of a net's 3 pins). The routed slack after the ECO is reported from
# extraction at the final stage.

source flow/common/open.tcl
set_thread_count $::env(ROUTE_THREADS)

read_db $build/route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/reports/eco_route.spef

read_corner_views {SS FF}
read_built_sdc
source flow/lme_engine/scan_enable.tcl
source $kit_dir/setRC.tcl
dont_use_cells

source flow/lme_engine/grt_layers.tcl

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

# The repair sees the routed nets' extracted parasitics, and the placement's
# estimate on each net that it changes: every net is estimated first, and the
# extraction then takes the place of the estimate wherever it has the net.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $build/reports/eco_route.spef
}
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

# A net is touched where its pins changed, or where a cell on it was added,
# resized or moved. Every other net keeps its guides.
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
puts "eco: [llength $changed_insts] cells added, resized or moved; $touched nets get new guides"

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

# Run 27's ECO kept the untouched nets' wires here, and its detailed route
# counted 868,014 violations at 20% of its first iteration (36 GB) before it
# was stopped. Every net's wires are therefore taken off, and the router
# routes the whole design again along the guides. This has not been run yet.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $build/reports/eco_antenna.rpt

# Fill comes after, in the fill stage, once the ECO is in the chain to GDS
save_checkpoint eco
