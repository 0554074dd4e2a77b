# Cells added since the grid (port buffers, repair buffers, lockup latches and their ties) join the supply nets.
global_connect
