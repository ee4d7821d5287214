set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}

set core_period 1176
set fh_period 2034
if {$mode eq "shift"} {
  set core_period 10000
  set fh_period 10000
}

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fh_clk
create_clock -name fh_clk -period $fh_period [get_ports fh_clk]
if {$mode eq "shift"} {
  set_clock_uncertainty -setup 35 [get_clocks fh_clk]
  set_clock_uncertainty -hold 10 [get_clocks fh_clk]
} else {
  set_clock_uncertainty -setup 60 [get_clocks fh_clk]
  set_clock_uncertainty -hold 60 [get_clocks fh_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
if {$mode eq "func"} {
  # scan and the reset bypass are off in functional operation
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # shift with the reset synchronisers bypassed
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # the flow's own mode leaves scan_en free and keeps the synchronisers
  set_case_analysis 0 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_* */fakeregfile_*}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# scan chains by domain, those of core_clk first
set package [open rtl/epd_pkg.sv]
regexp {PANEL_CORE_CHAINS\s*=\s*(\d+)} [read $package] -> core_chains
close $package
set core_scan_in {}
set core_scan_out {}
set fh_scan_in {}
set fh_scan_out {}
foreach port [get_ports {scan_in* scan_out*}] {
  set name [get_name $port]
  regexp {^(scan_\w+)\[(\d+)\]} $name -> bus bit
  set domain [expr {$bit < $core_chains ? "core" : "fh"}]
  lappend ${domain}_${bus} $name
}

# north edge, samples on fh_clk
set fh_outside [at_mean_arrival fh_clk]
set fh_budget [expr {0.5 * $fh_period}]
set fh_inputs [get_ports {smp_tdata* smp_tvalid smp_tlast smp_tuser*}]
set fh_outputs [get_ports smp_tready]
set_input_delay {*}$fh_outside -max $fh_budget $fh_inputs
set_input_delay {*}$fh_outside -min 0 $fh_inputs
set_output_delay {*}$fh_outside -max $fh_budget $fh_outputs
set_output_delay {*}$fh_outside -min 0 $fh_outputs

# north edge channel estimates and south edge link, control and status, on core_clk
set core_outside [at_mean_arrival core_clk]
set core_budget [expr {0.5 * $core_period}]
set core_inputs [get_ports {chan_tdata* chan_tvalid chan_tlast chan_tuser* psum_ready ctl_*}]
set core_outputs [get_ports {chan_tready psum_data* psum_valid psum_last psum_gram psum_first psum_slot sts_*}]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# scan
set_input_delay {*}$core_outside -max $core_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fh_outside -max $fh_budget [get_ports $fh_scan_in]
set_input_delay {*}$fh_outside -min 0 [get_ports $fh_scan_in]
set_output_delay {*}$fh_outside -max $fh_budget [get_ports $fh_scan_out]
set_output_delay {*}$fh_outside -min 0 [get_ports $fh_scan_out]

# The flow times scan_en as a core_clk input, so that the shift paths get hold
# repair. Its input delay is 0 because its tree reaches every flop and it has
# a whole shift period in test.
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  # scan_en changes only while the clocks are stopped, and fh_clk has no
  # common period with core_clk
  set_false_path -from [get_ports scan_en] -to [get_clocks fh_clk]
}

# resets
# each reset port is asynchronous and enters its own synchroniser, so it gets a
# bound of one period of its clock in place of a clocked input delay
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $fh_period -ignore_clock_latency -from [get_ports fh_rst_n]
set_false_path -hold -from [get_ports fh_rst_n]

# sample buffer crossings
# The Gray pointers, the synchronised fh reset and the flush acknowledge each
# enter an epd_sync2 in the other domain. They are bounded to one core_clk
# period, so that the pointer bits arrive within one cycle of each other.
set to_core [get_pins {u_ingest/u_write_pointer_sync/stage1*/D u_ingest/u_fh_reset_sync/stage1*/D}]
set to_fh [get_pins {u_ingest/u_read_pointer_sync/stage1*/D u_ingest/u_flush_ack_sync/stage1*/D}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fh_clk] -to $to_core
set_false_path -hold -from [get_clocks fh_clk] -to $to_core
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to $to_fh
set_false_path -hold -from [get_clocks core_clk] -to $to_fh
