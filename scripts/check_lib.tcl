# -----------------------------------------------------------------------------
# check_lib.tcl   fault counting shared by the project's own checks
# -----------------------------------------------------------------------------

# A check sets check_name, calls fail for each fault and note for what it
# leaves out, and ends with finish, which exits with 1 on any fault.

set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL  $message"
}

proc note {message} {
    puts "note  $message"
}

proc finish {} {
    global failures check_name
    if {[llength $failures]} {
        puts "$check_name FAILED: [llength $failures] fault(s)"
        exit 1
    }
    puts "$check_name passed"
    exit 0
}

# Environment variables that a check run in OpenROAD needs
proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "environment variable $name is not set"
            finish
        }
    }
}

# A file that a check reads; a missing one is a fault, never a pass
proc require_file {path what} {
    if {![file exists $path]} {
        fail "no $what at $path"
        finish
    }
}
