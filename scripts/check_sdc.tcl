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

# Check that the SRAM's setup checks carry its derate
# The SRAM has a typical view only, so the constraints lengthen its setup
# checks by 10%, as they do its delays. The setup time at a data pin is
# read with the constraints' derates and again without any.
proc sram_setup_time {pin} {
    sta::redirect_string_begin
    report_checks -to $pin -path_delay max -format full -digits 5
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+library setup time} $text -> value]} {
        return ""
    }
    return [expr {-$value}]
}
set sram_pin [lindex [get_pins -hierarchical */din0\[0\]] 0]
if {$sram_pin eq ""} {
    puts "check_sdc: FAIL no SRAM data pin found"
    incr failures
} else {
    set derated [sram_setup_time $sram_pin]
    unset_timing_derate
    set plain [sram_setup_time $sram_pin]
    if {$derated eq "" || $plain eq "" || $plain <= 0} {
        puts "check_sdc: FAIL no setup time read at [get_full_name $sram_pin]"
        incr failures
    } else {
        set ratio [expr {$derated / $plain}]
        puts [format "check_sdc: SRAM setup time %.4f ns derated, %.4f ns without derates, ratio %.3f" $derated $plain $ratio]
        if {abs($ratio - 1.10) > 0.005} {
            puts "check_sdc: FAIL the SRAM's setup check is not derated by 10%"
            incr failures
        }
    }
}

if {$failures} {
    puts "check_sdc: $mode FAILED with $failures problems"
    exit 1
}
puts "check_sdc: $mode passed"
