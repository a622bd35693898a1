# Lecce-PRU scan stitching

set block [ord::get_db_block]
set db [ord::get_db]
set scan_chain_count 8
set scan_domains {clk_core clk_sample clk_reg}
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set out_gate_master [$db findMaster sky130_fd_sc_hd__and2_1]
set enable_buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
if {"NULL" in [list $lockup_master $out_gate_master $enable_buffer_master]} {
    error "scan_stitch: the cell LEF lacks dlxtn_1, and2_1 or buf_4"
}
set chain_report [file join $place_dir scan_chains.rpt]

# Trace a clock net to its port
# Buffers and the test-enabled clock gates pass the clock unchanged. An
# inverter would turn a flop into a falling-edge one, which the lock-up
# scheme below does not cover, so it stops the run.
proc clock_port {net} {
    set name [$net getName]
    if {[info exists ::clock_port_of($name)]} {
        return $::clock_port_of($name)
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set port [[lindex $bterms 0] getName]
    } else {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan_stitch: clock net $name has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[[$driver getMTerm] getName] eq "GCLK"} {
            set port [clock_port [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {__(clk)?buf|__clkdlybuf|__dlygate|__dlymetal} $master] && [llength $inputs] == 1} {
            set port [clock_port [[lindex $inputs 0] getNet]]
        } else {
            error "scan_stitch: clock net $name is driven by [$inst getName] ($master), which is neither a buffer nor a clock gate"
        }
    }
    set ::clock_port_of($name) $port
    return $port
}

# Index a point along a Hilbert curve
proc hilbert_index {order x y} {
    set side [expr {1 << $order}]
    set index 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Drive groups of loads through new buffers
# Each group takes consecutive loads, which along a chain sit close together,
# and its buffer is placed at their centre.
proc drive_in_groups {source loads size name} {
    set inputs {}
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set index [expr {$first / $size}]
        set buffer [odb::dbInst_create $::block $::enable_buffer_master "${name}_buffer_$index"]
        set net [odb::dbNet_create $::block "${name}_$index"]
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $net
        set x_sum 0
        set y_sum 0
        foreach iterm $group {
            $iterm connect $net
            lassign [inst_centre [$iterm getInst]] x y
            incr x_sum $x
            incr y_sum $y
        }
        $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
    }
    return $inputs
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# Collect the scan flops
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        continue
    }
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] ne "NULL"} {
            error "scan_stitch: [$inst getName] already has $pin connected, so the block is stitched"
        }
    }
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {[lsearch -exact $scan_domains $domain] < 0} {
        error "scan_stitch: [$inst getName] is clocked from $domain"
    }
    lappend scan_flops $inst
    set domain_of($inst) $domain
    lappend domain_members($domain) $inst
}
set flop_total [llength $scan_flops]
if {$flop_total < $scan_chain_count} {
    error "scan_stitch: $flop_total scan flops found"
}

# Mark synchroniser first stages
set first_stages 0
foreach inst $scan_flops {
    set first_stage($inst) [regexp {(^|\.)meta_q(\[[0-9]+\])?\$} [string map {\\ {}} [$inst getName]]]
    incr first_stages $first_stage($inst)
}
puts "scan_stitch: $flop_total scan flops, $first_stages synchroniser first stages"
if {!$first_stages} {
    error "scan_stitch: no synchroniser first stage found, so the meta_q naming no longer holds"
}

# Order each domain along a Hilbert curve
# The curve starts and ends on the south side of the core, near the scan pins.
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_span [expr {max([$core dx], [$core dy])}]
set curve_order 10
set grid [expr {1 << $curve_order}]
foreach domain $scan_domains {
    set keyed {}
    if {![info exists domain_members($domain)]} {
        set domain_members($domain) {}
    }
    foreach inst $domain_members($domain) {
        lassign [inst_centre $inst] x y
        set column [expr {min($grid - 1, max(0, ($x - $core_x) * $grid / $core_span))}]
        set row [expr {min($grid - 1, max(0, ($y - $core_y) * $grid / $core_span))}]
        lappend keyed [list [hilbert_index $curve_order $column $row] $inst]
    }
    set ordered($domain) {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend ordered($domain) [lindex $pair 1]
    }
    puts "scan_stitch: $domain has [llength $ordered($domain)] scan flops"
}

