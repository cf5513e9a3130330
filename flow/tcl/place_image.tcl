# placement picture of a level: IMAGE_DB in, IMAGE_PNG out; the drawing runs inside the GUI
if {![info exists ::image_drawing]} {
    set ::image_drawing 1
    read_db $::env(IMAGE_DB)
    gui::show "source [info script]" false
} else {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {$height / 700.0}] $::env(IMAGE_PNG)
}
