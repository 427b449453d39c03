# ============================================================================
# scan_swap.tcl  Replace every flip-flop by its scan twin
# ============================================================================

# Needs scan_enable_port and unscanned_masters.

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

set swapped   0
set unscanned 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![regexp {^DFF} $name]} {
        continue
    }
    set skip 0
    foreach pattern $unscanned_masters {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        incr unscanned
        continue
    }

    if {![regsub {^DFF([HL])QN(x[0-9]+)_} $name {SDF\1\2_} twin_name]} {
        error "scan swap: $name has no scan twin ([$inst getName])"
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan swap: $twin_name is not in the libraries"
    }

    # A scan flop has two more pins, which the database will not swap in
    # place, so the twin is built beside the old cell and takes its name,
    # by which equivalence and the register check pair it with the RTL. It
    # also takes the old cell's place in a region's group.
    set inst_name [$inst getName]
    set group [$inst getGroup]
    set new [odb::dbInst_create $block $twin scan_swap_$swapped]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$new findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    if {$group ne "NULL"} {
        $group addInst $new
    }
    $new rename $inst_name
    [$new findITerm SE] connect $scan_enable_net
    incr swapped
}

puts "scan swap: $swapped flip-flops replaced, $unscanned left out"
