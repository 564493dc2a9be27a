# Row fill of the wgd block

# Fill every row and check that no site is left empty
# FILLERxp5 is one site wide and closes the odd gaps. It has no logic, so
# the cell list's ban on fractional drive does not bear on it. Decap cells
# are left out, since placed after routing they can break spacing to wires.
# Each threshold flavour has its own fillers, which the placer matches to
# the implant of the cells beside a gap.
set filler_cells {}
foreach flavour {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
proc fill_rows {} {
    global filler_cells

    # Drop the placement blockages
    # They kept cells out of thin strips and pin channels during placement,
    # and would now keep fill out of the rows under them.
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    filler_placement $filler_cells
    global_connect
    check_placement

    # Collect the cells of each row by their lower edge
    set row_cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
    }

    # Count the sites that no cell covers
    set empty_sites 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set covered 0
        if {[dict exists $row_cells [$row_box yMin]]} {
            foreach span [dict get $row_cells [$row_box yMin]] {
                lassign $span left right
                set left [expr {max($left, [$row_box xMin])}]
                set right [expr {min($right, [$row_box xMax])}]
                if {$right > $left} {
                    incr covered [expr {$right - $left}]
                }
            }
        }
        incr empty_sites [expr {([$row_box xMax] - [$row_box xMin] - $covered) / [[$row getSite] getWidth]}]
    }
    if {$empty_sites > 0} {
        error "Fill: $empty_sites sites of the rows are left empty"
    }
    puts "Fill: every site of [llength [$block getRows]] rows is filled"
}
