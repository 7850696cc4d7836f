# =============================================================================
# synth.tcl  gatesyn synthesis of one level to ASAP7 cells
# =============================================================================

set settings [dict create parameters {} boxes {} threads 4 sdc_dir /opt/signoff]
foreach {key value} $argv {
    dict set settings $key $value
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out
set_thread_count [dict get $settings threads]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
read_liberty [dict get $settings libs]

read_lef [dict get $settings lefs]

# Scan swaps every flop for an SDFH after the floorplan, so only flops with
# an SDFH twin (DFFHQN) may be used. Flops stay LVT so that the SLVT share
# goes to logic. Weak xp cells are barred as in the platform.
set_dont_use {
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
    DFFHQN*_ASAP7_75t_SL
    *x1p*_ASAP7* *xp*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
set sources {}
foreach list [dict get $settings lists] {
    set channel [open $list]
    foreach line [split [read $channel] \n] {
        regsub {(#|//).*$} $line {} line
        set line [string trim $line]
        if {$line ne ""} {
            lappend sources $line
        }
    }
    close $channel
}

set options {}
foreach parameter [dict get $settings parameters] {
    lappend options -parameter $parameter
}
foreach box [dict get $settings boxes] {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$options $sources

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------
# Every register of the RTL keeps its name, its polarity and its own flop,
# also where it is constant or equal to another, so that the sign-off's
# register-by-register comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
read_sdc -read_dir [dict get $settings sdc_dir] [dict get $settings sdc]

# Port budgets count from the mean clock arrival at the registers, so every
# clock is taken to reach its registers at 0. Without a latency synthesis
# would charge the depth of its own tree estimate to every output.
set_clock_latency 0 [all_clocks]

# Clock gates of the RTL stay as instantiated, also one that is always open
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [string match ICG* [get_name $master]]} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
file delete -force $out/stages
synthesize -stages $out/stages
write_netlist $out/synth.v

report_results
report_estimate -path_count 2
report_checks -path_count 5

# -----------------------------------------------------------------------------
# Cell report
# -----------------------------------------------------------------------------
set usage [dict create]
set total 0
set flops 0
set buffers 0
set inverters 0
set gates 0
set slvt 0
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} {
        continue
    }
    set cell_area [get_property $cell area]
    dict incr usage $master
    incr total
    set area [expr {$area + $cell_area}]
    if {[string match *_SL $master]} {
        incr slvt
    }
    if {[string match DFF* $master] || [string match SDF* $master]} {
        incr flops
    } elseif {[string match ICG* $master]} {
        incr gates
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[get_property $cell is_inverter]} {
        incr inverters
    }
}

set slack [worst_slack -max]
set report [open $out/synth.cells.rpt w]
puts $report [format "%-28s %s" design $top]
puts $report [format "%-28s %s" parameters [join [dict get $settings parameters] " "]]
puts $report [format "%-28s %d" cells $total]
puts $report [format "%-28s %d" flops $flops]
puts $report [format "%-28s %d" clock_gates $gates]
puts $report [format "%-28s %d" buffers $buffers]
puts $report [format "%-28s %d" inverters $inverters]
puts $report [format "%-28s %.2f" area_um2 $area]
puts $report [format "%-28s %.2f" slvt_percent [expr {$total ? 100.0 * $slvt / $total : 0.0}]]
puts $report [format "%-28s %.1f" worst_slack_ps $slack]
puts $report [format "%-28s %.1f" total_negative_slack_ps [total_negative_slack -max]]
puts $report ""
foreach master [lsort [dict keys $usage]] {
    puts $report [format "%-28s %d" $master [dict get $usage $master]]
}
close $report
