# BROADCAST BUFFERS
# Each row_weights bit spreads from its bank column to the four PEs of its filter row, one in each window column,
# across the PE fences. Repair buffered those nets on placement estimates, and routing around the fences made them
# longer than the estimate: setup missed by 23.4 ps on a row_weights net at sign-off, an inverter driving 36.3 fF to
# pins in two window columns at 225 ps of slew. Here every net of the broadcast (the register's outputs and the
# nets behind buffers and inverters outside the PEs) gets, for each window column it reaches, one buffer at the
# centre of that window's PE pins, inside that PE's fence, so that only buffer inputs remain on the wire across the
# fences and each PE is fed from within its own fence. Repair then sizes them on the placed design.
set block [ord::get_db_block]

# {window row} of a PE instance, or an empty list
proc broadcast_pe_of {inst pe_regexp} {
    if {[regexp $pe_regexp [$inst getName] -> window row]} {
        return [list $window $row]
    }
    return {}
}

# Nets of the broadcast: register outputs, then the outputs of buffers and inverters outside the PEs behind them
set nets {}
set queue {}
foreach inst [$block getInsts] {
    if {![regexp $broadcast_register_regexp [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}
set registers [llength $queue]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[llength [broadcast_pe_of $inst $pe_regexp]] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

set inserted 0
set split 0
foreach net $nets {
    # PE load pins by window, and the fences they lie in
    set windows {}
    set fences {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pe [broadcast_pe_of [$iterm getInst] $pe_regexp]
        if {![llength $pe]} continue
        dict lappend windows [lindex $pe 0] $iterm
        dict set fences [lindex $pe 0] "pe_[join $pe _]" 1
    }
    if {[dict size $windows] < 2} continue
    incr split
    dict for {window iterms} $windows {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] -> x y
            set sum_x [expr {$sum_x + $x / 1000.0}]
            set sum_y [expr {$sum_y + $y / 1000.0}]
        }
        set name broadcast_$inserted
        insert_buffer -buffer_cell $broadcast_buffer \
            -load_pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] \
            -location [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]] \
            -buffer_name $name -net_name ${name}_net
        # A buffer for one PE joins that PE's fence, so that legalization keeps it beside its loads
        set pe_fences [dict keys [dict get $fences $window]]
        if {[llength $pe_fences] == 1} {
            # insert_buffer may append a number to the name: the buffer is the new driver of the loads
            set buffer ""
            foreach driver [[[lindex $iterms 0] getNet] getITerms] {
                if {[$driver isOutputSignal]} {
                    set buffer [$driver getInst]
                }
            }
            if {$buffer eq "" || ![string match "*$name*" [$buffer getName]]} {
                error "broadcasts: inserted buffer $name not found"
            }
            [$block findGroup [lindex $pe_fences 0]] addInst $buffer
        }
        incr inserted
    }
}
if {$registers == 0 || $inserted == 0} {
    error "broadcasts: no broadcast found for $broadcast_register_regexp ($registers register outputs)"
}
puts "broadcasts: $inserted buffers on $split of [llength $nets] nets from $registers register outputs"