# Put the largest domain in the middle
# Each smaller domain then shares at most one chain with the largest, and the
# whole sequence changes domain at most twice.
set by_size [lsort -command {apply {{a b} {expr {[llength $::ordered($a)] - [llength $::ordered($b)]}}}} $scan_domains]
set groups [list $ordered([lindex $by_size 1]) $ordered([lindex $by_size 2]) $ordered([lindex $by_size 0])]

# Turn the groups to shorten the domain changes
proc junction {from to} {
    if {![llength $from] || ![llength $to]} {
        return 0
    }
    lassign [inst_centre [lindex $from end]] x0 y0
    lassign [inst_centre [lindex $to 0]] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set best_junction -1
foreach turns {{0 0 0} {0 0 1} {0 1 0} {0 1 1} {1 0 0} {1 0 1} {1 1 0} {1 1 1}} {
    set turned {}
    foreach group $groups turn $turns {
        lappend turned [expr {$turn ? [lreverse $group] : $group}]
    }
    set length [expr {[junction {*}[lrange $turned 0 1]] + [junction {*}[lrange $turned 1 2]]}]
    if {$best_junction < 0 || $length < $best_junction} {
        set best_junction $length
        set sequence [concat {*}$turned]
    }
}

# Cut the sequence into chains of equal length
set base_length [expr {$flop_total / $scan_chain_count}]
set longer [expr {$flop_total % $scan_chain_count}]
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$base_length + ($chain < $longer)}]
    set chain_flops($chain) [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length
}

# Keep synchroniser first stages off chain ends and domain changes
# A first stage may only fan out inside its own domain, or the crossing check
# fails after layout. One found at the end of a chain, or ahead of a lock-up
# latch, swaps places with the nearest earlier flop of its domain.
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops $chain_flops($chain)
    set last [expr {[llength $flops] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
        set inst [lindex $flops $position]
        if {!$first_stage($inst)} {
            continue
        }
        if {$position < $last && $domain_of([lindex $flops [expr {$position + 1}]]) eq $domain_of($inst)} {
            continue
        }
        set swap -1
        for {set earlier [expr {$position - 1}]} {$earlier >= 0} {incr earlier -1} {
            set other [lindex $flops $earlier]
            if {$domain_of($other) ne $domain_of($inst)} {
                break
            }
            if {!$first_stage($other)} {
                set swap $earlier
                break
            }
        }
        if {$swap < 0} {
            error "scan_stitch: chain $chain has no flop to follow [$inst getName]"
        }
        set other [lindex $flops $swap]
        set flops [linsert [lreplace $flops $swap $swap] $position $other]
        puts "scan_stitch: chain $chain, [string map {\\ {}} [$other getName]] moved behind synchroniser stage [string map {\\ {}} [$inst getName]]"
    }
    set chain_flops($chain) $flops
}

# Find the scan controls
foreach port {scan_en scan_mode} {
    if {[[$block findBTerm $port] getNet] eq "NULL"} {
        error "scan_stitch: port $port has no net"
    }
}
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_mode_net [[$block findBTerm scan_mode] getNet]

