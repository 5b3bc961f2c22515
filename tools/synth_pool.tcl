# ---------------------------------------------------------------
# synth_pool.tcl   Synthesis onto the spare pool's cell types
# ---------------------------------------------------------------

# A metal-only ECO can use only the cell types of the spare pool
# (POOL_CELLS), so every other combinational cell of the library is
# barred, and synth.tcl then runs as it stands. Flip-flops, clock gates
# and the tie cell stay free, so that every register keeps its name and
# kind for the comparison with the routed netlist.
set pool $env(POOL_CELLS)
if {![llength $pool]} {
    error "POOL_CELLS names no cell type"
}

set library [open $env(SLOW_LIB)]
set text    [read $library]
close $library

set barred {}
foreach {header cell} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text] {
    if {$cell in $pool || $cell eq $env(TIE_CELL)} continue
    if {[regexp {__(df|dlclkp|sdlclkp)} $cell]} continue
    lappend barred $cell
}
foreach cell $pool {
    if {[string first "\"$cell\"" $text] < 0} {
        error "pool cell $cell is not in $env(SLOW_LIB)"
    }
}

set env(DONT_USE_CELLS) [concat $env(DONT_USE_CELLS) $barred]
source [file join [file dirname [info script]] synth.tcl]
