# Scan flip-flop swap

# Swap each flip-flop for its scan twin
# A scan flop has two more pins than its twin, so the database cannot swap
# the master in place: a new instance takes over the name and the nets.
set db [ord::get_db]
set block [ord::get_db_block]
# Spare flip-flops stay plain: they are on no chain, and a change that uses
# one leaves it outside scan until the next full layout.
set swapped 0
set spares 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavor]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    set twin [$db findMaster SDF${edge}${drive}_$flavor]
    if {$twin == "NULL"} {
        error "Scan: $master_name has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] != "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
}
puts "Scan: swapped $swapped flip-flops for scan flip-flops, left $spares spare flip-flops plain"
