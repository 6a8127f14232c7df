# ============================================================================
# function_eco.tcl: dcr_quad gap limit patch (DR-26)
# ============================================================================

# The patch of rtl/dcr_quad_list_write.v:
#   gap_limit  = write_open & gap[32] & gap[31] & ~gap_next[32]
#   alive_next = acq_alive ? ~gap_limit : ~reader_alive_sync
#   acq_alive  <= alive_next              (was a tie to 1)
#   write_open <= (cfg_arm & reader_alive_sync) & alive_next
# gap_next[32] is read at the D pin of gap[32]_reg, which carries it
# whenever write_open is 1. It comes at the end of the gap adder, so it
# passes one gate to each register:
#   alive_next      = (acq_alive & gap_next[32]) | alive_early
#   write_open next = (open_next & acq_alive & gap_next[32]) | (open_next & alive_early)
# with alive_early = acq_alive ? ~(write_open & gap[32] & gap[31]) : ~reader_alive_sync.

set gap_top      [eco_pin_net {u_list_write.gap\[32\]_reg} Q]
set gap_top_next [eco_pin_net {u_list_write.gap\[32\]_reg} D]
set gap_second   [eco_pin_net {u_list_write.gap\[31\]_reg} Q]
set write_open   [eco_pin_net u_list_write.write_open_reg Q]
set open_next    [eco_pin_net u_list_write.write_open_reg D]
set acq_alive    [eco_pin_net u_list_write.acq_alive_reg Q]
set reader_sync  [eco_pin_net {u_list_write.u_alive_sync.stage\[0\]_reg} Q]

if {[$reader_sync getName] ne "u_list_write.reader_alive_sync"} {
    error "ECO: the synchronizer's last stage drives [$reader_sync getName]"
}

# The tie cell on acq_alive's D pin goes
set alive_tie [[[eco_inst u_list_write.acq_alive_reg] findITerm D] getNet]
foreach iterm [$alive_tie getITerms] {
    if {[$iterm isOutputSignal]} {
        set tie_name [[$iterm getInst] getName]
    }
}
if {[[[eco_inst $tie_name] getMaster] getName] ne "sg13g2_tiehi"} {
    error "ECO: acq_alive_reg/D is driven by $tie_name, not a tie cell"
}
eco_remove $tie_name

# acq_alive_reg stands beside the raster side's synchronizer, 0.7 mm from
# the write side. A buffer there carries acq_alive to the write side, so
# that the crossing's 3.0 ns bound sees no long wire.
set alive_far [eco_net eco_acq_alive_far]
eco_cell sg13g2_buf_4 eco_acq_alive_buffer u_list_write.acq_alive_reg [list A $acq_alive X $alive_far]

# Early terms, from registers
set near_n      [eco_net eco_gap_near_limit_n]
set reader_n    [eco_net eco_reader_alive_n]
set alive_early [eco_net eco_alive_early]
set open_early  [eco_net eco_write_open_early]
set open_alive  [eco_net eco_write_open_alive]

set beside {u_list_write.gap\[32\]_reg}
eco_cell sg13g2_nand3_1 eco_gap_near_limit    $beside [list A $write_open B $gap_top C $gap_second Y $near_n]
eco_cell sg13g2_inv_1   eco_reader_alive_inv  $beside [list A $reader_sync Y $reader_n]
eco_cell sg13g2_mux2_1  eco_alive_early_select $beside [list A0 $reader_n A1 $near_n S $alive_far X $alive_early]
eco_cell sg13g2_and2_1  eco_write_open_early_gate $beside [list A $open_next B $alive_early X $open_early]
eco_cell sg13g2_and2_1  eco_write_open_alive_gate $beside [list A $open_next B $alive_far X $open_alive]

# Late terms, one gate after gap_next[32]. alive_next drives the wire back
# to acq_alive_reg.
set alive_next [eco_net eco_alive_next]
set open_gated [eco_net eco_write_open_next]
eco_cell sg13g2_a21o_2 eco_alive_next_gate $beside [list A1 $alive_far A2 $gap_top_next B1 $alive_early X $alive_next]
eco_cell sg13g2_a21o_1 eco_write_open_next_gate $beside [list A1 $open_alive A2 $gap_top_next B1 $open_early X $open_gated]

eco_connect [eco_inst u_list_write.acq_alive_reg] D $alive_next
odb::dbNet_destroy $alive_tie
eco_connect [eco_inst u_list_write.write_open_reg] D $open_gated
