# Antenna diodes at the pins of macros and hardened partitions
#
# check_antennas judges a net from the views it reads, and two kinds of
# view hide area behind a pin:
# - OpenROAD's abstract of the partition carries no antenna data, so a top
#   wire into a partition input is judged without the gates behind it, and
#   a top wire from a partition output without the driver's diffusion;
# - an SRAM input's own wire inside the macro takes up to 41% of the kit's
#   ratio of 200 (ANTENNAMAXAREACAR in its LEF), which repair_antennas does
#   not fully allow for.
# In the GDS a diode protects a gate only from the metal layer that joins
# them. So each macro or partition input gets a diode placed beside its pin,
# and each gate that a partition output drives a diode beside the gate,
# where the router joins them on the lowest layers.
#
# diodes::cover adds the diodes that are missing and places them beside
# their pins; the caller legalizes them (detailed_placement). It can be run
# again after any repair that splits a net: a pin whose net already holds a
# diode within diodes::reach of it is left as it is.

namespace eval diodes {
  variable master_name sg13g2_antennanp
  # A diode of the pin's net whose centre lies within this distance of the
  # pin covers it (um). Legalization moves a diode out of a macro's halo of
  # 10 um and past the cells in front of the pins.
  variable reach 40.0
}

# Centre of an instance, in DBU
proc diodes::centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Whether a diode on the net lies within reach of the point
proc diodes::covered { net x y } {
  variable master_name
  variable reach
  set limit [ord::microns_to_dbu $reach]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    lassign [centre $inst] diode_x diode_y
    if { hypot($diode_x - $x, $diode_y - $y) <= $limit } {
      return 1
    }
  }
  return 0
}

# The point just outside the instance's outline nearest to the pin, where a
# cell can stand beside it
proc diodes::outside { inst x y } {
  set box [$inst getBBox]
  set gap [ord::microns_to_dbu 1.0]
  set distances [list \
    [list west [expr { $x - [$box xMin] }]] \
    [list east [expr { [$box xMax] - $x }]] \
    [list south [expr { $y - [$box yMin] }]] \
    [list north [expr { [$box yMax] - $y }]]]
  set side [lindex [lsort -real -index 1 $distances] 0 0]
  switch $side {
    west { return [list [expr { [$box xMin] - $gap }] $y] }
    east { return [list [expr { [$box xMax] + $gap }] $y] }
    south { return [list $x [expr { [$box yMin] - $gap }]] }
    north { return [list $x [expr { [$box yMax] + $gap }]] }
  }
}

proc diodes::add { net x y } {
  variable master_name
  variable count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  while { [$block findInst "pin_diode_$count"] ne "NULL" } {
    incr count
  }
  set diode [odb::dbInst_create $block $master "pin_diode_$count"]
  [$diode findITerm A] connect $net
  # Keep the cell inside the core; legalization finds its site.
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2)) }]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

# Add the missing diodes. Every input of a block instance (SRAM or
# partition) gets one beside its pin; every gate that an output of an
# instance of a master in driver_masters drives gets one beside the gate.
# Returns the number added.
proc diodes::cover { driver_masters } {
  variable master_name
  variable count 0
  set block [ord::get_db_block]
  set inputs 0
  set loads 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set drives [expr { [$master getName] in $driver_masters }]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        if { !$found } {
          utl::error FLW 950 "No shape for pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        lassign [outside $inst $x $y] x y
        if { ![covered $net $x $y] } {
          add $net $x $y
          incr inputs
        }
      } elseif { [$iterm isOutputSignal] && $drives } {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          set load_master [$load_inst getMaster]
          if { ![$load isInputSignal] || [$load_master isBlock] || [$load_master getName] eq $master_name } {
            continue
          }
          lassign [centre $load_inst] x y
          if { ![covered $net $x $y] } {
            add $net $x $y
            incr loads
          }
        }
      }
    }
  }
  puts "Pin diodes added: $inputs beside macro and partition inputs, $loads beside gates that partitions drive"
  return [expr { $inputs + $loads }]
}

# Repair antennas on the routed layout and route again until check_antennas
# passes. A diode that repair_antennas places beside a gate can be joined to
# it above the layer that breaks the rule (the router reached one through
# Metal3 to a gate on a long Metal2 wire), and the rule then still fails
# after the route; the next pass adds another diode. The partition's repair
# stage has needed five passes. A layout that still fails after eight stops
# the flow.
proc diodes::repair_routed { drc_report route_args } {
  set pass 0
  while { [check_antennas] } {
    incr pass
    if { $pass > 8 } {
      utl::error FLW 951 "check_antennas still fails after eight repairs"
    }
    repair_antennas
    detailed_route -output_drc $drc_report {*}$route_args
  }
  puts "Antenna repair passes on the routed layout: $pass"
}
