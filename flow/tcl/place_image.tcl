# placement picture of a level: IMAGE_DB in, IMAGE_PNG out, IMAGE_NETS highlighted; the drawing
# runs inside the GUI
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
    # clock trunk: IMAGE_NETS names the nets to draw, with their drivers
    if {[info exists ::env(IMAGE_NETS)]} {
        set drawn 0
        foreach net [[ord::get_db_block] getNets] {
            if {[string match $::env(IMAGE_NETS) [$net getName]]} {
                gui::highlight_net [$net getName] 1
                incr drawn
            }
        }
        if {$drawn == 0} {
            utl::error FLW 979 "no net matches $::env(IMAGE_NETS)"
        }
    }
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {$height / 700.0}] $::env(IMAGE_PNG)
}
