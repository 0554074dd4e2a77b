source [file join [file dirname [info script]] chan_macros.tcl]

# WEST ROUTING CHANNEL
# Flush with the west edge, the FIFO cut the free column in two, and every net between the south pins and the
# logic north of the FIFO crossed it or went round its east end. Global routing overflowed over the FIFO, where
# Metal2 and Metal4 are blocked and Metal5 runs across. The FIFO moves 60 um east, and a placement blockage
# keeps the channel free of cells so that its vertical tracks serve those nets.
set channel_width 60.0
lassign [$macro(fifo) getLocation] fifo_x fifo_y
$macro(fifo) setPlacementStatus PLACED
$macro(fifo) setLocation [expr {$fifo_x + [ord::microns_to_dbu $channel_width]}] $fifo_y
$macro(fifo) setPlacementStatus FIRM

set fifo_box [$macro(fifo) getBBox]
set halo [ord::microns_to_dbu 20.0]
odb::dbBlockage_create $block [$core xMin] [expr {[$fifo_box yMin] - $halo}] [$fifo_box xMin] [expr {[$fifo_box yMax] + $halo}]
