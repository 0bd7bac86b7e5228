#!/usr/bin/env tclsh
# Usage: rtl_files.tcl TOP DIR
# Prints the files under DIR that define TOP and every module and package
# below it, packages first.

lassign $argv top directory

set defined {}
set packages {}
set sources {}
foreach path [lsort [glob -nocomplain -directory $directory *.sv *.v]] {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text
  foreach {match name} [regexp -all -inline {(?:^|\n)\s*module\s+(?:automatic\s+|static\s+)?([A-Za-z_][A-Za-z0-9_$]*)} $text] {
    dict set defined $name $path
  }
  foreach {match name} [regexp -all -inline {(?:^|\n)\s*package\s+([A-Za-z_][A-Za-z0-9_]*)} $text] {
    dict set packages $name $path
  }
  dict set sources $path $text
}

# Module instances: NAME [#(...)] INSTANCE (
proc children {text known} {
  set found {}
  foreach name $known {
    if {[regexp "(?:^|\[^A-Za-z0-9_\$.\])[string map {$ \\$} $name]\\s*(#\\s*\\(|\[A-Za-z_\\\\\])" $text]} {
      lappend found $name
    }
  }
  return $found
}

if {![dict exists $defined $top]} {
  puts stderr "rtl_files: no module $top under $directory"
  exit 1
}

set queue [list $top]
set done {}
while {[llength $queue]} {
  set queue [lassign $queue name]
  if {$name in $done} continue
  lappend done $name
  set path [dict get $defined $name]
  set others [lsearch -all -inline -not -exact [dict keys $defined] $name]
  foreach child [children [dict get $sources $path] $others] {
    lappend queue $child
  }
}

# Packages named as NAME:: anywhere in the modules found, and in each other.
set used {}
set scan [lmap name $done { dict get $sources [dict get $defined $name] }]
while {[llength $scan]} {
  set scan [lassign $scan text]
  foreach name [dict keys $packages] {
    if {$name ni $used && [regexp "\\m${name}\\s*::" $text]} {
      set used [linsert $used 0 $name]
      lappend scan [dict get $sources [dict get $packages $name]]
    }
  }
}

set files {}
foreach name $used {
  set path [dict get $packages $name]
  if {$path ni $files} { lappend files $path }
}
foreach name $done {
  set path [dict get $defined $name]
  if {$path ni $files} { lappend files $path }
}
puts [join $files " "]
