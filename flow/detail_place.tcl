# pin channels
# the channels' partial blockages steer global placement only. The legalizer takes every blockage
# as hard and fails on the fixed end caps under them, and a soft partial blockage is no legal DEF,
# so they are removed before legalization
set channels 0
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
    incr channels
  }
}
puts "detailed placement: $channels channel blockages removed"