# Stitch each chain
set report [open $chain_report w]
puts $report "# Generated by flow/scan_stitch.tcl"
puts $report "chain position instance domain cell"
set total_latches 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan_stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set data [$in_port getNet]
    if {$data eq "NULL"} {
        set data [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $data
    }
    set in_box [$in_port getBBox]
    set previous [expr {[$in_port getFirstPinPlacementStatus] eq "NONE" ? {} : [list [$in_box xMin] [$in_box yMin]]}]
    set wire 0
    set changes 0
    set latches 0
    set position 0
    set previous_domain ""
    set launch ""
    foreach inst $chain_flops($chain) {
        set domain $domain_of($inst)

        # Insert a lock-up latch on a domain change
        # The latch is open while the launching clock is low and holds through
        # the high phase, so a capturing clock that arrives up to half a shift
        # period late still takes the previous bit.
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latch_name "scan_lockup_chain${chain}_$latches"
            set latch [odb::dbInst_create $block $lockup_master $latch_name]
            set launch_box [$launch getBBox]
            $latch setLocation [$launch_box xMax] [$launch_box yMin]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $data
            [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
            set data [odb::dbNet_create $block "${latch_name}_q"]
            [$latch findITerm Q] connect $data
            puts $report "$chain $position $latch_name $previous_domain [$lockup_master getName]"
            incr position
            incr latches
            incr changes
        }

        # Connect scan data
        [$inst findITerm SCD] connect $data
        set data [net_of [$inst findITerm Q] "[$inst getName]_scan"]
        lassign [inst_centre $inst] x y
        if {$previous ne {}} {
            set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
        puts $report "$chain $position [string map {\\ {}} [$inst getName]] $domain [[$inst getMaster] getName]"
        incr position
        set previous_domain $domain
        set launch $inst
    }

    # Drive scan_out through the scan_mode gate
    # The driver of the RTL's constant is removed, and the gate holds the port
    # at 0 in functional use.
    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
            error "scan_stitch: scan_out\[$chain\] also feeds [[$iterm getInst] getName]"
        }
        set driver [$iterm getInst]
        $iterm disconnect
        set driven 0
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                incr driven
            }
        }
        if {!$driven} {
            odb::dbInst_destroy $driver
        }
    }
    set gate [odb::dbInst_create $block $out_gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $data
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm X] connect $out_net
    if {[$out_port getFirstPinPlacementStatus] eq "NONE"} {
        lassign $previous x y
    } else {
        set out_box [$out_port getBBox]
        set x [expr {min([$core xMax] - [$out_gate_master getWidth], max([$core xMin], [$out_box xMin]))}]
        set y [expr {min([$core yMax] - [$out_gate_master getHeight], max([$core yMin], [$out_box yMin]))}]
        set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    set flops [llength $chain_flops($chain)]
    set tail [lindex $chain_flops($chain) end]
    set line [format "chain %d: %5d flops, %d domain changes, %d lock-up latches, %7.0f um, ends on %s" \
        $chain $flops $changes $latches [expr {double($wire) / [$block getDbUnitsPerMicron]}] [string map {\\ {}} [$tail getName]]]
    puts "scan_stitch: $line"
    if {$first_stage($tail)} {
        error "scan_stitch: chain $chain ends on a synchroniser first stage"
    }
    incr total_latches $latches
}
close $report

# Buffer the scan enable
# Two levels of buffers, at most 32 flops or 16 buffers a net, leave the port
# with about 20 loads beside the clock gates. On the bare 10,000-load net
# repair_design had not finished after 25 minutes, and with the tree it takes
# about 2 minutes for the whole block.
set enable_loads {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    foreach inst $chain_flops($chain) {
        lappend enable_loads [$inst findITerm SCE]
    }
}
set enable_leaves [drive_in_groups $scan_enable $enable_loads 32 scan_enable_leaf]
set enable_branches [drive_in_groups $scan_enable $enable_leaves 16 scan_enable_branch]
puts "scan_stitch: scan_en drives [llength $enable_branches] branch and [llength $enable_leaves] leaf buffers"

# Check the chain lengths
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend lengths [llength $chain_flops($chain)]
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "scan_stitch: chain lengths $lengths differ by more than one"
}
puts "scan_stitch: $flop_total flops in $scan_chain_count chains, $total_latches lock-up latches, report in $chain_report"
