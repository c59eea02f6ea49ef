# LIBRARIES
# The synthesis run's variables name the kit files, so both halves of the flow
# read the same corner, threshold voltages and macros.
source $::env(ORFS_VARS)
source $::env(PLATFORM_TCL)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
# A view of one corner reads that corner's cells in place of the slow ones.
set lib_files $::env(LIB_FILES)
if {[info exists ::env(FLOW_CORNER)]} {
  set lib_files [concat $::env($::env(FLOW_CORNER)_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
}
foreach lib $lib_files {
  read_liberty $lib
}
