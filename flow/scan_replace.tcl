# Scan flop replacement
source [file dirname [info script]]/load.tcl
open_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Pair each flop with its scan flop
# The swap is done on the database before the power grid, since scan_replace crashes on IHP
# once the grid exists.
set scan_masters {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Hold every scan input on its own output until the chains are stitched
# SCE follows scan_en, and SCD takes the flop's own Q, so that shift keeps the state.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_masters $master]} continue
  set output [[$inst findITerm Q] getNet]
  set name [$inst getName]
  set location [$inst getLocation]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $master]] $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect $output
  incr swapped
}
puts "Replaced $swapped flops by scan flops"

# Check that no plain flop is left
foreach inst [$block getInsts] {
  if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
    error "plain flop [$inst getName] left"
  }
}

save_stage scan
