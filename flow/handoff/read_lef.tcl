# ==========================================================================
# read_lef.tcl  Delivered abstract read with the kit's technology LEF
# ==========================================================================

set platform $::env(PLATFORM_DIR)
set design   $::env(DESIGN)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF_FILE)

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "read_lef: no macro $design in $::env(LEF_FILE)" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Outline, pins and obstructions as read
# --------------------------------------------------------------------------
set channel [open $::env(REPORT_FILE) w]
puts $channel "# lef $design"
puts $channel [format "macro %s %s %.3f %.3f" $design [$master getType] \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]

foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    puts $channel "pin $name [$mterm getIoType] [$mterm getSigType] [llength [$mterm getMPins]]"
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} { error "read_lef: pin $name has a shape on no routing layer" }
            puts $channel [format "shape %s %s %.3f %.3f %.3f %.3f" $name [$layer getName] \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}

foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    puts $channel [format "obstruction %s %.3f %.3f %.3f %.3f" [$layer getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts $channel "# end"
close $channel
