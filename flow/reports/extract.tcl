# SETTINGS
set platform $::env(PLATFORM_DIR)
set layout $::env(REPORT_DEF)
set output $::env(REPORT_OUT)
set_thread_count $::env(REPORT_THREADS)

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $layout

# EXTRACTION
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output.new
file rename -force $output.new $output
