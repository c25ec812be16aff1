# ------------------------------------------------------------------
# check_report.tcl : report rows of the layout checks, and verdict
# ------------------------------------------------------------------

# Every report line is one row, whose first word names its kind:
#   section NAME...                 opens a section
#   input   NAME FILE               a file that the session read
#   figure  NAME VALUE [UNIT]       a measured value
#   limit   NAME RELATION VALUE UNIT STATUS
#   path    KIND SLACK START END    a timing path, slack in ps
#   row     WORDS...                a table row, first row is the heading
#   note    WORDS...                a remark for the reader
#   verdict pass|miss COUNT         closes the section, COUNT misses
# Column widths are for the reader only.

# ------------------------------------------------------------------
# Writing, inside a tool session
# ------------------------------------------------------------------

namespace eval ::check {
  variable channel {}
  variable misses  0
}

proc ::check::open_report {file title} {
  variable channel
  variable misses
  file mkdir [file dirname $file]
  set channel [open $file w]
  set misses 0
  row_out section $title
}

proc ::check::row_out {kind args} {
  variable channel
  set line [format %-8s $kind]
  foreach word $args {
    append line " " [format %-14s $word]
  }
  puts $channel [string trimright $line]
  puts [string trimright $line]
}

# The file must exist: a missing input fails the check.
proc ::check::input {name file} {
  if {$file eq {} || ![file readable $file]} {
    error "input $name is missing: '$file'"
  }
  row_out input $name $file
  return $file
}

# A list of files on one row
proc ::check::inputs {name files} {
  if {![llength $files]} {
    error "input $name is missing: no files"
  }
  foreach file $files {
    if {![file readable $file]} {
      error "input $name is missing: '$file'"
    }
  }
  set more {}
  if {[llength $files] > 1} {
    set more "+[expr {[llength $files] - 1}]"
  }
  row_out input $name [lindex $files 0] {*}$more
  return $files
}

proc ::check::figure {name value {unit {}}} {
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [format %.2f $value]
  }
  row_out figure $name $value {*}$unit
}

# Relation is "min" (value at least limit) or "max" (at most limit).
proc ::check::limit {name value relation bound unit} {
  variable misses
  if {![string is double -strict $value]} {
    error "$name has no value ('$value')"
  }
  if {$relation eq "min"} {
    set met [expr {$value >= $bound}]
  } elseif {$relation eq "max"} {
    set met [expr {$value <= $bound}]
  } else {
    error "unknown relation $relation"
  }
  if {!$met} {
    incr misses
  }
  row_out limit $name [format %.2f $value] $relation [format %.2f $bound] $unit [expr {$met ? "met" : "MISS"}]
  return $met
}

proc ::check::note {text} {
  row_out note $text
}

proc ::check::close_report {} {
  variable channel
  variable misses
  row_out verdict [expr {$misses ? "miss" : "pass"}] $misses
  close $channel
  set channel {}
}

# ------------------------------------------------------------------
# Reading, as a tclsh script on the joined report
# ------------------------------------------------------------------

# Rows and the least number of words after the kind
set ::check::grammar {section 1 input 2 figure 2 limit 5 path 4 row 1 note 1 verdict 2}

# Sections: {title {kind words}...}, and a list of faults
proc ::check::read_report {file} {
  set faults {}
  set sections {}
  set open {}
  set number 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    incr number
    if {[string trim $line] eq {}} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set kind [lindex $words 0]
    if {![dict exists $::check::grammar $kind] ||
        [llength $words] - 1 < [dict get $::check::grammar $kind]} {
      lappend faults "line $number unparsed: $line"
      continue
    }
    if {$kind eq "section"} {
      if {$open ne {}} {
        lappend faults "section '$open' has no verdict"
      }
      set open [lrange $words 1 end]
      dict set sections $open {}
      continue
    }
    if {$open eq {}} {
      lappend faults "line $number lies outside a section"
      continue
    }
    dict lappend sections $open [lrange $words 0 end]
    if {$kind eq "verdict"} {
      set open {}
    }
  }
  close $channel
  if {$open ne {}} {
    lappend faults "section '$open' has no verdict"
  }
  return [list $sections $faults]
}

proc ::check::main {file required} {
  if {![file readable $file]} {
    puts "FAIL report $file is missing"
    return 1
  }
  lassign [read_report $file] sections faults
  foreach title $required {
    set title [regexp -all -inline {\S+} $title]
    if {![dict exists $sections $title]} {
      lappend faults "section '$title' is missing"
    }
  }
  set misses 0
  dict for {title rows} $sections {
    set verdict [lsearch -inline -index 0 $rows verdict]
    if {$verdict eq {}} {
      continue
    }
    lassign $verdict - state count
    if {$state ni {pass miss} || ![string is integer -strict $count]} {
      lappend faults "section '$title' has an unreadable verdict: $verdict"
    } elseif {$state eq "miss" || $count > 0} {
      incr misses
      foreach row $rows {
        if {[lindex $row 0] eq "limit" && [lindex $row end] eq "MISS"} {
          puts "MISS [join $title] : [join [lrange $row 1 end]]"
        }
      }
    }
  }
  foreach fault $faults {
    puts "FAIL $fault"
  }
  if {[llength $faults] || $misses} {
    puts "[file tail $file]: [llength $faults] faults, $misses sections with a miss"
    return 1
  }
  puts "[file tail $file]: [dict size $sections] sections, all limits met"
  return 0
}

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  exit [::check::main [lindex $argv 0] [lrange $argv 1 end]]
}
