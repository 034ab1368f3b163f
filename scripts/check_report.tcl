# ==============================================================================
# check_report.tcl - failure lines of the own checks
# ==============================================================================

set failures 0

proc fail {check text} {
    global failures
    puts "FAIL $check: $text"
    incr failures
}

# The first ten items of a list, and how many more there are
proc listed {items} {
    set shown [lrange $items 0 9]
    if {[llength $items] > 10} {
        lappend shown "and [expr {[llength $items] - 10}] more"
    }
    return [join $shown "; "]
}
