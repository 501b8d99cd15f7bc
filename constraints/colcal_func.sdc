# CLOCKS
# axi_clk comes from the same source as core_clk, with its rising edges on every second core edge,
# so paths between the two are timed as related clocks.
create_clock -name core_clk -period 12.5 [get_ports core_clk]
create_clock -name axi_clk -period 25.0 [get_ports axi_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan shift off and the test bypasses open.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# DESIGN RULES
# The SRAM's address and write-mask pins carry a 40 ps limit in the kit's Liberty, which no cell
# meets, and its constraint tables stop at 40 ps. They are held to 0.5 ns, the Liberty's default
# for the macro's other inputs. This STA takes set_max_transition on ports and designs only, not on
# pins, so the 0.5 ns stands in the flow's run-time copy of the Liberty in place of the 40 ps, and
# the project's SRAM pin slew check reads it on the final extraction.
set_max_transition 1.0 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it is derated by 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Pixel ingress, west
set pixel_inputs [get_ports {pix_data[*] pix_valid[*] pix_line_start[*] pix_die_start[*]}]
set_input_delay {*}$core_outside -max 5.6 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs

# Differencing link, east
set reference_inputs [get_ports {ref_data[*] ref_valid[*]}]
set_input_delay {*}$core_outside -max 8.1 $reference_inputs
set_input_delay {*}$core_outside -min 0.0 $reference_inputs
set corrected_outputs [get_ports {out_data[*] out_valid[*] out_line_start[*] out_die_start[*]}]
set_output_delay {*}$core_outside -max 8.1 $corrected_outputs
set_output_delay {*}$core_outside -min 0.0 $corrected_outputs

# AXI4-Lite and interrupt, south
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_outside -max 12.5 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_output_delay {*}$axi_outside -max 12.5 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Scan ports, north, idle in this mode. Chains 0 to 13 shift on core_clk, 14 and 15 on axi_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 14} {incr chain} {
  lappend core_scan_in scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}
set_input_delay {*}$core_outside -max 6.25 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 6.25 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$axi_outside -max 12.5 [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$axi_outside -max 12.5 [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[14] scan_out[15]}]

# RESETS
# Each reset pin is asynchronous and enters only its domain's two-flop synchronizer. The pins are
# referred to their clock's edge at the port, not at the registers, so that the bound of half a
# core cycle, which replaces the setup check, covers the way from the pin to the synchronizer.
# Hold is not checked on an asynchronous pin.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock axi_clk 0.0 [get_ports axi_rst_n]
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
