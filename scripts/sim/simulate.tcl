# Common steps of the simulation checks: options, file lists and simulator runs

# Options as -name value pairs, with the required names checked
proc read_options {arguments required} {
  if {[llength $arguments] % 2} {
    error "options must come in pairs: $arguments"
  }
  set options [dict create]
  foreach {name value} $arguments {
    dict set options [string trimleft $name -] $value
  }
  foreach name $required {
    if {![dict exists $options $name]} {
      error "option -$name is missing"
    }
  }
  return $options
}

# Inputs present before a run
proc require_files {check files} {
  foreach file $files {
    if {![file exists $file]} {
      puts "$check FAIL: $file does not exist"
      exit 1
    }
  }
}

# The core clock period in ns, which make reads from the constraints
proc require_period {check period} {
  if {![string is double -strict $period] || $period <= 0} {
    puts "$check FAIL: core clock period '$period' is not a period in ns"
    exit 1
  }
  return $period
}

proc write_file_list {path files} {
  set out [open $path w]
  foreach file $files {
    puts $out $file
  }
  close $out
}

# One simulator run. The command is CHECK_SIM with the top and the file list put in, and
# CHECK_SIM_DUMP adds a VCD of the whole design. The result is the wall time in seconds,
# or -1 for a run that exits non-zero or outlives its time limit.
proc simulate {top file_list log plusargs {limit_s 1800} {vcd ""}} {
  if {![info exists ::env(CHECK_SIM)] || [string trim $::env(CHECK_SIM)] eq ""} {
    puts "CHECK_SIM is not set (tools/tools.mk sets the simulator command)"
    exit 1
  }
  set command [string map [list %TOP% $top %FILES% $file_list] $::env(CHECK_SIM)]
  if {$vcd ne ""} {
    append command " " [string map [list %VCD% $vcd] $::env(CHECK_SIM_DUMP)]
  }
  set start [clock milliseconds]
  set status [catch {exec timeout $limit_s {*}$command {*}$plusargs >& $log} message]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  if {$status} {
    set code [lindex $::errorCode 0]
    if {$code eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
      puts "  run stopped after $limit_s s (time limit)"
    } else {
      puts "  run ended with an error: [lindex [split $message \n] 0]"
    }
    return -1
  }
  return [format %.1f $seconds]
}

# Last verdict line of a log, or an empty string
proc verdict {log word} {
  set found ""
  set in [open $log]
  while {[gets $in line] >= 0} {
    if {[regexp "^$word (PASS|FAIL)" $line]} {
      set found $line
    }
  }
  close $in
  return $found
}

# Log lines that match a pattern
proc log_lines {log pattern} {
  set lines {}
  set in [open $log]
  while {[gets $in line] >= 0} {
    if {[regexp $pattern $line]} {
      lappend lines $line
    }
  }
  close $in
  return $lines
}
