# ============================================================================
# tile_picture.tcl : placed tile picture with stage registers coloured
# ============================================================================
#
# QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/tile_picture.tcl
# with XTC_ODB and XTC_PICTURE (a .png) in the environment. The drawing
# runs inside the headless viewer, which this file starts on itself.

if {![gui::enabled]} {
    read_db $::env(XTC_ODB)
    gui::show "source [info script]" false
} else {
    gui::set_display_controls "Nets/*"               visible false
    gui::set_display_controls "Layers/*"             visible false
    gui::set_display_controls "Instances/*"          visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Regions"         visible true

    # stage registers
    select -type Inst -name {*.T0_*}        -highlight 0
    select -type Inst -name {*.T[123]_*}    -highlight 1
    select -type Inst -name {*.SA_*}        -highlight 2
    select -type Inst -name {*.SB_*}        -highlight 3
    select -type Inst -name {*.OUT_*}       -highlight 4
    select -type Inst -name {*.cap_sample*} -highlight 4
    select -type Inst -name {u_sets.*}      -highlight 5
    gui::clear_selections

    gui::fit
    save_image -resolution 0.8 $::env(XTC_PICTURE)
}
