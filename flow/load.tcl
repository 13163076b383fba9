# Views and settings shared by the stages

set project_root [file normalize [file dirname [info script]]/..]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_names {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set_thread_count $::env(NUM_CORES)

# Read the LEFs and the slow and fast Liberty
proc read_views {} {
  global platform_dir sram_dir sram_names
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach name $sram_names {
    read_lef $sram_dir/lef/$name.lef
  }
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach name $sram_names {
    read_liberty -corner slow $sram_dir/lib/${name}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${name}_fast_1p32V_m55C.lib
  }
}

# Open a stage's database with its views and the functional constraints
proc open_stage {stage} {
  global project_root platform_dir
  read_views
  read_db $project_root/build/$stage/bpt.odb
  read_sdc $project_root/constraints/bpt_func.sdc
  source $platform_dir/setRC.tcl
}

# Tie every supply pin to VDD or VSS
# Run again after each step that adds cells, since new cells come without supply nets.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# Write a stage's database
proc save_stage {stage} {
  global project_root
  file mkdir $project_root/build/$stage
  write_db $project_root/build/$stage/bpt.odb
  puts "Saved build/$stage/bpt.odb"
}

# Convert between microns and database units
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
