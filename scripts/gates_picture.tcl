# ----------------------------------------------------------------
# gates_picture.tcl
# PNG picture of the clock gates and their register groups
# ----------------------------------------------------------------

# Reads the top's DEF after the clock tree in plain OpenROAD. Each
# gate's registers are found through the buffers of its tree and
# highlighted in the colour of their unit, and the gates themselves in
# one colour of their own.
read_lef $env(TECH_LEF)
foreach lef [concat [split [string trim $env(CELL_LEFS)]] [split [string trim $env(MACRO_LEFS)]]] {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

set block [ord::get_db_block]

# Highlight group of each unit's gates
set units {
    u_cache.g_entry*.u_data_gate* 0
    u_cache.g_entry*.u_tag_gate*  1
    u_tx.*                        2
    u_replay.*                    3
    u_ack_gen.*                   4
    u_arbiter.*                   5
    u_regs.*                      6
}
set gate_group 7

proc clocked_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[clocked_registers [$output getNet]]
                }
            }
        } else {
            lappend found $inst
        }
    }
    return $found
}

set gates 0
set registers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set group ""
    foreach {pattern number} $units {
        if {[string match $pattern [$inst getName]]} {
            set group $number
            break
        }
    }
    if {$group eq ""} {
        puts "gates_picture: no unit for [$inst getName]"
        exit 1
    }
    foreach register [clocked_registers [[$inst findITerm GCLK] getNet]] {
        gui::highlight_inst [$register getName] $group
        incr registers
    }
    gui::highlight_inst [$inst getName] $gate_group
    incr gates
}

# Cells and macros only: wires and straps would hide the groups. The
# display controls need the GUI (openroad -gui).
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set die  [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -resolution $env(PICTURE_RESOLUTION) $env(PICTURE_PNG)
puts "gates_picture: $gates gates, $registers registers behind them"
