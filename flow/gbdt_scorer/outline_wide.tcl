# ==========================================================================
# outline_wide.tcl  Released top: two rows of four tiles
# ==========================================================================

# --------------------------------------------------------------------------
# Rows and columns
# --------------------------------------------------------------------------
# One pair of rows about one spine, with a column of top logic on the west
# side for the fabric interface, reduction, reset control and APB slave.
set tile_columns    4
set tile_pairs      1
set west_width      50.0
set band_height     0.0
set south_strip     0

# --------------------------------------------------------------------------
# Top logic
# --------------------------------------------------------------------------
# The root station stands where the west column meets the spine. Score
# collection and reduction stay together in the west column, north of the
# spine, so that the pop of all eight FIFOs and the adder tree are short.
# The APB slave takes the south end of the column, at its pins.
proc unit_boxes {} {
    global west_right spine_bottom spine_top core_left core_bottom
    dict create \
        root    [list [expr {$west_right - 20}] [expr {[lindex $spine_bottom 0] - 8}] $west_right [expr {[lindex $spine_top 0] + 8}]] \
        collect [list $core_left [expr {[lindex $spine_top 0] + 10}] $west_right [expr {[lindex $spine_top 0] + 60}]] \
        apb     [list $core_left $core_bottom $west_right [expr {$core_bottom + 30}]]
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# The fabric meets the west edge at the spine. Spans along the south edge
# count from the core's west edge.
set fabric_pin_strip spine
set fabric_pin_reach 14
set apb_pin_span     {2 26}
set scan_pin_span    {30 42}
