# ==========================================================================
# outline_tall.tcl  Tall derivative: four rows of two tiles
# ==========================================================================

# --------------------------------------------------------------------------
# Rows and columns
# --------------------------------------------------------------------------
# Two pairs of rows, each about its own spine, with a band of top logic
# between the pairs in place of the west column.
set tile_columns    2
set tile_pairs      2
set west_width      0.0
set band_height     24.0

# The edge margin under the lowest row holds a strip of rows for the port
# buffers of the south pins and the pclk tree's root, which would otherwise
# drive 111 um of wire up to the first spine.
set south_strip     1

# --------------------------------------------------------------------------
# Top logic
# --------------------------------------------------------------------------
# Collection and reduction take the band west of the channel, the root
# station the band at the channel, where the trunks to both spine stations
# start, and the APB slave the east end.
proc unit_boxes {} {
    global band_bottom band_top core_left core_right channel_middle
    dict create \
        root    [list [expr {$channel_middle - 15}] $band_bottom [expr {$channel_middle + 15}] $band_top] \
        collect [list [expr {$core_left + 40}] $band_bottom [expr {$core_left + 103}] $band_top] \
        apb     [list [expr {$core_right - 40}] $band_bottom $core_right $band_top]
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# The fabric meets the west edge within the band's height. APB and the
# top's chains leave by the south edge under the east column.
set fabric_pin_strip band
set fabric_pin_reach 11
set apb_pin_span     {178 234}
set scan_pin_span    {125 137}
