# Picture of a placed or routed level for the run records
# Usage: ODB=level.odb PNG=runs/level.png [RESOLUTION=um_per_pixel] QT_QPA_PLATFORM=offscreen \
#        openroad -no_init -no_splash -exit scripts/layout_picture.tcl

foreach name {ODB PNG} {
    if {![info exists ::env($name)]} {
        puts "layout_picture: FAIL, $name is not set"
        exit 1
    }
}
if {![file exists $::env(ODB)]} {
    puts "layout_picture: FAIL, $::env(ODB) does not exist"
    exit 1
}
read_db $::env(ODB)

# About 700 pixels along the die's longer side unless given
set block [ord::get_db_block]
set die [$block getDieArea]
set longest [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
set ::picture_resolution [expr {$longest / 700.0}]
if {[info exists ::env(RESOLUTION)]} {
    set ::picture_resolution $::env(RESOLUTION)
}

# The picture is drawn by the layout viewer, which runs the commands below when it is ready
set ::picture_commands {
    gui::fit
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $::picture_resolution $::env(PNG)
}
gui::show $::picture_commands false

if {![file exists $::env(PNG)]} {
    puts "layout_picture: FAIL, no picture written"
    exit 1
}
puts "layout_picture: $::env(PNG)"
