# SETTINGS
set final_dir $::env(FINAL_DIR)
set views $::env(BUILD)/views
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
file mkdir $views

# The writer's first line names the program and its build. It is taken off every view, so
# that the committed views stay equal to the built ones whatever program cut them.
proc drop_stamp {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {[regexp {^(#|/\*) generated-by: [^\n]*\n} $text stamp]} {
    set file [open $path w]
    puts -nonewline $file [string range $text [string length $stamp] end]
    close $file
  }
}

# LIBRARIES
# Only this corner's cells are read. With both corners loaded, the fast model takes the
# slow clock-to-output, which would hide hold misses at the top.
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
# The SRAMs have a typical view only, which stands in at both corners.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_db $final_dir/6_final.odb
read_spef $final_dir/6_final.spef
set top [[ord::get_db_block] getName]

# VIEW SETTINGS
# The level's settings file, where LEVEL_SETTINGS names one, may give VIEW_* settings, which
# the hook reads. A level without them keeps the timer's defaults.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  set settings [open $::env(LEVEL_SETTINGS)]
  foreach line [split [read $settings] "\n"] {
    if {[regexp {^\s*(VIEW_[A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value] && ![info exists ::env($name)]} {
      set ::env($name) $value
    }
  }
  close $settings
}
if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/views.tcl]} {
  source $::env(HOOK_DIR)/views.tcl
}

# MODEL CONSTRAINTS
# The model is timed from the functional constraints without set_driving_cell, because
# write_timing_model folds the driver's delay into every arc and the top adds its own.
set source [open $::env(SDC_FUNC)]
set model_sdc $::env(BUILD)/views_model_[string tolower $corner].sdc
set copy [open $model_sdc w]
set dropped 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $source
close $copy
puts "model constraints: $dropped set_driving_cell lines left out of $model_sdc"

# The model takes its operating conditions from the last library of its scene, so the
# SRAM views are listed ahead of the cells.
set scene_libs [concat [lmap lib [get_libs fakeram*] {get_name $lib}] \
  [lmap lib [get_libs asap7sc7p5t_*] {get_name $lib}]]
set ::clock_tree_built 1
read_sdc -mode model $model_sdc
define_scene model -mode model -liberty $scene_libs

# TIMING MODEL
set lib_name ${top}_[string tolower $corner]
write_timing_model -scene model -library_name $lib_name -cell_name $top $views/$lib_name.lib
drop_stamp $views/$lib_name.lib

# CORNER-FREE VIEWS
# The abstract, the netlist and the constraints are the same at every corner, so only the
# slow session writes them.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  drop_stamp $views/$top.lef

  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/$top.v
  drop_stamp $views/$top.v

  # The constraints are written as the layout reads them, drivers included, with the port
  # budgets taken to this layout's registers. The reference register is the one nearest the
  # mean clock arrival at SS, since only the slow corner is loaded here.
  foreach mode {func shift} {
    read_sdc -mode $mode $::env(SDC_[string toupper $mode])
    define_scene ${mode}_view -mode $mode -liberty $scene_libs
    write_sdc -mode $mode $views/${top}_$mode.sdc
    drop_stamp $views/${top}_$mode.sdc
  }
}
