source [file dirname [info script]]/settings.tcl

# source database and extraction rules
# The ECO's views come from its own folder, and its kit raises the wire capacitance in the rules.
set source_dir $::env(VIEWS_SOURCE)
set source_stage $::env(VIEWS_STAGE)
set rules $platform_dir/rcx_patterns.rules
if {[info exists ::env(VIEWS_RULES)]} {
  set rules $::env(VIEWS_RULES)
}

set view_corners {SS TT FF}

# one corner's libraries, named like the slow ones
# The macros have a typical view only, which serves every corner.
proc corner_libs {corner} {
  return [string map [list _SS_ _${corner}_] $::libs]
}

# extracted parasitics, written and read back so the timer sees every wire
proc extract_to {spef_file corners} {
  extract_parasitics -ext_model_file $::rules
  write_spef $spef_file
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
}

# The writer's own first line names itself and its version, which tools/README.rst records, so the
# project's line takes its place and a rebuild compares equal with the committed copy.
proc stamp_view {file_name line} {
  set file [open $file_name]
  set lines [split [read $file] \n]
  close $file
  if {[regexp {^\s*(#|/\*)} [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set file [open $file_name w]
  puts $file $line
  puts -nonewline $file [join $lines \n]
  close $file
}
