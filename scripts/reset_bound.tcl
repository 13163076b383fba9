# Fabric reset into the bridge's core side
#
# [ODB=build/final/bpt.odb] [SPEF=...] [SDC=constraints/bpt_func.sdc] openroad -no_init -exit scripts/reset_bound.tcl
# A fabric reset that clears part of the request bundle just before a core edge must reach the
# first stage of the core side's copy of the fabric reset before the next core edge, with time
# left for that stage to settle, or the write check acts on a partly cleared write. The check
# reads the bound that the constraints put on that path and the path's arrival at the slow corner.

if {![info exists ::env(NUM_CORES)]} {
  set ::env(NUM_CORES) 2
}
source [file dirname [file normalize [info script]]]/../flow/load.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "reset_bound: $message"
  puts "RESET BOUND FAIL"
  exit 1
}

# Read the design
set odb_path [file normalize [setting ODB $project_root/build/final/bpt.odb]]
set spef_path [setting SPEF ""]
set sdc_path [file normalize [setting SDC $project_root/constraints/bpt_func.sdc]]
set core_period 7.299
set settle_ns [setting SETTLE_NS 2.0]
foreach path [list $odb_path $sdc_path] {
  if {![file isfile $path]} {
    fail "$path does not exist"
  }
}
puts "reset_bound: $odb_path with $sdc_path"
read_views
read_db $odb_path
read_sdc $sdc_path
source $platform_dir/setRC.tcl
if {$spef_path ne ""} {
  read_spef -corner slow $spef_path
  puts "reset_bound: parasitics from $spef_path"
} else {
  estimate_parasitics -placement
  puts "reset_bound: parasitics estimated from the placement"
}

# Find the path
set stage [get_pins -quiet u_cdc_bridge.u_fab_reset_sync.stage1*/D]
if {[llength $stage] != 1} {
  fail "expected one first stage of u_cdc_bridge.u_fab_reset_sync, found [llength $stage]"
}
set paths [find_timing_paths -from [get_ports fab_rst_n] -to $stage -path_delay max -corner slow]
if {[llength $paths] != 1} {
  fail "expected one path from fab_rst_n to [get_full_name $stage], found [llength $paths]"
}
set path_end [lindex $paths 0]
set arrival [get_property [lindex [get_property $path_end points] end] arrival]
set slack [get_property $path_end slack]
if {$arrival eq "" || $slack eq ""} {
  fail "the timer gave no arrival or slack"
}
set required [expr {$arrival + $slack}]

# Judge the bound and the slack
set latest [expr {$core_period - $settle_ns}]
puts [format "reset_bound: fab_rst_n to %s: arrival %.3f ns, required %.3f ns, slack %.3f ns" \
  [get_full_name $stage] $arrival $required $slack]
puts [format "reset_bound: the required time must be at most %.3f ns (core period %.3f less %.3f ns to settle)" \
  $latest $core_period $settle_ns]
set failed 0
if {$required > $latest} {
  puts "reset_bound: the constraints allow the reset to arrive too late"
  set failed 1
}
if {$slack < 0} {
  puts "reset_bound: the path misses its bound"
  set failed 1
}
if {$failed} {
  puts "RESET BOUND FAIL"
  exit 1
}
puts "RESET BOUND PASS"
