source [file join [file dirname [info script]] .. common global_connect.tcl]

# INPUT DIODES
# The diodes are placed on the legalized placement, so that they take the free sites beside the input buffers
# before the tree's buffers and the hold repair's delay cells fill the pin band. Placed after the resize step, the
# legalizer gave them the sites left over by every other cell, up to 25 um from their gates.
source [file join [file dirname [info script]] .. common edge_diodes.tcl]
