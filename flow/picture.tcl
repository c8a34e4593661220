# ==========================================================================
# picture.tcl  Layout picture of a placed or routed level
# ==========================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
foreach lef [split [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] {
    if {$lef ne ""} {
        read_lef $lef
    }
}

read_def $::env(PICTURE_DEF)

# The power grid hides the cells at this size. save_image needs the viewer
# running, so the drawing runs inside it. With PICTURE_SPARES set, the wires
# are hidden and the spare groups, the decap cells and the revision tie pairs
# are drawn in the first three highlight colours.
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    if {[info exists ::env(PICTURE_SPARES)]} {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Layers/*" visible false
        select -type Inst -name spare_* -highlight 0
        select -type Inst -name DECAP_* -highlight 1
        select -type Inst -name *u_revision_bit* -highlight 2
    }

    # With PICTURE_NETS set, the other signal wires are hidden, and those
    # nets and the cells named by PICTURE_CELLS are drawn in the first two
    # highlight colours over PICTURE_AREA (x1 y1 x2 y2 in um).
    if {[info exists ::env(PICTURE_NETS)]} {
        gui::set_display_controls "Nets/Signal" visible false
        gui::set_display_controls "Nets/Clock" visible false
        foreach name $::env(PICTURE_NETS) {
            select -type Net -name $name -highlight 0
        }
        foreach name $::env(PICTURE_CELLS) {
            select -type Inst -name $name -highlight 1
        }
    }
    # With PICTURE_MASTERS set, the signal wires are hidden, and every cell
    # of those masters is drawn in the second highlight colour with its
    # output net in the first.
    if {[info exists ::env(PICTURE_MASTERS)]} {
        gui::set_display_controls "Nets/Signal" visible false
        gui::set_display_controls "Nets/Clock" visible false
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ni $::env(PICTURE_MASTERS)} continue
            select -type Inst -name [$inst getName] -highlight 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    select -type Net -name [[$iterm getNet] getName] -highlight 0
                }
            }
        }
    }
    if {[info exists ::env(PICTURE_AREA)]} {
        save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
    } else {
        save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
    }
} false
