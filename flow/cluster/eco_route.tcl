# Detailed route of an ECO round on a routed top, again after a pin without access point
#
# The third round of top run 8 stopped ten minutes into its detailed route with
# "[ERROR DRT-1231] Pin u_sched/read_hist_bank\[3\]\[1\]$_DFF_P_/SE does not have access point", on a net
# that the round had not touched: the changed cells beside such a pin take its access points while the
# net's old wire still ends there. The router's output is read back; on DRT-1231 the wires of the named
# pins' nets are removed, keeping their guides, and the route is run again, at most three times. Any other
# error stops the stage.
proc eco_detailed_route {label args} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        utl::redirectStringBegin
        set failed [catch {detailed_route {*}$args} message]
        set text [utl::redirectStringEnd]
        puts $text
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
            error $message
        }
        set nets {}
        foreach {line pin} $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "$label: no instance for the pin $pin of DRT-1231"
            }
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "$label: no net on the pin $pin of DRT-1231"
            }
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "$label: wire of $name removed after DRT-1231, route attempt $attempt"
        }
    }
    error "$label: detailed route still stops on pins without access point after three attempts"
}
