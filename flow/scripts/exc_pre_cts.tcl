# Before the clock tree: strong buffers beside the partitions' far-reaching outputs, then the clock trunk.
source [file join [file dirname [info script]] exc_partition_outputs.tcl]
source [file join [file dirname [info script]] exc_clock_trunk.tcl]
