# ============================================================================
# dcr_quad.sdc: dcr_quad constraints for every mode
# ============================================================================

source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow's own mode, implement, times the
# functional clocks with scan_en free, so that repair also sees the scan
# enable tree and the shift paths.
set mode implement
foreach name {SIGNOFF_SDC_MODE SIGNOFF_MODE} {
    if {[info exists ::env($name)]} {
        set mode $::env($name)
        break
    }
}
if {$mode ni {func shift implement}} {
    error "unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    create_clock -name clk_raster -period 40.0  [get_ports clk_raster]
    create_clock -name clk_acq    -period 40.0  [get_ports clk_acq]
} else {
    create_clock -name clk_raster -period 8.474 [get_ports clk_raster]
    create_clock -name clk_acq    -period 10.0  [get_ports clk_acq]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    # Shift holds both test controls high
    set_case_analysis 1 [get_ports {test_mode scan_en}]
} elseif {$mode eq "func"} {
    # Functional use holds both test controls low
    set_case_analysis 0 [get_ports {test_mode scan_en}]
} else {
    # Implementation holds test mode low and leaves scan_en free
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_max_fanout     8      [current_design]
set_max_transition 2.5074 [current_design]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# Sign-off times one corner a session, against the register whose clock
# arrives nearest that corner's mean. The flow loads several corners and
# one reference pin must serve them all, so it takes the register nearest
# sign-off's reference that is nowhere later than it for inputs and nowhere
# earlier for outputs. Port hold is then judged at least as tightly as in
# sign-off at every corner, and the tree stage and the ECO repair it.
proc signoff_reference {clock side} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        return [list -clock $name]
    }

    set arrivals {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $rising $name]} {
            dict set arrivals $pin [dict get $rising $name]
        }
    }

    # Sign-off's reference at each corner
    dict for {corner mean} $means {
        set nearest ""
        dict for {pin times} $arrivals {
            if {![dict exists $times $corner]} continue
            set off [expr {abs([dict get $times $corner] - $mean)}]
            if {$nearest eq "" || $off < $nearest} {
                set nearest $off
                set target($corner) [dict get $times $corner]
            }
        }
    }

    # Nearest register on the safe side at every corner
    set chosen ""
    set distance ""
    dict for {pin times} $arrivals {
        set worst 0.0
        foreach corner [array names target] {
            if {![dict exists $times $corner]} {
                set worst ""
                break
            }
            set lead [expr {[dict get $times $corner] - $target($corner)}]
            if {$side eq "early"} {
                set lead [expr {-$lead}]
            }
            if {$lead < 0.0} {
                set worst ""
                break
            }
            set worst [expr {max($worst, $lead)}]
        }
        if {$worst ne "" && ($distance eq "" || $worst < $distance)} {
            set distance $worst
            set chosen $pin
        }
    }
    if {$chosen eq ""} {
        error "signoff_reference: no $name register is $side of sign-off's reference at every corner"
    }
    puts "Port reference $name $side: [sta::get_full_name $chosen], [format %.3f [sta::time_sta_ui $distance]] from sign-off's at worst"
    return [list -clock $name -reference_pin $chosen]
}

if {$mode eq "implement"} {
    set raster     [signoff_reference clk_raster early]
    set acq        [signoff_reference clk_acq early]
    set raster_out [signoff_reference clk_raster late]
    set acq_out    [signoff_reference clk_acq late]
} else {
    set raster     [at_mean_arrival clk_raster]
    set acq        [at_mean_arrival clk_acq]
    set raster_out $raster
    set acq_out    $acq
}

set record_inputs   [get_ports {rec_valid rec_data[*]}]
set arm_input       [get_ports cfg_arm]
set raster_inputs   [get_ports {cfg_run cfg_col_width[*] cfg_start_time[*] cfg_snapshot
                                cfg_flush_go cfg_flush_target[*] status_sel[*] drain_ready}]
set raster_outputs  [get_ports {status_tiles[*] status_drained status_flushed
                                status_overflow status_lost status_data[*]
                                drain_valid drain_data[*]}]
set scan_enable     [get_ports scan_en]
set raster_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set raster_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set acq_scan_in     [get_ports {scan_in[3]}]
set acq_scan_out    [get_ports {scan_out[3]}]
set reset_inputs    [get_ports {rst_raster_n rst_acq_n}]

# ----------------------------------------------------------------------------
# Port budgets, functional
# ----------------------------------------------------------------------------

# Budgets from the partners' places. Records: the top's 4.5 ns at its north
# edge plus 0.5 ns across the north margin. Arm: 0.6 ns clock-to-output and
# 1.5 ns along the north margin to the farthest quad, with margin. South
# strip registers 1.3 mm away: 0.6 ns clock-to-output, 1.5 ns of buffered
# Metal4 and 0.4 ns of skew between the levels, so 3.0 ns each way.
if {$mode ne "shift"} {
    set_input_delay  {*}$acq    -max 5.0   $record_inputs
    set_input_delay  {*}$acq    -min 0.0   $record_inputs
    set_input_delay  {*}$acq    -max 4.0   $arm_input
    set_input_delay  {*}$acq    -min 0.0   $arm_input

    set_input_delay  {*}$raster -max 3.0   $raster_inputs
    set_input_delay  {*}$raster -min 0.0   $raster_inputs
    set_output_delay {*}$raster_out -max 3.0   $raster_outputs
    set_output_delay {*}$raster_out -min 0.0   $raster_outputs

    # Scan ports get half of each period at speed
    set_input_delay  {*}$raster -max 4.237 $raster_scan_in
    set_input_delay  {*}$raster -min 0.0   $raster_scan_in
    set_output_delay {*}$raster_out -max 4.237 $raster_scan_out
    set_output_delay {*}$raster_out -min 0.0   $raster_scan_out
    set_input_delay  {*}$acq    -max 5.0   $acq_scan_in
    set_input_delay  {*}$acq    -min 0.0   $acq_scan_in
    set_output_delay {*}$acq_out    -max 5.0   $acq_scan_out
    set_output_delay {*}$acq_out    -min 0.0   $acq_scan_out
}

