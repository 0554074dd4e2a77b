# The soft blockages beside the centre column have done their work in global placement. They are removed before
# the resizer and the legalizer, so repeaters and buffers may use the corridor and the channels.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Cells added since the grid join the supply nets.
global_connect
