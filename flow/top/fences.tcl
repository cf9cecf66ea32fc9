# Fences for logic that spans the partitions

# A cell whose nets run from the top region to a partition's west pins, or
# across the die, has its best place anywhere on that line, over the
# partitions. Global placement holds fixed blocks at the target density and
# cannot push cells out of a block's interior, so such cells stall it. The
# through-bus stages and the partitions' link registers get fences at
# the ends of their wires instead. The fences guide global placement only.

source [file join [file dirname [info script]] geometry.tcl]
set geometry [top_geometry]
set dbu [dict get $geometry dbu]
set block [ord::get_db_block]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set south_h [dict get $geometry south_h]
set north_h [dict get $geometry north_h]
set die_h [lindex [dict get $geometry die] 3]
set part_w [dict get $geometry part_w]
set halo $::env(MACRO_ROWS_HALO_X)

# Make a fence from boxes in um
proc top_fence { block name dbu args } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $args {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
      [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  }
  set group [odb::dbGroup_create $region $name]
  return $group
}

# Tell a port buffer by its kept port net
proc top_is_port_buffer { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net isDoNotTouch] } {
      return 1
    }
  }
  return 0
}

# Return the standard cells on a net, port buffers aside
proc top_net_cells { net } {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] eq "CORE" && ![top_is_port_buffer $inst] } {
      lappend cells $inst
    }
  }
  return $cells
}

# Fence each partition's channel, west of it. The first partition's lies
# along the top region's east edge.
set channel [dict get $geometry channel]
set channel_groups [dict create]
foreach place [dict get $geometry parts] {
  lassign $place part x y
  set name [string map {. _} channel_[$part getName]]
  set top_y [expr { $y + [dict get $geometry part_h] - $halo }]
  dict set channel_groups [$part getName] [top_fence $block $name $dbu [list [expr { $x - $channel + $halo }] \
    [expr { $y + $halo }] [expr { $x - $halo }] $top_y]]
}

# Fence the through-bus's stages at band height: stage 1 in the top
# region east of the DQ state RAMs, stage 2 in the east strip, and the
# wdb_out buffers in a column along the east edge. From the west edge to
# the east strip, the middle hop ran about 1,080 um, which one cycle does
# not reach at SS (run top-19, -488.2 ps), and from stage 1 it takes four
# segments. With stage 2 in the channel west of the last partition, the
# output hop missed by 119.0 ps while the middle hop had 263.5 ps to spare
# (run top-22). Once placed, stage 2 moves into a grid (repeaters.tcl).
# The wdb_in buffers sit at their pins as BUFx8 in SLVT and drive the
# input hop to stage 1. Left free, they went next to stage 1, and the
# port's own driver took 290 ps over the 250 um (run top-21b, global
# route).
set east_x [dict get $geometry east_x]
set north_bottom [expr { $die_h - $north_h }]
lassign [dict get $geometry stage1] stage1_x0 stage1_y0 stage1_x1 stage1_y1
set west [top_fence $block west_stage $dbu [list $stage1_x0 $stage1_y0 $stage1_x1 $stage1_y1]]
lassign [dict get $geometry band] band_bottom band_top
set east [top_fence $block east_stage $dbu [list [expr { $core_x1 - [dict get $geometry port_column] }] [expr { $band_bottom - 4.0 }] \
  $core_x1 [expr { min($band_top + 1.0, $die_h - $north_h - $halo) }]]]
set stage2 [top_fence $block stage_2 $dbu [dict get $geometry stage2]]
set ports [top_fence $block west_ports $dbu [list $core_x0 [expr { $band_bottom - 4.0 }] [expr { $core_x0 + 4.32 }] \
  [expr { $band_top + 1.0 }]]]
