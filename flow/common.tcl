# SETTINGS
# Each NAME = value line is taken unless the environment gives NAME. The level's own
# settings file, where LEVEL_SETTINGS names one, is read ahead of config.mk, so that its
# lines win.
set flow_dir [file dirname [file normalize [info script]]]
set settings_files [list $flow_dir/config.mk]
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  set settings_files [linsert $settings_files 0 $::env(LEVEL_SETTINGS)]
}
foreach path $settings_files {
  set settings [open $path]
  foreach line [split [read $settings] "\n"] {
    if {[regexp {^\s*([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value] && ![info exists ::env($name)]} {
      set ::env($name) $value
    }
  }
  close $settings
}

set build $::env(BUILD)
# Options of the hold repair that only the router has come from the hook.
set hold_repair_args {}
if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/hold_repair.tcl]} {
  source $::env(HOOK_DIR)/hold_repair.tcl
}
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
