# ----------------------------------------------------------------
# scan_swap.tcl
# Swap plain flops for their mux-D scan twins
# ----------------------------------------------------------------

source flow/settings.tcl
read_db $build/2_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ================================================================
# Scan enable
# ================================================================

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# ================================================================
# Swap
# ================================================================

# DFFHQNxN becomes SDFHxN of the same flavour. The instance is made
# anew under its own name, since the twin has two more pins.
set swapped  0
set excluded {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
        continue
    }
    if {[llength [lmap pattern $scan_exclude { if {![string match $pattern $name]} continue; set pattern }]]} {
        lappend excluded $name
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}
global_connect

stage_note "$swapped flops swapped for scan flops, [llength $excluded] kept off the chains"
set report [open $build/scan_swap.txt w]
puts $report "swapped  $swapped"
foreach name $excluded {
    puts $report "excluded $name"
}
close $report

# ================================================================
# Checkpoint
# ================================================================

write_db $build/3_scan.odb
