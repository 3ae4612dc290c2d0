# PIN BAND ROOM
# The input buffers, their diodes and the hold repair's delay cells all compete for the sites at the west end of
# the band. Global placement is held to half density over the first 20 um of the band's rows, which leaves the
# first 15 um 31% filled after detailed placement instead of 60%, and 44% with the diodes. The lane registers at
# the east end are sensitive to it: a keep-out at 40%, with a margin of 0 or 10 um, or on the east end as well,
# left one or two of them out of their 30 um reach of the band (check_floorplan.py). The keep-out is soft, so the
# legalizer, the clock tree and the repairs still use its sites.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_bottom [$core yMax]
set band_top [$core yMin]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if { [$bterm getIoType] eq "INPUT" && [$box xMax] <= [$core xMin] } {
    set band_bottom [expr {min($band_bottom, [$box yMin])}]
    set band_top [expr {max($band_top, [$box yMax])}]
  }
}

set margin [ord::microns_to_dbu 5]
set width [ord::microns_to_dbu 20]
set keepout [odb::dbBlockage_create $block [$core xMin] [expr {$band_bottom - $margin}] \
  [expr {[$core xMin] + $width}] [expr {$band_top + $margin}]]
$keepout setMaxDensity 50
$keepout setSoft
puts "pin band keep-out: x [ord::dbu_to_microns [$core xMin]] to [ord::dbu_to_microns [expr {[$core xMin] + $width}]],\
  y [ord::dbu_to_microns [expr {$band_bottom - $margin}]] to [ord::dbu_to_microns [expr {$band_top + $margin}]] um,\
  max density [$keepout getMaxDensity]%"
