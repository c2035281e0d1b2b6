source [file join [file dirname [info script]] regions.tcl]

set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]

proc macros_of {master_name} {
  upvar block block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Places a macro with its lower left corner at x y (microns), moved up to
# the nearest height at which its M4 pins lie on M4 tracks.
proc place {name x y orientation} {
  upvar block block dbu dbu m4_origin m4_origin m4_pitch m4_pitch
  set master [[$block findInst $name] getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_center [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  set y [expr {round($y * $dbu)}]
  set y [expr {$y + (($m4_origin - $y - $pin_center) % $m4_pitch)}]
  set x [expr {round($x * $dbu)}]
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus LOCKED
  return [expr {double($y) / $dbu}]
}

proc size_of {master_name} {
  upvar block block dbu dbu
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# prefetch array: the low macros of the four banks face the west channel
# and the high macros the east channel, so that each channel carries one
# half of the fill and read data. Bank b sits in row b mod 2 and, within
# its channel, on the west side for banks 0 and 1 and the east for 2 and 3.
lassign [size_of fakeram7_64x256] width height
set columns [list \
  $array_x0 MY \
  [expr {$array_x0 + $width + $array_channel}] R0 \
  [expr {$array_x0 + 2 * $width + $array_channel}] MY \
  [expr {$array_x0 + 3 * $width + 2 * $array_channel}] R0]
set index_macros [macros_of fakeram7_64x256]
if {[llength $index_macros] != 8} {
  utl::error FLW 912 "The prefetch array needs 8 fakeram7_64x256, and the design has [llength $index_macros]."
}
set array_y1 $array_y0
foreach name $index_macros {
  if {![regexp {g_bank\\?\[([0-3])\\?\]\.(low|high)\.} $name -> bank half]} {
    utl::error FLW 915 "Prefetch macro $name names no bank and half."
  }
  set column [expr {($half eq "high" ? 2 : 0) + $bank / 2}]
  set y [expr {$array_y0 + ($bank % 2) * ($height + $array_street)}]
  set placed_y [place $name [lindex $columns [expr {2 * $column}]] $y [lindex $columns [expr {2 * $column + 1}]]]
  set array_y1 [expr {max($array_y1, $placed_y + $height)}]
}

# The read-side macros stand a gap above the array. Abutting it (runs a1,
# c6 and d1), the key-cache macros' rd_out[0] lies on M4 48 nm above their
# lower edge, and so 48 nm from the prefetch macros' M4 obstruction, where
# the M4 spacing table of the technology LEF wants 72 nm between a wide
# shape and a minimum wire: the router left three spacing violations
# there. Two M4 pitches (96 nm) give that pin 144 nm, keep the macros' pins
# on the M4 tracks, and leave no M4 track in the gap (a wire there would
# need 72 nm on each side).
set read_side_gap [expr {2.0 * $m4_pitch / $dbu}]
set array_y1 [expr {$array_y1 + $read_side_gap}]

# key cache: two facing pairs on the read side, on top of the array's west end
lassign [size_of fakeram7_128x64] width height
set key_macros [macros_of fakeram7_128x64]
set x $array_x0
foreach {first second} $key_macros {
  place $first $x $array_y1 MY
  place $second [expr {$x + $width + $array_channel}] $array_y1 R0
  set x [expr {$x + 2 * $width + $array_channel}]
}
set read_side_x $x

# fetch reorder and write tracking: the six small register files, told
# apart by their instance names (fetch.* and channels[C].channel.track.*).
# Telling them apart by the nearest port group through the logic gave
# channel 3's tracking file to wr2_* in one synthesis.
set fetch_macros {}
set track_macros [dict create]
foreach name [macros_of fakeregfile_32x46] {
  if {[string match fetch.* $name]} {
    lappend fetch_macros $name
  } elseif {[regexp {^channels\\?\[([0-3])\\?\]\.channel\.track\.} $name -> channel]} {
    dict lappend track_macros wr${channel}_* $name
  } else {
    utl::error FLW 916 "Register file $name is neither a fetch-reorder nor a write-tracking file."
  }
}
if {[llength $fetch_macros] != 2 || [dict size $track_macros] != 4} {
  utl::error FLW 913 "Expected 2 fetch-reorder and 4 write-tracking register files, found $fetch_macros and $track_macros."
}

# fetch reorder: a facing pair on the read side, east of the key cache
lassign [size_of fakeregfile_32x46] width height
lassign $fetch_macros first second
place $first $read_side_x $array_y1 MY
place $second [expr {$read_side_x + $width + $array_channel}] $array_y1 R0

# write tracking: each under the middle of its write master's pins
dict for {group names} $track_macros {
  set pins_x {}
  foreach term [$block getBTerms] {
    if {[string match $group [$term getName]]} {
      set box [[lindex [$term getBPins] 0] getBBox]
      lappend pins_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set middle [expr {([tcl::mathfunc::min {*}$pins_x] + [tcl::mathfunc::max {*}$pins_x]) / 2}]
  place [lindex $names 0] [expr {$middle - $width / 2}] [expr {$core_y1 - $height - double($m4_pitch) / $dbu}] R0
}

# put contexts: two facing columns of two, against the array's east side in
# the south half
lassign [size_of fakeregfile_64x64] width height
set context_macros [macros_of fakeregfile_64x64]
set y $array_y0
foreach {first second} $context_macros {
  set y [place $first $array_x1 $y MY]
  place $second [expr {$array_x1 + $width + $array_channel}] $y R0
  set y [expr {$y + $height}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    utl::error FLW 914 "Macro [$inst getName] has no place in the floorplan."
  }
}
