# ------------------------------------------------------------------
# sram_clocks.tcl   Local clock buffers for the SRAM clock pins
# ------------------------------------------------------------------

# cts.tcl joins each SRAM clock pin to the nearest leaf of the register tree, which can be 76 um
# away. That leaf then drove up to three SRAM pins over long wires, and the slowest pin saw 234 ps
# of slew at SS. Each SRAM now gets a buffer of its own beside its pin, fed from the net that
# drives its leaf buffer, so its insertion delay stays that of a leaf.
set block [ord::get_db_block]
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

foreach inst [$block getInsts] {
    if {![string match "fakeram*" [[$inst getMaster] getName]]} {
        continue
    }
    set pin  [$inst findITerm clk]
    set leaf [$pin getNet]
    set driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match "clkbuf_leaf_*" [$driver getName]]} {
        error "sram_clocks: [$inst getName] is not on a leaf of the register tree"
    }
    set upper [[$driver findITerm A] getNet]

    lassign [$pin getAvgXY] found x y
    set name "[$inst getName]_clkbuf"
    set buffer [odb::dbInst_create $block $sram_buffer [string map {/ _} $name]]
    set net [odb::dbNet_create $block [string map {/ _} "[$inst getName]_clk"]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upper
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $buffer setLocation [expr {$x - 3000}] $y
    $buffer setPlacementStatus PLACED
    puts "sram_clocks: [$inst getName] from [$upper getName] through [$buffer getName]"
}

global_connect
detailed_placement
