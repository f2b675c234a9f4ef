# Legal placement, legal macros and connected supplies on a placed DEF.
# Usage: openroad -no_init -exit scripts/check_placed.tcl with DEF_FILE set.

source [file join [file dirname [info script]] read_layout.tcl]
read_layout -def $::env(DEF_FILE)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set failures 0

proc verdict {name passed text} {
    global failures
    if {$passed} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr failures
    }
}

# STANDARD CELLS
# check_placement raises an error on any violation and returns nothing otherwise.
if {[catch {check_placement -verbose} result]} {
    verdict placed_cells 0 "check_placement: $result"
} else {
    verdict placed_cells 1 "no placement violation"
}

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
set problems {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend problems "$name lies outside the die"
    }
    set origin [$inst getOrigin]
    if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
verdict placed_macros [expr {[llength $macros] == 8 && [llength $problems] == 0}] \
    "[llength $macros] macros (8 wanted) [join $problems {; }]"

# SUPPLIES
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} {
        verdict supply_$net 0 "check_power_grid stopped: $result"
    } else {
        verdict supply_$net 1 "every instance reaches the grid"
    }
}

if {$failures} {
    puts "PLACED CHECK FAIL"
    exit 1
}
puts "PLACED CHECK PASS"
