# Top fill, final database and timing

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl
set start [stage_clock]

define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(PARTITION_DIR)/pdaf_part_slow.lib] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(PARTITION_DIR)/pdaf_part_fast.lib] {
  read_liberty -corner fast $lib
}
read_db [build_path 5_3_eco_linked.odb]

# The threshold swaps that the first session listed (top_final_swaps.tcl),
# made on the routed wires
set swaps [open [build_path final_swaps.txt]]
set count 0
foreach line [split [read $swaps] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  # Names may hold backslashes, so split at the last space, not as a list
  set cut [string last " " $line]
  set name [string range $line 0 [expr {$cut - 1}]]
  set master [string range $line [expr {$cut + 1}] end]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    error "$name could not take $master"
  }
  incr count
}
close $swaps
puts "$count threshold swaps made on the routed wires"

# The grid's rails on the die's bottom and top edges lie half outside the
# die, and the grid builder puts no via on them: where the spine's rows
# reach the bottom edge beside the notch, sign-off found 261 pins and shapes
# on VSS cut off (run signoff-top-1), all of them the edge rails, their end
# caps and fill. Those row pieces hold no logic, so the unfed rails come off
# with every cell on them. A logic cell on such a rail stops the stage.
proc clear_unfed_edge_rails {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set edges [list [$die yMin] [$die yMax]]
  set spans {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set fed {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          if {$y in $edges} {
            lappend fed $x $y
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni {M1 M2}} {
          continue
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y ni $edges} {
          continue
        }
        set reached 0
        foreach {x vy} $fed {
          if {$vy == $y && $x >= [$box xMin] && $x <= [$box xMax]} {
            set reached 1
            break
          }
        }
        if {!$reached} {
          lappend spans [list $name [$box xMin] [$box xMax] $y]
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  set cells 0
  foreach span $spans {
    lassign $span name x0 x1 y
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || ([$box yMin] != $y && [$box yMax] != $y)} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(FILLER|TAPCELL|DECAP)} $master] && ![string match PHY_EDGE* [$inst getName]]} {
        error "logic cell [$inst getName] ($master) sits on an unfed $name rail at y [expr {$y / 1000.0}] um"
      }
      odb::dbInst_destroy $inst
      incr cells
    }
    puts [format "Unfed %s rail at y %.3f um from x %.3f to %.3f um removed" $name \
      [expr {$y / 1000.0}] [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}]]
  }
  puts "[llength $spans] unfed edge rail shapes and $cells cells on them removed"
}

# Fill every gap in the rows with plain fillers of each threshold voltage,
# since a row takes only its own. Decap cells placed after routing can
# break spacing to the wires.
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
clear_unfed_edge_rails
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "the top has unrouted nets"
}

# Write the views before extraction, which drops the router's patches
write_stage 6_final.odb
write_def [build_path 6_final.def]
write_verilog [build_path 6_final.v]

# Give M8 and M9 the extraction rules' resistance before the reports. The
# platform leaves them at zero, which stops any supply analysis of the
# session (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Extract the wires and read them at each corner, since a single read
# annotates one corner alone
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [build_path 6_final.spef]
read_spef -corner slow [build_path 6_final.spef]
read_spef -corner fast [build_path 6_final.spef]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Report timing of the routed top at both corners. Note that axil_clk's
# figures mix the corners here; the clock report reads each corner alone.
sta::redirect_file_begin [build_path final_timing.txt]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
sta::redirect_file_end
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

report_design_area
report_stage_time "final views" $start