set input_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set counts [dict create west_stage 0 stage_2 0 east_stage 0 west_ports 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match wdb_* $name] } {
    continue
  }
  # Step through the port buffer to the stage register
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    set region [$buffer getRegion]
    if { $region ne "NULL" } {
      $region removeInst $buffer
    }
    if { [string match wdb_out* $name] } {
      $east addInst $buffer
      dict incr counts east_stage
    } else {
      $buffer swapMaster $input_buffer
      $ports addInst $buffer
      dict incr counts west_ports
    }
    foreach other [$buffer getITerms] {
      if { [$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL" || [$other getNet] eq [$bterm getNet] } {
        continue
      }
      foreach inst [top_net_cells [$other getNet]] {
        if { [string match wdb_in* $name] } {
          $west addInst $inst
          dict incr counts west_stage

          # Fence the inverter after the stage flop with it. Placed at the
          # top region's east edge, where its load pulled it, it left the
          # flop to drive about 300 um of wire.
          foreach output [$inst getITerms] {
            if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
              continue
            }
            foreach cell [top_net_cells [$output getNet]] {
              if { $cell ne $inst && [$cell getGroup] eq "NULL" && ![regexp {^(DFF|SDF)} [[$cell getMaster] getName]] } {
                $west addInst $cell
                dict incr counts west_stage
              }
            }
          }
          continue
        }
        $stage2 addInst $inst
        dict incr counts stage_2

        # The stage flop has QN alone, so an inverter stands between it and
        # the port buffer. Fence the flop with its inverter.
        if { [string match DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]] } {
          continue
        }
        foreach input [$inst getITerms] {
          if { ![$input isInputSignal] || [$input getNet] eq "NULL" } {
            continue
          }
          foreach driver [[$input getNet] getITerms] {
            set flop [$driver getInst]
            if { [$driver isOutputSignal] && [$flop getGroup] eq "NULL"
              && [regexp {^(DFF|SDF)} [[$flop getMaster] getName]] } {
              $stage2 addInst $flop
              dict incr counts stage_2
            }
          }
        }
      }
    }
  }
}

# Tell a flop by its master
proc top_is_flop { inst } {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Return the link register behind the gate on a partition input's net, the
# flop that drives the gate's inputs. Only a flop that shares its net with
# the gate alone counts, which leaves out the reset and the shared sources.
proc top_link_flops { gate pin_net } {
  set flops {}
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || $net eq $pin_net || [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { ![$iterm isInputSignal] } {
      continue
    }
    set cells [top_net_cells $net]
    if { [llength $cells] != 2 } {
      continue
    }
    foreach inst $cells {
      if { $inst ne $gate && [top_is_flop $inst] && [$inst getGroup] eq "NULL" } {
        lappend flops $inst
      }
    }
  }
  return $flops
}

# Put the link registers of each partition's inputs into the channel at its
# west pins, the first partition's into the east edge of the top region.
# Each is fenced with the inverter between it and the pin, so that its
# output does not cross the die.
foreach place [dict get $geometry parts] {
  lassign $place part x y
  set name [string map {. _} channel_[$part getName]]
  set group [dict get $channel_groups [$part getName]]
  dict set counts $name 0
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK" } {
      continue
    }

    # Leave the registers of the partition's outputs to the top region.
    # From the channel, the far partitions' returns crossed the die in the
    # next cycle into clock-gate enables and missed by 387 ps (run top-16).
    if { [$iterm isOutputSignal] } {
      continue
    }
    set cells [top_net_cells $net]
    set parts 0
    foreach other [$net getITerms] {
      if { [[[$other getInst] getMaster] getType] eq "BLOCK" } {
        incr parts
      }
    }
    if { $parts != 1 || [llength $cells] != 1 || [[lindex $cells 0] getGroup] ne "NULL" } {
      continue
    }
    set cell [lindex $cells 0]
    $group addInst $cell
    dict incr counts $name
    if { [top_is_flop $cell] } {
      continue
    }
    foreach flop [top_link_flops $cell $net] {
      $group addInst $flop
      dict incr counts $name
    }
  }
}

# Keep the top's own logic in the top region. Global placement starts every
# cell at the core's centre, which lies inside a partition.
set top_x1 [expr { [dict get $geometry top_w] - $channel }]
set ports_y0 [expr { $band_bottom - 4.0 - $halo }]
set ports_x1 [expr { $core_x0 + 4.32 + $halo }]
set group [top_fence $block top_region $dbu \
  [list $core_x0 $south_h $top_x1 $ports_y0] \
  [list $ports_x1 $ports_y0 $top_x1 [expr { $stage1_y0 - $halo }]] \
  [list $ports_x1 [expr { $stage1_y0 - $halo }] [expr { $stage1_x0 - $halo }] $north_bottom] \
  [list [expr { $stage1_x1 + $halo }] [expr { $stage1_y0 - $halo }] $top_x1 $north_bottom] \
  [list [expr { $stage1_x0 - $halo }] [expr { $stage1_y1 + $halo }] [expr { $stage1_x1 + $halo }] $north_bottom]]
dict set counts top_region 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" && [$inst getGroup] eq "NULL" && ![top_is_port_buffer $inst] } {
    $group addInst $inst
    dict incr counts top_region
  }
}
puts "Fenced cells: $counts"
