# ============================================================================
# picture.tcl : top layout picture with the tone bus registers coloured
# ============================================================================

# QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/xtc_top/picture.tcl,
# with XTC_ODB and XTC_PICTURE (a .png) in the environment. XTC_ROUTED=1
# shows the routing layers as well, and XTC_RESOLUTION sets um per pixel.
if {![gui::enabled]} {
    read_db $::env(XTC_ODB)
    gui::show "source [info script]" false
} else {
    set routed [expr {[info exists ::env(XTC_ROUTED)] && $::env(XTC_ROUTED)}]
    gui::set_display_controls "Nets/*"               visible $routed
    gui::set_display_controls "Layers/*"             visible $routed
    gui::set_display_controls "Layers/TopMetal1"     visible false
    gui::set_display_controls "Instances/*"          visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Regions"         visible true

    # tone bus registers
    select -type Inst -name {u_tone_input.*} -highlight 0
    select -type Inst -name {u_clone*}       -highlight 1
    gui::clear_selections

    set resolution [expr {[info exists ::env(XTC_RESOLUTION)] ? $::env(XTC_RESOLUTION) : 1.5}]
    gui::fit
    save_image -resolution $resolution $::env(XTC_PICTURE)
}
