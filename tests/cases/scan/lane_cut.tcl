# ============================================================================
# lane_cut.tcl : chain 3 cut at its 700th flop
# ============================================================================

# expect: chain3/shift

source [file join [file dirname [info script]] netlist_edit.tcl]

set flop [chain_flop 3 700]
set from [string first " $flop (" $text]
set pin  [string first ".SI(" $text $from]
set end  [string first ")" $text $pin]
set text [string replace $text $pin $end ".SI()"]

save
