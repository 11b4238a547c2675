foreach path [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(DEF) $::env(RULES)] {
  if {![file exists $path]} {
    error "missing input $path"
  }
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# the kit has one set of extraction rules, so every corner takes the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
file mkdir $::env(OUT)
foreach corner $::env(CORNERS) {
  write_spef $::env(OUT)/$corner.spef
}
