# ----------------------------------------------------------------
# upf_read.tcl
# Read a level's power intent onto its placed netlist
# ----------------------------------------------------------------

# Environment: LEVEL, UPF_NETLIST, UPF_FILE, UPF_OUT, TECH_LEF,
# CELL_LEFS and MACRO_LEFS. An element or enable that names nothing
# is read without a message, so both are looked up here.
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $env(UPF_NETLIST)
link_design $env(LEVEL)

read_upf -file $env(UPF_FILE)

set block  [ord::get_db_block]
set faults {}

# ================================================================
# Domains
# ================================================================

set domains [$block getPowerDomains]
if {[llength $domains] == 0} {
    lappend faults "no power domain read"
}
foreach domain $domains {
    set elements [$domain getElements]
    foreach element $elements {
        if {$element ne "." && [$block findInst $element] eq "NULL"} {
            lappend faults "domain [$domain getName]: no instance $element"
        }
    }
    puts [format "domain     %-8s %s" [$domain getName] [expr {$elements eq "." ? "scope" : $elements}]]
}

# ================================================================
# Isolation
# ================================================================

# The netlist is flat, so a register u/r is an instance named u.r,
# with the type suffix that synthesis gave it.
proc register_of {signal} {
    set flat [string map {/ .} $signal]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {$name eq $flat || [string match "$flat\$*" $name]} {
            return $name
        }
    }
    return ""
}

set isolations [$block getIsolations]
if {[llength $isolations] == 0} {
    lappend faults "no isolation read"
}
foreach isolation $isolations {
    set domain [$isolation getPowerDomain]
    set signal [$isolation getIsolationSignal]
    if {$domain eq "NULL"} {
        lappend faults "isolation [$isolation getName]: no domain"
        continue
    }
    set register [register_of $signal]
    if {$register eq ""} {
        lappend faults "isolation [$isolation getName]: enable $signal is no register"
    }
    puts [format "isolation  %-8s %s of %s, clamp %s, enable %s (%s) %s, location %s" \
              [$isolation getName] [$isolation getAppliesTo] [$domain getName] [$isolation getClampValue] \
              $signal $register [$isolation getIsolationSense] [$isolation getLocation]]
}

# ================================================================
# Result
# ================================================================

write_upf $env(UPF_OUT)
foreach fault $faults {
    puts "FAIL  $env(LEVEL): $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "UPF READ  $env(LEVEL): domains [llength $domains], isolation strategies [llength $isolations]"
