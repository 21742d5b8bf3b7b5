# Functional-mode timing of the layout at one corner, for the project's own clock and capture checks.

proc fail {message} {
    puts "FAIL $message"
    exit 2
}

foreach name {CORNER DEF MACRO_LEFS SDC OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "timing: $name is not set"
    }
}
set corner $::env(CORNER)
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]
foreach file [concat $::env(DEF) $::env(MACRO_LEFS) $::env(SDC)] {
    if {![file readable $file]} {
        fail "timing: $file does not exist"
    }
}
if {!$estimate && ![string match *.v $::env(DEF)] && (![info exists ::env(SPEF)] || ![file readable $::env(SPEF)])} {
    fail "timing: no extracted parasitics for $corner ([expr {[info exists ::env(SPEF)] ? $::env(SPEF) : {SPEF not set}}])"
}
# Parasitics extracted before the layout was last written belong to another layout
if {!$estimate && ![string match *.v $::env(DEF)] && [file mtime $::env(SPEF)] < [file mtime $::env(DEF)]} {
    fail "timing: $::env(SPEF) is older than $::env(DEF)"
}
file mkdir $::env(OUT)

# Libraries: cells at the corner, SRAMs at their only (typical) view
switch -- $corner {
    ss_100C_1v60 { set role slow }
    ff_n40C_1v95 { set role fast }
    tt_025C_1v80 { set role typical }
    default { fail "timing: unknown corner $corner" }
}
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}

# Layout
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
# A Verilog netlist in place of the DEF serves the small bad-input cases, timed without wires
set layout_only [string match *.v $::env(DEF)]
if {$layout_only} {
    read_verilog $::env(DEF)
    link_design ace
} else {
    read_def $::env(DEF)
}

# Constraints as sign-off reads them in func, with the tree built
set ::env(SCAN_EN) 0
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1

# Parasitics come before the SDC, because the port budgets read the tree's arrival
if {$layout_only} {
    set parasitics "no wires"
} elseif {$estimate} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
} else {
    # The SPEF names its own hierarchy divider
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
    sta::set_path_divider $divider
    read_spef $::env(SPEF)
    sta::set_path_divider /
    set parasitics "parasitics extracted ([file tail $::env(SPEF)])"
}
read_sdc $::env(SDC)
if {$estimate && !$layout_only} {
    estimate_parasitics -placement
}

# Arrivals everywhere, so that paths can be read pin by pin
sta::find_timing 1

# Active clock transition at a sink pin, by the pin's name
proc active_transition {pin} {
    switch -- [get_property $pin lib_pin_name] {
        CLK - clk0 - clk1 - GATE { return rise }
        CLK_N - GATE_N { return fall }
    }
    fail "timing: [get_full_name $pin] is a clock pin of unknown polarity"
}

# Clock edge of each propagated path at a pin: {clock edge arrival_ns}
proc clock_arrivals {pin transition min_max} {
    set found {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator $transition $min_max]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {![regexp {^(?:\d+ )?\S+ [\^v](?:max|min) (\S+) ([\^v]) \(clock (prop|ideal)\)} $tag -> clock edge kind]} {
                fail "timing: unparsed path tag at [get_full_name $pin]: $tag"
            }
            if {$kind ne "prop"} {
                fail "timing: $clock is ideal at [get_full_name $pin]"
            }
            lappend found [list $clock [expr {$edge eq "^" ? "rise" : "fall"}] [expr {[$path arrival] * 1e9}]]
        }
        $paths finish
    }
    return $found
}

# Latency of the clock at a sink: late (max) or early (min), in ns from the source edge
proc sink_latency {pin clock min_max} {
    set transition [active_transition $pin]
    set waveform [lmap time [[get_clocks $clock] waveform] {expr {$time * 1e9}}]
    set latency ""
    foreach arrival [clock_arrivals $pin $transition $min_max] {
        lassign $arrival name edge time
        if {$name ne $clock} {
            fail "timing: [get_full_name $pin] is also clocked by $name"
        }
        set value [expr {$time - ($edge eq "rise" ? [lindex $waveform 0] : [lindex $waveform 1])}]
        if {$latency eq "" || ($min_max eq "max" ? $value > $latency : $value < $latency)} {
            set latency $value
        }
    }
    if {$latency eq ""} {
        fail "timing: $clock does not reach [get_full_name $pin]"
    }
    return $latency
}
