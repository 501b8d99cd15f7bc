# PATHS
set root [file normalize [file join [file dirname [info script]] ..]]
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "$root/design.json"}]
set build [file normalize [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$root/build/colcal"}]]
set top colcal
set threads 8

# KIT
set pdk $::env(PDK_ROOT)/sky130A
set cell_dir $pdk/libs.ref/sky130_fd_sc_hd
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lefs [list $cell_dir/lef/sky130_fd_sc_hd.lef $cell_dir/lef/sky130_ef_sc_hd.lef]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# LAYER RC
# Resistance (kohm/um) and capacitance (pF/um) of each signal layer by corner, fitted by
# scripts/fit_layer_rc.py to the extraction of closure 1's routed database (6,150 nets, within
# 8% in capacitance and 4% in resistance). The tech LEF's values, which every estimate used
# before, are about half of these.
set layer_rc {
  ss_100C_1v60 {met1 {1.6545e-03 1.8849e-04} met2 {1.6307e-03 1.7875e-04} met3 {1.7869e-04 2.2492e-04} met4 {1.7968e-04 2.0010e-04}}
  tt_025C_1v80 {met1 {1.2264e-03 1.7925e-04} met2 {1.2034e-03 1.5612e-04} met3 {1.1793e-04 2.1500e-04} met4 {1.1901e-04 1.8371e-04}}
  ff_n40C_1v95 {met1 {9.2478e-04 1.5840e-04} met2 {9.0233e-04 1.4104e-04} met3 {7.4408e-05 1.8725e-04} met4 {7.5558e-05 1.6829e-04}}
}
set via_resistance 6.7e-03                 ;# kohm, mean of the cuts in the same fit
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
proc cell_lib {corner} { return $::cell_dir/lib/sky130_fd_sc_hd__$corner.lib }

# Run-time copies of the SRAM views, written by scripts/sram_views.tcl
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $build/views/$sram_master.lef
set sram_lib $build/views/${sram_master}_TT_1p8V_25C.lib

set dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
  sky130_fd_sc_hd__dlclkp_*
  sky130_fd_sc_hd__*_0
}
set tie_cell sky130_fd_sc_hd__conb_1
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_1

# SYNTHESIS
set synth_period_ps 12500
set clock_gate_min_flops 8
set test_enable_net gate_test_en

# FLOORPLAN
# Outline solved at RTL freeze for 43% utilization and kept for revision B; the macro rows and
# bands follow from it.
set die_area {0 0 3312.57 2208.38}
set core_area {15.18 10.88 3297.28 2197.76}
# Gaps take the width that the end channels don't need. In routing 1 each 70 um gap carried 116 to
# 144 crossing nets on 184 free vertical tracks and overflowed at its mouths, while the 170 um end
# channels carried 4 to 30 on 480 (runs/route_2.rst).
set macro_gap 149.0                        ;# end channels 51.35 um
set macro_halo 4.0
# The top face of each row sits 0.5 um above a global-routing cell boundary, so the
# macro's obstruction (0.62 um inside its edge) stays out of the cell row above. At 0.8 um the
# obstruction took that row's vertical tracks, and the read-data pins of u_cov2 overflowed there.
# The rows stand about 200 um from the north and south core edges, so band B between them is
# 950 um tall and holds the engine, lanes and settings at the placement density. With 618 um a
# third of that logic went to the outer bands, and 600 nets crossed the lower row at global
# placement of closure 4 (358 at closure 5's, with these rows); the outer bands keep port-0 staging, the AXI slave
# and the port registers. Band B's middle, on which the west and east pins centre, is unchanged.
set upper_row_top 1994.60                  ;# 0.5 um above 289 x 6.9 um
set lower_row_top 628.40                   ;# 0.5 um above 91 x 6.9 um
set upper_row {u_coef0 u_cov0 u_cov1 u_coef1}
set lower_row {u_coef2 u_cov2 u_cov3 u_coef3}
set port_reach 100.0                       ;# port and capture registers to their pins
set address_reach 30.0                     ;# read address and csb1 drivers to their pins
# Read capture at the SRAMs: each macro clock pin's edge comes this long after its latest capture
# register's at ss, on the clock tree stage's estimates and again on the ECO stage's extraction.
# On closure 5's routed layouts the capture difference at ff was about 0.36 of that at ss, and ff
# needs 0.10 to 0.11 ns of it (the read-capture rule's skew and hold terms), so ss needs about
# 0.33 ns; at 0.25 ns nine ports missed at ff. The registers of a port spread by at most
# capture_spread before their delay buffers, so that the pin stays within 0.5 ns of their mean.
set sram_clock_lead 0.35
set capture_spread 0.15
set utilization_max 43.0
set port_register_ports {pix_* ref_* out_* s_axi_* irq}   ;# traced through two cells of logic
set pin_side_rules {
  pix_* west ref_* east out_* east s_axi_* south irq south
  core_clk south axi_clk south core_rst_n south axi_rst_n south
  test_mode north scan_* north
}
set pin_layer_horizontal met3
set pin_layer_vertical met2
set tap_distance 14

# POWER GRID
set rail_width 0.48
set met4_strap {width 1.6 pitch 54.4 offset 27.2}
set met5_strap {width 3.2 pitch 54.4 offset 27.2}

# PLACEMENT
# Placement is timed at the slow corner alone; hold at the fast corner is repaired after the tree.
set place_corners [list $slow_corner]
# At 0.45 band B filled its routing in routing 1. At 0.40 in closure 5, with 618 um between the
# rows, its horizontal routes ran out and long nets went to met1 round it (-17.6 ns at global
# routing, runs/closure_5.rst).
set place_density 0.30
set global_padding 2                       ;# sites each side, for pin access on met1
set detail_padding 1
set place_timing_driven [expr {[info exists ::env(PLACE_TIMING_DRIVEN)] ? $::env(PLACE_TIMING_DRIVEN) : 0}]
set min_routing_layer met1
set max_routing_layer met4

# CLOCK TREE
set clock_columns 8
set tree_inverter sky130_fd_sc_hd__clkinv_16
set tap_buffer sky130_fd_sc_hd__clkbuf_16
set clone_min_sinks 100                    ;# gates with more sinks get a clone in each region
set clone_min_group 16                     ;# smaller groups join the nearest clone
