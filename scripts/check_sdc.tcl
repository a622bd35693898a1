# Constraint check on a placed database

source [file join [file dirname [info script]] .. flow settings.tcl]
set database $::env(CHECK_ODB)
set mode $::env(CHECK_MODE)
if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
} else {
    set sdc [file join $project_root constraints $mode.sdc]
}
set failures 0

# Load the design at the slow corner
puts "check_sdc: $mode constraints on $database"
read_db $database
read_liberty $lib_slow
read_liberty $sram_lib

# Read the constraints and catch every warning, such as a name that matches nothing
utl::teeStringBegin
set read_failed [catch {read_sdc $sdc} message]
set text [utl::teeStringEnd]
if {$read_failed} {
    puts "check_sdc: FAIL reading $sdc: $message"
    incr failures
}
set warnings [regexp -all -line {^.*(WARNING|Warning|ERROR|Error).*$} $text]
if {$warnings} {
    puts "check_sdc: FAIL $warnings warnings while reading $sdc"
    incr failures
}

# Check for unconstrained endpoints and missing port delays
utl::teeStringBegin
check_setup -verbose
set text [string trim [utl::teeStringEnd]]
if {$text ne ""} {
    puts "check_sdc: FAIL check_setup reported problems"
    incr failures
}

if {$failures} {
    puts "check_sdc: $mode FAILED with $failures problems"
    exit 1
}
puts "check_sdc: $mode passed"
