# ============================================================================
# lane_swap.tcl : flops 100 and 101 of chain 2 swapped
# ============================================================================

# expect: chain2/order

source [file join [file dirname [info script]] netlist_edit.tcl]

set first  [chain_flop 2 100]
set second [chain_flop 2 101]
set text [string map [list " $first (" " @swap (" " $second (" " $first ("] $text]
set text [string map [list " @swap (" " $second ("] $text]

save
