# ---------------------------------------------------------------
# spare_access.tcl   Spares whose pins the held wires shut in
# ---------------------------------------------------------------

source $::env(FLOW_SETTINGS)

read_liberty $::env(SLOW_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_def $::env(ECO_START_DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(RC_SETUP)

set block [ord::get_db_block]

# ===============================================================
# Spare list
# ===============================================================

set lines {}
set logic {}
set file [open $::env(ECO_SPARES)]
while {[gets $file line] >= 0} {
    lappend lines $line
    set words [regexp -inline -all {\S+} $line]
    if {[llength $words] != 5 || [string match #* [lindex $words 0]]} continue
    set inst [$block findInst [lindex $words 0]]
    if {$inst eq "NULL"} {
        error "spare [lindex $words 0] is not in the design"
    }
    set inputs 0
    foreach iterm [$inst getITerms] {
        incr inputs [$iterm isInputSignal]
    }
    if {![[$inst getMaster] isSequential] && $inputs} {
        lappend logic $inst
    }
}
close $file
if {![llength $logic]} {
    error "no logic spare in $::env(ECO_SPARES)"
}

# ===============================================================
# Held wires
# ===============================================================

# The tie nets into the logic spares lose their wire in the patch, since
# a used spare leaves them. Every other net keeps its wire, made special
# here, so that the router treats it as fixed metal.
set ties [dict create]
foreach inst $logic {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set ties [[$iterm getNet] getName] 1
        }
    }
}

set shape [odb::dbShape]
foreach entry [$block getNets] {
    if {[$entry isSpecial]} continue
    set wire [$entry getWire]
    if {[dict exists $ties [$entry getName]]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $entry ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set box [$via getBBox]
                odb::dbSBox_create $special $via \
                    [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $entry setSpecial
    foreach iterm [$entry getITerms] {
        $iterm setSpecial
    }
}

# ===============================================================
# Trial nets on the spares' pins
# ===============================================================

# The router finds ways into the pins of nets only, and those of one
# cell must not share a net, or it may join them where a used spare
# could not. Each pin is paired with the pin four places on in the list,
# which belongs to another spare, since no spare type has more than four
# signal pins.
set pins {}
foreach inst $logic {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        lappend pins $iterm
    }
}

set count 0
for {set first 0} {$first + 8 <= [llength $pins]} {incr first 8} {
    for {set offset 0} {$offset < 4} {incr offset} {
        set trial [odb::dbNet_create $block eco_trial_[incr count]]
        [lindex $pins [expr {$first + $offset}]] connect $trial
        [lindex $pins [expr {$first + $offset + 4}]] connect $trial
    }
}
set trial [odb::dbNet_create $block eco_trial_rest]
foreach iterm [lrange $pins $first end] {
    $iterm connect $trial
}

# ===============================================================
# Trial route
# ===============================================================

# The router stops at the first pin without a way in, and names the
# others of that call in its messages. Those spares are taken off the
# trial, and it runs again until every pin is reached.
set_routing_layers -signal $min_routing_layer-$::env(ECO_TOP_LAYER)
global_route -allow_congestion

set shut {}
for {set round 0} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -no_timing -skip_antennas -droute_end_iter 1 \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $::env(ECO_TOP_LAYER)} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    set found [regexp -all -inline {No access point for (\S+)/(\S+)[ .]} $text]
    if {![llength $found] || $round == 10} {
        error "trial route failed without a pin to take off: $message"
    }
    foreach {all name pin} $found {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [lsearch -exact $logic $inst] < 0} {
            error "pin $name/$pin without a way in is not on a spare"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
                $iterm disconnect
            }
        }
        lappend shut $name
    }
}
set shut [lsort -unique $shut]

# ===============================================================
# Results
# ===============================================================

set file [open $::env(RESULTS_DIR)/7_spares_open.txt w]
puts $file "# $::env(ECO_SPARES) less [llength $shut] spares whose pins the held wires shut in"
foreach line $lines {
    set name [lindex [regexp -inline {\S+} $line] 0]
    if {$name ni $shut} {
        puts $file $line
    }
}
close $file

set file [open $::env(REPORTS_DIR)/7_spares_shut.txt w]
puts $file [join $shut "\n"]
close $file
