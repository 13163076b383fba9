# Antenna repair at the SRAM inputs on the routed block
# The router's antenna checker reads an SRAM input's gate area from the SRAM abstract but leaves out
# the SRAM's own metal behind the pin, which the abstract gives as the pin's cumulative ratio
# (ANTENNAMAXAREACAR, up to 70.2 against the limit of 200 in the two abstracts). The strict check of
# the GDS (scripts/antenna_strict.sh) counts that metal, so a net that the router's checker reads
# below 200 can break the limit there: the routed block of trial TA held u_beam_table's A_ADDR[0] at
# 188.35 on Metal3 by the router's checker and 233.9 by the strict check, its diode joined only
# through Metal4. This stage adds the pin's own ratio to the router checker's cumulative ratio on
# each metal layer, for every SRAM input, and gives each pin over 95% of the layer's limit a buffer
# beside it that drives that pin alone, so that the pin's net is a few microns of wire with a driver
# that joins it low. The pin's old net ends at the buffer's input, a standard-cell gate that the
# router's checker reads in full. The changed nets are then routed again as a repair round's touched
# nets (flow/round.tcl); their detailed routing, with the router's own antenna repair, is the next
# stage (flow/round_route.tcl with ROUND=antenna_eco). Clock pins get no buffer; one over the limit
# is reported and left. The stage adds no diodes at the SRAM pins (flow/diodes.tcl): the buffer
# joins its pin's net low, and each diode added here would put one more net into the routing.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/round.tcl
open_round reroute_route antenna_eco
record_design

# Each SRAM input's own cumulative ratio, the largest over its layers, by master and pin
proc sram_own_ratios {} {
  global sram_dir sram_names
  set ratios [dict create]
  foreach name $sram_names {
    set lef [open $sram_dir/lef/$name.lef r]
    set pin ""
    while {[gets $lef line] >= 0} {
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        dict set ratios $name $pin 0.0
      } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {ANTENNAMAXAREACAR\s+([0-9.]+)\s+LAYER} $line -> value]} {
        if {$value > [dict get $ratios $name $pin]} {
          dict set ratios $name $pin $value
        }
      }
    }
    close $lef
  }
  return $ratios
}

# The router checker's cumulative ratio and its limit on each metal layer, for one pin of a net,
# as a list of layer, ratio and limit
proc pin_ratios {net_name pin_name} {
  tee -quiet -variable ::antenna_text [list check_antennas -net $net_name -verbose]
  set result {}
  set inside 0
  set layer ""
  set ratio ""
  foreach line [split $::antenna_text \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      set inside [expr {$pin eq $pin_name}]
    } elseif {!$inside} {
      continue
    } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
      set ratio ""
    } elseif {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
      set ratio $value
    } elseif {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit]} {
      if {[string match Metal* $layer] && $ratio ne ""} {
        lappend result $layer $ratio $limit
      }
      set ratio ""
    }
  }
  if {$result eq {}} {
    error "the router's checker gave no cumulative ratio for $pin_name on $net_name"
  }
  return $result
}

# Every SRAM input whose ratio with the SRAM's own metal is over the share of the limit, as a list
# of iterm, layer, ratio with the own metal, and limit
proc sram_pins_over {share} {
  set own [sram_own_ratios]
  set over {}
  set checked 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      incr checked
      foreach {layer ratio limit} [pin_ratios [$net getName] "[$inst getName]/$pin"] {
        set total [expr {$ratio + [dict get $own $master $pin]}]
        if {$limit > 0 && $total > $share * $limit} {
          lappend over $iterm $layer $total $limit
          break
        }
      }
    }
  }
  puts "SRAM inputs checked: $checked, over [expr {round($share * 100)}]% of a limit: [expr {[llength $over] / 4}]"
  foreach {iterm layer total limit} $over {
    puts [format "  %s/%s on %s: %.2f with the SRAM's own metal, against %.0f" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $layer $total $limit]
  }
  return $over
}

# A buffer beside each pin over, 12 um outside the SRAM edge at the pin, driving that pin alone
proc buffer_sram_pins {over} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set index 0
  set buffered 0
  set clocks 0
  foreach {iterm layer total limit} $over {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    if {[$old getSigType] eq "CLOCK" || [string match *_CLK [[$iterm getMTerm] getName]]} {
      puts "  clock pin [$inst getName]/[[$iterm getMTerm] getName] left over the limit"
      incr clocks
      continue
    }
    while {[$::block findInst "antenna_buffer_$index"] ne "NULL" || [$::block findNet "antenna_net_$index"] ne "NULL"} {
      incr index
    }
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] found x y
    set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - [dbu 12] : [$box yMax] + [dbu 12]}]
    set buffer [odb::dbInst_create $::block $master "antenna_buffer_$index"]
    set net [odb::dbNet_create $::block "antenna_net_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $old
    [$buffer findITerm X] connect $net
    incr buffered
  }
  puts "Buffers added at SRAM inputs: $buffered; clock pins left: $clocks"
  return $clocks
}

set over [sram_pins_over 0.95]
buffer_sram_pins $over
legalize_changed
route_touched_nets antenna_eco
save_stage antenna_eco
