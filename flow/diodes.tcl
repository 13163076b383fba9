# Antenna diodes at the SRAMs' pins
#
# An SRAM's own wire behind an input pin takes up to 41% of the metal limit, and an SRAM output's
# driver joins its net only through the SRAM's own metal. The router's antenna checker passes
# nets on SRAM pins that the strict check of the GDS, which sees the SRAMs' metal and gates and
# counts a diode or driver only from the metal that joins it (scripts/antenna_strict.sh), finds
# over the limit. Every SRAM input therefore gets a diode beside its pin, and every cell input that
# an SRAM output drives gets a diode beside that cell.
#
# protect_sram_pins adds only the diodes that are missing, so each stage that changes the
# netlist calls it before its legalization: a net that a repair splits keeps a diode on the side
# of the SRAM pin. A diode counts as beside an SRAM input when it stands within 20 um of the spot
# 12 um outside the SRAM edge at the pin, and as beside a cell input when it stands within 10 um
# of that pin. The new diodes are PLACED at those spots for the caller's legalization to move to
# free sites. Returns the number of diodes added.
proc protect_sram_pins {prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set input_reach [dbu 20]
  set sink_reach [dbu 10]
  set added_inputs 0
  set added_sinks 0
  set index 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set y [expr {$y < $middle ? [$box yMin] - [dbu 12] : [$box yMax] + [dbu 12]}]
        if {![sram_diode_near $net $x $y $input_reach]} {
          sram_diode_add $block $master $net $x $y $prefix index
          incr added_inputs
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set sink_master [[$sink getInst] getMaster]
          if {[$sink_master isBlock] || [$sink_master getName] eq "sg13g2_antennanp"} continue
          if {![$sink isInputSignal]} continue
          lassign [$sink getAvgXY] found x y
          if {![sram_diode_near $net $x $y $sink_reach]} {
            sram_diode_add $block $master $net $x $y $prefix index
            incr added_sinks
          }
        }
      }
    }
  }
  puts "Antenna diodes added: $added_inputs at SRAM inputs, $added_sinks at cell inputs on SRAM outputs"
  return [expr {$added_inputs + $added_sinks}]
}

# Whether a diode on the net stands within reach (Manhattan distance) of the point
proc sram_diode_near {net x y reach} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
    set location [[$iterm getInst] getLocation]
    if {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc sram_diode_add {block master net x y prefix index_name} {
  upvar $index_name index
  while {[$block findInst "${prefix}_$index"] ne "NULL"} {
    incr index
  }
  set diode [odb::dbInst_create $block $master "${prefix}_$index"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr index
}
