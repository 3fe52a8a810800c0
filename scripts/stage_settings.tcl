#!/usr/bin/env tclsh
# Prints the named setting arrays of a level, so that make can tell when a stage's settings change.
# usage: stage_settings.tcl flow/LEVEL.tcl ARRAY...

lassign $argv settings_file
source $settings_file
foreach name [lrange $argv 1 end] {
  if {![array exists $name]} {
    continue
  }
  foreach key [lsort [array names $name]] {
    puts "$name\($key\) [set ${name}($key)]"
  }
}
