# Setup repair of the ECO rounds
# In top run 12 the first round's rebuffering stopped with RSZ-0074 on u_xbar/_00666_, whose global route in
# the routed database reached 1 of its 11 pins. Where it stops so, the repair goes on without buffering, and
# the moves it had made stay.
proc eco_setup_repair {margin} {
    if {[catch {repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffer_removal -verbose} message]} {
        if {![string match *RSZ-0074* $message]} {
            error $message
        }
        puts "eco: setup repair stopped on RSZ-0074, repeated without buffering"
        repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffer_removal -skip_buffering -verbose
    }
}
