# Delay chains at endpoints that hold repair leaves short
#
# repair_timing -hold stalls at the top on the L2 port's input registers (T5 to T7): it adds buffers
# that change nothing until its cap, and the registers stay 50 to 60 ps short at FF. Each round here
# takes every endpoint still short of the hold margin at either corner and puts buffers of
# HOLD_CHAIN_CELL (else HOLD_BUF_CELL) directly in front of its data pin, on a net of its own, one to three a round by how
# far it is short. An endpoint is passed over when its setup slack is under SETUP_GUARD plus
# HOLD_CHAIN_SETUP_STEP (the cell's delay at SS) for each buffer it would take, so that no chain trades
# a hold miss for a setup one, and output ports are left to repair. The caller
# re-estimates parasitics, legalizes and reconnects supplies.
#
#   hold_chains STAGE PARASITICS REPORT_FILE
#     PARASITICS is the argument to estimate_parasitics (-placement or -global_routing).

proc hold_chain_insert {pin cell count tag} {
    set block [ord::get_db_block]
    for {set i 0} {$i < $count} {incr i} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} { error "hold_chains: no database pin for [get_full_name $pin]" }
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "hold_chains: [get_full_name $pin] has no net" }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set dbu [$block getDbUnitsPerMicron]
        set name "hold_chain_${tag}_[incr ::hold_chain_count]"
        insert_buffer -buffer_cell $cell -load_pins [list $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
    }
}

proc hold_chains {stage parasitics report_file} {
    if {![info exists ::hold_chain_count]} { set ::hold_chain_count 0 }
    set cell [expr {[info exists ::env(HOLD_CHAIN_CELL)] && $::env(HOLD_CHAIN_CELL) ne "" ? $::env(HOLD_CHAIN_CELL) : $::env(HOLD_BUF_CELL)}]
    set margin $::env(HOLD_SLACK_MARGIN)
    set guard $::env(SETUP_GUARD)
    set step $::env(HOLD_CHAIN_STEP)
    set rounds $::env(HOLD_CHAIN_ROUNDS)
    set setup_step [expr {[info exists ::env(HOLD_CHAIN_SETUP_STEP)] ? $::env(HOLD_CHAIN_SETUP_STEP) : 0.0}]
    set report [open $report_file a]
    puts $report ""
    puts $report "Hold chains, $stage: $cell, margin $margin ps, setup guard $guard ps and $setup_step ps a buffer, $step ps a buffer assumed at FF"
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack]
        set short 0
        set guarded 0
        set ports 0
        set inserted 0
        # Path ends do not survive a netlist edit, so every figure is read before the first insert.
        set seen [dict create]
        set work {}
        # A pin query may update timing and free the path ends, so those are read out first.
        set ends {}
        foreach path $paths {
            lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
        unset paths
        foreach end $ends {
            lassign $end name hold
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set port [llength [get_ports -quiet $name]]
            set setup [expr {$port ? "INF" : [get_property [get_pins $name] slack_max]}]
            lappend work [list $name $port $hold $setup]
        }
        foreach entry $work {
            lassign $entry name is_port hold setup
            incr short
            if {$is_port} {
                incr ports
                continue
            }
            set count [expr {int(ceil(($margin - $hold) / $step))}]
            if {$count < 1} { set count 1 }
            if {$count > 3} { set count 3 }
            if {$setup ne "INF" && $setup < $guard + $count * $setup_step} {
                incr guarded
                continue
            }
            hold_chain_insert [get_pins $name] $cell $count $round
            incr inserted $count
        }
        incr added $inserted
        estimate_parasitics $parasitics
        puts $report [format "round %d: %d endpoints under the margin (%d ports, %d held by setup), %d buffers; hold WNS %.1f ps fast, setup WNS %.1f ps slow" \
            $round $short $ports $guarded $inserted \
            [worst_slack -corner fast -min] [worst_slack -corner slow -max]]
        flush $report
        if {!$inserted} break
    }
    puts $report "hold chain buffers added: $added"
    close $report
    puts "hold_chains: $stage, $added buffers"
    return $added
}
