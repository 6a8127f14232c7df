# ============================================================================
# eco.tcl: dcr_quad timing ECO on the routed quad
# ============================================================================

# Slew and capacitance first, then hold, then setup. Hold is repaired to
# sign-off's own parasitics with 0.01 ns of margin: with the flow's 0.05 ns
# it took 196 buffers and congested the SRAM pins, and with none run r13
# kept -0.006 ns at the fast corner.
# Setup repair sizes and swaps pins only: with buffering it stopped with
# RSZ-0074 on run r11, and sizing alone took that run from -0.801 to
# -0.553 ns at sign-off.
# One antenna round after the ECO's routing: a net that the repair touched
# broke the rule in run r31's first release attempt
set antenna_rounds 1

# Repair buffers at drive 4 or more: the fanout repair put a
# sg13g2_buf_1 under 211 fF on a reset tree branch in that attempt, 1.09 ns
# of a recovery path that then missed by 0.855 ns
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]

# Registers whose clock pin's slew exceeds 0.175 ns at the slow corner get
# a buffer of their own on their clock net, at their centre. The far
# sinks of a wide tree net read 0.156 ns at the typical corner in that
# attempt, where sign-off allows 0.150; the slow corner reads them about a
# quarter higher.
set slow_sinks {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq "" || [get_property $pin slew_max] <= 0.175} continue
    dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $inst
}
# The second round's buffers take names of their own
set clock_prefix [expr {$eco_to eq "9_eco" ? "eco_clock" : "${eco_to}_clock"}]
set index 0
dict for {net_name insts} $slow_sinks {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach inst $insts {
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend pins [$inst getName]/CLK
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -net $net_name -load_pins $pins -buffer_cell sg13g2_buf_8 \
        -location [list [expr {double($sum_x) / [llength $insts] / $dbu}] [expr {double($sum_y) / [llength $insts] / $dbu}]] \
        -buffer_name ${clock_prefix}_$index -net_name ${clock_prefix}_${index}_net
    puts "ECO: clock net $net_name, [llength $insts] sinks under ${clock_prefix}_$index"
    incr index
}

# The record inputs' hold read 0.028 ns better here than at sign-off
# (run r30: +0.008 ns against -0.020 ns at the fast corner, on hold buffers
# that the ECO had routed), so the acquisition clock's hold repair keeps
# 0.04 ns more than its constraint
set_clock_uncertainty -hold 0.09 [get_clocks clk_acq]

# Hold into the SRAMs' data pins read 0.028 ns worse at sign-off than
# here in run r51 (u_tile_a.u_sram/A_DIN[45]: +0.010 ns against -0.018 ns
# at the fast corner), so the SRAMs' raster clock pins keep 0.04 ns more
# hold than the constraint. The second round run again this way on r51's
# database added 13 hold buffers (8 before) and read +0.044 ns of hold and
# +0.101 ns of setup at sign-off.
set_clock_uncertainty -hold 0.09 [get_pins {u_tile_a.u_sram/A_CLK u_tile_b.u_sram/A_CLK u_bank0.u_sram/B_CLK u_bank1.u_sram/B_CLK}]

repair_design
repair_timing -hold -hold_margin 0.01
# Setup is repaired to 0.1 ns: a port path that the ECO read at +0.016 ns
# read -0.074 ns at sign-off in that attempt
repair_setup_by_sizing -repair_tns 100 -setup_margin 0.1

# ----------------------------------------------------------------------------
# Area recovery
# ----------------------------------------------------------------------------

# Data buffers with 2 ns of setup slack are sized down one drive step.
# Repair leaves most of its fanout and wire buffers at drive 4 to 16 far
# off any limit, and run r46's quad ended at 53.04% utilization against
# the 53% bound. A step is kept only where the buffer's output still has
# 2 ns of setup slack and no pin of its net slews over 0.5 ns at the slow
# corner; the hold repair below follows it.
set smaller_buffer {
    sg13g2_buf_16 sg13g2_buf_8
    sg13g2_buf_8  sg13g2_buf_4
    sg13g2_buf_4  sg13g2_buf_2
}
set recovery_slack 2.0
set recovery_slew  0.5
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]

set sized_down {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $smaller_buffer $master] || [$inst isDoNotTouch]
        || [string match spare* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL" || [$output_net isDoNotTouch]
        || [$input_net getSigType] eq "CLOCK" || [$output_net getSigType] eq "CLOCK"} continue
    set output [get_pins [$inst getName]/X]
    if {[get_property $output slack_max] < $recovery_slack || [get_property $output slack_min] < 0.1} continue
    replace_cell [get_cells [$inst getName]] [dict get $smaller_buffer $master]
    dict set sized_down $inst $master
}

# Exception states are not propagated again after cell swaps made outside
# the resizer: crossings then read as unconstrained paths of -7 ns
sta::arrivals_invalid

set recovered 0.0
dict for {inst master} $sized_down {
    set output [get_pins [$inst getName]/X]
    set net_pins [concat $output [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
    set slew [tcl::mathfunc::max {*}[lmap pin $net_pins {get_property $pin slew_max}]]
    if {[get_property $output slack_max] < $recovery_slack || $slew > $recovery_slew} {
        replace_cell [get_cells [$inst getName]] $master
        dict unset sized_down $inst
        continue
    }
    set old [[ord::get_db] findMaster $master]
    set recovered [expr {$recovered + ([$old getWidth] - [[$inst getMaster] getWidth]) * [$old getHeight] / 1e6}]
}
sta::arrivals_invalid

if {[sta::max_slew_violation_count] > $slew_misses
    || [sta::max_capacitance_violation_count] > $capacitance_misses} {
    error "area recovery added slew or capacitance misses"
}
puts "ECO: [dict size $sized_down] data buffers sized down, [format %.1f $recovered] um2 recovered"

repair_timing -hold -hold_margin 0.01
