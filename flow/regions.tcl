# Floorplan regions, shared by the pin and macro scripts. Lengths in microns.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# The pass-through band along the south edge carries the tx bus on M4 and
# M6. The bus may take 75% of those tracks, of which the supply via stacks
# leave about 80%.
set tx_wires [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] tx_in_*]]
set tracks_per_um 0.0
foreach layer {M4 M6} {
  set tracks_per_um [expr {$tracks_per_um + double($dbu) / [[$tech findLayer $layer] getPitch]}]
}
set band_height [expr {ceil($tx_wires / (0.75 * 0.8 * $tracks_per_um) / $row_height) * $row_height}]
set band_top [expr {$core_y0 + $band_height}]

# The prefetch array sits in the west above the band: 2 rows of 4 macros,
# columns facing in pairs across two channels, with a street between the
# rows for the west channel's read data on its way east.
set array_master [[ord::get_db] findMaster fakeram7_64x256]
set array_macro_width [expr {double([$array_master getWidth]) / $dbu}]
set array_macro_height [expr {double([$array_master getHeight]) / $dbu}]
set array_channel $::env(ARRAY_CHANNEL)
set array_street $::env(ARRAY_STREET)
set array_x0 $core_x0
set array_x1 [expr {$array_x0 + 4 * $array_macro_width + 2 * $array_channel}]
set array_y0 [expr {$band_top + $::env(MACRO_ROWS_HALO_Y)}]
set array_y1 [expr {$array_y0 + 2 * $array_macro_height + $array_street}]