# The scan enable reaches both domains. Its delay from one clock is not
# timed into the other domain, since the tester holds it steady across both
# clocks' edges.
# The tester changes scan_en a whole shift period (40 ns) ahead of the
# next clock edge, and sign-off holds it constant in both modes, so the
# flow gives it only 1.0 ns outside the level: the tree that fans it out
# then has most of a functional period, and its hold is still repaired.
if {$mode eq "implement"} {
    set_input_delay  {*}$raster -max 1.0   $scan_enable
    set_input_delay  {*}$raster -min 0.0   $scan_enable
    set_input_delay  {*}$acq    -max 1.0   $scan_enable -add_delay
    set_input_delay  {*}$acq    -min 0.0   $scan_enable -add_delay
    # Scan enable from the acquisition clock into raster registers
    set_false_path -from [get_clocks clk_acq] -through $scan_enable -to [get_clocks clk_raster]
    # Scan enable from the raster clock into acquisition registers
    set_false_path -from [get_clocks clk_raster] -through $scan_enable -to [get_clocks clk_acq]
}

# ----------------------------------------------------------------------------
# Port budgets, scan shift
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    set_input_delay  {*}$acq    -max 10.0 [concat $record_inputs $arm_input]
    set_input_delay  {*}$acq    -min 0.0  [concat $record_inputs $arm_input]
    set_input_delay  {*}$raster -max 10.0 $raster_inputs
    set_input_delay  {*}$raster -min 0.0  $raster_inputs
    set_output_delay {*}$raster_out -max 10.0 $raster_outputs
    set_output_delay {*}$raster_out -min 0.0  $raster_outputs

    set_input_delay  {*}$raster -max 10.0 $raster_scan_in
    set_input_delay  {*}$raster -min 0.0  $raster_scan_in
    set_output_delay {*}$raster_out -max 10.0 $raster_scan_out
    set_output_delay {*}$raster_out -min 0.0  $raster_scan_out
    set_input_delay  {*}$acq    -max 10.0 $acq_scan_in
    set_input_delay  {*}$acq    -min 0.0  $acq_scan_in
    set_output_delay {*}$acq_out    -max 10.0 $acq_scan_out
    set_output_delay {*}$acq_out    -min 0.0  $acq_scan_out
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The resets arrive released by the top's synchronizers but are routed
# across the top, so the quad bounds them like a crossing and cuts their
# hold check. The release at the top's synchronizer takes about 0.6 ns to
# its output and up to 2.5 ns across the top, and must reach every register
# within one raster period: the quad keeps 4.0 ns for its own reset tree.
# A bound of 8.0 ns let the quad's tree take 7.0 ns (run r09), which left
# the top 0.670 ns short of recovery time (run r10).
set_max_delay 4.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Each crossing is bounded from its launching register to the first stage
# of its synchronizer, which keeps the bits of a Gray code within one
# period of each other, and has no hold check
proc bound_crossing {from to {bound 8.0}} {
    set_max_delay $bound -ignore_clock_latency -from [get_cells $from] -to [get_cells $to]
    set_false_path -hold -from [get_cells $from] -to [get_cells $to]
}

# List write pointer, Gray coded, acquisition to raster
bound_crossing u_list_write.write_word_gray*_reg u_list_read.u_write_sync.stage*_reg

# List read pointer, Gray coded, raster to acquisition
bound_crossing u_list_read.read_word_gray*_reg u_list_write.u_read_sync.stage*_reg

# Dropped-word count, Gray coded, acquisition to raster
bound_crossing u_list_write.dropped_gray*_reg u_status.u_dropped_sync.stage*_reg

# Write side open and overflow flags, acquisition to raster
bound_crossing u_list_write.write_open_reg u_control.u_open_sync.stage*_reg
bound_crossing u_list_write.overflow_reg   u_status.u_overflow_sync.stage*_reg

# Acquisition alive, acquisition to raster: low at an acquisition reset
# or after a gap of 2^33 ticks (DR-26). The raster side holds
# DROPPED on this flag before the cleared count, which crosses beside it,
# reaches the held value three stages after its synchronizer. With the
# reset tree's 4.0 ns a crossing of 3.0 ns keeps the flag within one
# raster period of the count, and a late first stage costs one more cycle.
bound_crossing u_list_write.acq_alive_reg u_control.u_alive_sync.stage*_reg 3.0

# Reader alive, raster to acquisition
bound_crossing u_control.reader_alive_reg u_list_write.u_alive_sync.stage*_reg
