# Port partition sms_port: settings by stage
set top sms_port
set build_dir build/sms_port
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}

# Synthesis
set rtl_files [exec jq -r {.files[]} designs/sms_port.json]
if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
}
set vt_list {RVT}
set synth_blackboxes {}
set synth_extra_libs {}
set synth_options {}
set synth_abc_script flow/common/abc_speed.script
set synth_period_ps 941
set synth_load_ff 5

# Floorplan
set aspect_ratio 2.0
set utilization 0.52
set core_margin 1.08
set tap_distance 25

# Placement
set place_density 0.62
set signal_layers M2-M6
set clock_layers M4-M6

# Timing
set sdc_func constraints/sms_port_func.sdc
set sdc_shift constraints/sms_port_shift.sdc
set slow_corner SS
set fast_corner FF
