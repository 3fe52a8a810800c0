# Manifest of the hand-off folder: every file with its size and sha256, the commit it was
# built from, the sign-off verdict of each level on that commit and the view checks
#
#   tclsh scripts/handoff/manifest.tcl -out FILE -folder DIR -signoff DIR -levels {..} -checks {..} -origins {..}

package require json

set options [dict create -checks {} -origins {}]
foreach {name value} $argv {
  dict set options $name $value
}
foreach name {-out -folder -signoff -levels} {
  if {![dict exists $options $name]} {
    error "manifest: $name is missing"
  }
}
set folder [dict get $options -folder]

proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

# Commit, and whether the work tree differs from it
set commit [exec git rev-parse HEAD]
set changes [split [string trimright [exec git status --porcelain]] "\n"]
set lines {}
lappend lines "Northwich-FMT hand-off" ""
lappend lines "commit: $commit"
if {[llength $changes] == 0} {
  lappend lines "work tree: clean"
} else {
  lappend lines "work tree: differs from the commit in [llength $changes] files, so the files below may not be what the commit builds:"
  foreach change $changes {
    lappend lines "  $change"
  }
}
lappend lines ""

# Where each level comes from, as pairs of level and origin
if {[llength [dict get $options -origins]] > 0} {
  lappend lines "levels:"
  foreach {level origin} [dict get $options -origins] {
    lappend lines "  $level: $origin"
  }
  lappend lines ""
}

# A report counts for this commit only if every input that it lists is unchanged since
# the commit and equal to the file that the run read
lappend lines "sign-off verdicts:"
foreach level [dict get $options -levels] {
  set report_file [file join [dict get $options -signoff] $level report.json]
  if {![file exists $report_file]} {
    lappend lines "  $level: not run ($report_file is missing)"
    continue
  }
  set stream [open $report_file]
  set report [json::json2dict [read $stream]]
  close $stream
  if {![dict exists $report verdict] || ![dict exists $report inputs]} {
    lappend lines "  $level: not read ($report_file has no verdict or inputs)"
    continue
  }
  set inputs [dict get $report inputs]
  set differing {}
  dict for {path sum} $inputs {
    if {![file exists $path] || [sha256 $path] ne $sum} {
      lappend differing $path
    } elseif {![catch {exec git ls-files --error-unmatch $path 2>@1}] && [catch {exec git diff --quiet HEAD -- $path}]} {
      lappend differing $path
    }
  }
  if {[dict size $inputs] == 0} {
    lappend lines "  $level: not run on this commit ($report_file lists no inputs)"
  } elseif {[llength $differing] > 0} {
    lappend lines "  $level: not run on this commit ([llength $differing] of [dict size $inputs] inputs of $report_file differ, for example [lindex $differing 0])"
  } else {
    set kind [expr {[dict exists $report release] && [dict get $report release] eq "true" ? "release run" : "run"}]
    if {[dict exists $report not_run] && [llength [dict get $report not_run]] > 0} {
      append kind " that left out [llength [dict get $report not_run]] checks"
    }
    lappend lines "  $level: SIGNOFF [dict get $report verdict] ($kind, version [dict get $report version], all [dict size $inputs] inputs equal to this commit's)"
  }
}
lappend lines ""

# Each view against its layout
if {[llength [dict get $options -checks]] > 0} {
  lappend lines "timing views against the routed layouts:"
  foreach check [dict get $options -checks] {
    set stream [open $check]
    set summary [lsearch -inline -regexp [split [read $stream] "\n"] {^view check:}]
    close $stream
    if {$summary eq ""} {
      error "manifest: $check has no result line"
    }
    lappend lines "  [string range $summary 12 end]"
  }
  lappend lines ""
}

# Files
set files [lsort [split [string trim [exec find $folder -type f ! -path [dict get $options -out] ! -path $folder/MANIFEST]] "\n"]]
set total 0
lappend lines "files (bytes, sha256, path below $folder):"
foreach path $files {
  set size [file size $path]
  incr total $size
  lappend lines [format "%12d  %s  %s" $size [sha256 $path] [string range $path [string length $folder]+1 end]]
}
lappend lines "" "[llength $files] files, $total bytes"

set stream [open [dict get $options -out] w]
puts $stream [join $lines "\n"]
close $stream
puts "manifest: [dict get $options -out], [llength $files] files, $total bytes, commit [string range $commit 0 11]"
