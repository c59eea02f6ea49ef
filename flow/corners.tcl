# LIBRARIES
# From the clock tree on, the flow times the slow corner for setup and the fast
# one for hold, as sign-off does. The SRAMs have a typical view only, which
# serves both corners. A hardened block is read from the views of its routed
# layout where they exist.
source $::env(ORFS_VARS)
source $::env(PLATFORM_TCL)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  set routed [file join [file dirname $lef] views [file tail $lef]]
  if {[file exists $routed]} {
    set lef $routed
  }
  read_lef $lef
}

define_corners slow fast
foreach lib $::env(WC_NLDM_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(BC_NLDM_LIB_FILES) {
  read_liberty -corner fast $lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
  set routed [file join [file dirname $lib] views [file tail $lib]]
  if {[file exists $routed]} {
    read_liberty -corner slow $routed
    read_liberty -corner fast [file rootname $routed]_fast.lib
  } else {
    # OpenSTA reads one library name once, so the fast corner gets a renamed
    # run-time copy of the typical view.
    set name [file rootname [file tail $lib]]
    set copy [file join $::env(FLOW_BUILD) libs ${name}_fast.lib]
    file mkdir [file dirname $copy]
    set in [open $lib]
    set text [read $in]
    close $in
    regsub {library\s*\(\s*\w+\s*\)} $text "library (${name}_fast)" text
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    read_liberty -corner slow $lib
    read_liberty -corner fast $copy
  }
}

# DESIGN
# The top is read back from its placed DEF, so that its slices take the
# masters of the routed views.
proc read_stage {name} {
  if {[llength [glob -nocomplain [file join $::env(FLOW_BUILD) .. srpe_slice views *.lef]]] && $::env(FLOW_LEVEL) eq "srpe" && $name eq "place"} {
    read_def $::env(FLOW_BUILD)/place.def
  } else {
    read_db $::env(FLOW_BUILD)/$name.odb
  }
}
