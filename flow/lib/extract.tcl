# PARASITIC EXTRACTION
# One nominal extraction, written once per corner with its capacitance scaled as sign-off scales it. The caller
# names the files by spef_stem.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$spef_stem.spef
set nominal [open $build/$spef_stem.spef]
set text [read $nominal]
close $nominal
foreach corner {slow typ fast} {
  set file [open $build/${spef_stem}_$corner.spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $rcx_capacitance_scale($corner) PF"]
  close $file
}
unset text
