# =============================================================================
# abstract_damage.tcl    Abstract with one pin moved and one track closed
# =============================================================================

lassign $argv source target

set channel [open $source]
set lines   [split [read $channel] "\n"]
close $channel

# s_eng0_tvalid moves 10 um north along the west edge
set pin    ""
set moved  0
set output {}
foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
        set pin $name
    }
    if {$pin eq "s_eng0_tvalid" && !$moved
        && [regexp {^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$} $line -> head x0 y0 x1 y1 tail]} {
        set line [format "%s%s %.3f %s %.3f%s" $head $x0 [expr {$y0 + 10.0}] $x1 [expr {$y1 + 10.0}] $tail]
        set moved 1
    }
    lappend output $line
}
if {!$moved} {
    error "no shape of s_eng0_tvalid in $source"
}

# A met4 obstruction from 1 um inside the east end of the first met4
# obstruction to 2 um past it, over the middle of the die, reaches across
# the reserved track there
set lines  $output
set output {}
set layer  ""
set added  0
foreach line $lines {
    lappend output $line
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        continue
    }
    if {$layer eq "met4" && !$added && [regexp {^\s+RECT (\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        set middle [expr {($y0 + $y1) / 2}]
        lappend output [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {$x1 - 1.0}] [expr {$middle - 5.0}] [expr {$x1 + 2.0}] [expr {$middle + 5.0}]]
        set added 1
    }
}
if {!$added} {
    error "no met4 obstruction in $source"
}

set channel [open $target w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "wrote $target: s_eng0_tvalid moved 10 um, one met4 obstruction added"
