# SRAM row along the north core edge, in data-flow order

# Pins are on the macro's west edge in R0; MY turns them east
set macro_row {
    u_framer/u_buffer MY west
    u_fft/u_delay64   MY west
    u_fft/u_delay32   MY west
    u_coef/u_bank0    MY middle
    u_coef/u_bank1    R0 middle
    u_ifft/u_delay32  R0 east
    u_ifft/u_delay64  R0 east
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Instances by wrapper path; flattening writes the hierarchy with '.' or '/'
proc find_macro {path} {
    set pattern "^[string map {/ {[./]}} $path]\[./\]"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "macro $path: [llength $found] instances match" }
    return [lindex $found 0]
}

# Width of each group with its channels: pin side 6 um, other sides 2 um
proc group_width {group} {
    set width 0.0
    foreach {path orient where} $::macro_row {
        if {$where ne $group} continue
        set master [[find_macro $path] getMaster]
        set width [expr {$width + [$master getWidth] / double($::dbu) + $::pin_channel + $::side_channel}]
    }
    return $width
}

# The west group starts at the core's west edge and the east group ends at its east edge, with
# no channel against the edge; the bank pair is centred so that its pins share one channel.
set cursor(west) [expr {$core_x0 - $side_channel}]
set cursor(middle) [expr {($core_x0 + $core_x1 - [group_width middle]) / 2}]
set cursor(east) [expr {$core_x1 + $side_channel - [group_width east]}]

foreach {path orient where} $macro_row {
    set inst [find_macro $path]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$orient eq "MY"} {
        set x [expr {$cursor($where) + $side_channel}]
        set cursor($where) [expr {$x + $width + $pin_channel}]
    } else {
        set x [expr {$cursor($where) + $pin_channel}]
        set cursor($where) [expr {$x + $width + $side_channel}]
    }
    # Bottom-left on the site grid in x and on the M4 track pitch in y, so the pins sit on tracks
    set x [expr {$core_x0 + round(($x - $core_x0) / 0.054) * 0.054}]
    set y [expr {floor(($core_y1 - $height) / 0.048 + 1e-6) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro %-18s %-20s %s at (%.3f, %.3f)" $path [$master getName] $orient $x $y]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} { error "macro [$inst getName] is not in the macro row" }
}

# Keep standard cells out of the macros' channels while placing
foreach channel [macro_channels] {
    create_blockage -region [lmap value $channel {expr {$value / double($dbu)}}]
}
