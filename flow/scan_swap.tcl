# Scan flops in place of plain flops, before any placement

namespace eval scan_swap {
    # Twin with a scan mux: dfrtp_2 -> sdfrtp_2, edfxtp_1 -> sedfxtp_1
    proc twin {db master} {
        set name [$master getName]
        if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $name -> library cell]} {
            return NULL
        }
        return [$db findMaster "${library}s$cell"]
    }

    proc signal_pins {master} {
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                lappend pins [$mterm getName]
            }
        }
        return $pins
    }

    proc run {} {
        set db [ord::get_db]
        set block [ord::get_db_block]
        set swapped 0
        set missing {}

        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![regexp {^sky130_fd_sc_hd__e?df} [$master getName]]} {
                continue
            }
            set scan [twin $db $master]
            if {$scan eq "NULL"} {
                lappend missing [$master getName]
                continue
            }
            set pins [signal_pins $master]
            foreach pin $pins {
                if {[$scan findMTerm $pin] eq "NULL"} {
                    error "scan_swap: [$scan getName] lacks pin $pin of [$master getName]"
                }
            }

            # Keep the name and every connection, then the scan pins stay open for stitching
            set name [$inst getName]
            set nets {}
            foreach pin $pins {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    lappend nets $pin $net
                }
            }
            odb::dbInst_destroy $inst
            set new [odb::dbInst_create $block $scan $name]
            foreach {pin net} $nets {
                [$new findITerm $pin] connect $net
            }
            incr swapped
        }

        if {[llength $missing] > 0} {
            error "scan_swap: no scan twin for [lsort -unique $missing]"
        }
        puts "scan_swap: $swapped flops now scan flops"
    }
}

scan_swap::run
