set ::check_failures 0
set ::check_count 0

# VERDICTS
proc verdict {check ok text} {
    incr ::check_count
    if {$ok} {
        puts "PASS $check $text"
    } else {
        puts "FAIL $check $text"
        incr ::check_failures
    }
}

proc finish {check} {
    puts "$check: $::check_count checks, $::check_failures failed"
    exit [expr {$::check_failures > 0}]
}

# INPUTS
# Anything that cannot be read ends the check as failed.
proc cannot {check text} {
    puts "FAIL $check: $text"
    exit 2
}

proc need_file {check path} {
    if {$path eq ""} {
        cannot $check "no file given"
    }
    if {![file readable $path]} {
        cannot $check "missing file $path"
    }
    return $path
}

proc need_env {check name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot $check "$name is not set"
    }
    return $::env($name)
}
