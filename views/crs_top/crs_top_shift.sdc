# generated-by: laypnr 0.25.0 source=a6fef608b6be
# libraries: sg13g2_stdcell_slow_1p08V_125C.lib -corner slow, RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib -corner slow, crs_slice_slow.lib -corner slow, sg13g2_stdcell_typ_1p20V_25C.lib -corner typ, RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib -corner typ, crs_slice_typ.lib -corner typ, sg13g2_stdcell_fast_1p32V_m40C.lib -corner fast, RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib -corner fast, crs_slice_fast.lib -corner fast
###############################################################################
# Created by write_sdc
###############################################################################
current_design crs_top
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 20.0000 [get_ports {clk}]
set_clock_uncertainty -setup 0.6000 clk
set_clock_uncertainty -hold 0.0500 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {epoch_strobe}]
set_input_delay 3.8000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {epoch_strobe}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {epoch_tag[0]}]
set_input_delay 3.8000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {epoch_tag[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {epoch_tag[1]}]
set_input_delay 3.8000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {epoch_tag[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {epoch_tag[2]}]
set_input_delay 3.8000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {epoch_tag[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {epoch_tag[3]}]
set_input_delay 3.8000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {epoch_tag[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {epoch_tag[4]}]
set_input_delay 3.8000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {epoch_tag[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {epoch_tag[5]}]
set_input_delay 3.8000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {epoch_tag[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {epoch_tag[6]}]
set_input_delay 3.8000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {epoch_tag[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {epoch_tag[7]}]
set_input_delay 3.8000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {epoch_tag[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[0]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[10]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[11]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[12]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[13]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[1]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[2]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[3]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[4]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[5]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[6]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[7]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[8]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[9]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_addr[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[0]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[10]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[11]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[12]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[13]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[14]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[15]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[16]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[17]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[18]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[19]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[1]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[20]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[21]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[22]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[23]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[24]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[25]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[26]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[27]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[28]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[29]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[2]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[30]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[31]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[3]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[4]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[5]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[6]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[7]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[8]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[9]}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_valid}]
set_input_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_en}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[0]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[10]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[11]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[12]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[13]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[14]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[15]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[16]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[17]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[18]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[19]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[1]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[20]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[21]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[22]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[23]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[24]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[25]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[26]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[27]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[28]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[29]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[2]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[30]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[31]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[32]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[33]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[34]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[35]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[36]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[37]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[38]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[39]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[3]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[40]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[41]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[42]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[43]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[44]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[45]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[46]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[46]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[47]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[47]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[48]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[48]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[49]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[49]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[4]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[50]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[50]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[51]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[51]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[52]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[52]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[53]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[53]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[54]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[54]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[55]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[55]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[56]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[56]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[57]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[57]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[58]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[58]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[59]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[59]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[5]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[60]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[60]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[61]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[61]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[62]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[62]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[63]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[63]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[6]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[7]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[8]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[9]}]
set_input_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_ready}]
set_output_delay 4.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {load_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[0]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[100]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[100]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[101]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[101]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[102]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[102]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[103]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[103]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[104]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[104]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[105]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[105]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[106]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[106]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[107]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[107]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[108]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[108]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[109]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[109]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[10]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[110]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[110]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[111]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[111]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[112]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[112]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[113]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[113]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[114]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[114]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[115]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[115]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[116]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[116]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[117]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[117]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[118]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[118]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[119]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[119]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[11]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[120]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[120]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[121]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[121]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[122]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[122]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[123]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[123]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[124]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[124]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[125]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[125]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[126]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[126]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[127]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[127]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[128]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[128]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[129]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[129]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[12]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[130]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[130]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[131]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[131]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[132]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[132]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[133]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[133]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[134]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[134]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[135]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[135]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[136]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[136]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[137]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[137]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[138]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[138]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[139]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[139]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[13]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[140]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[140]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[141]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[141]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[142]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[142]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[143]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[143]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[144]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[144]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[145]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[145]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[146]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[146]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[147]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[147]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[148]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[148]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[149]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[149]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[14]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[150]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[150]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[151]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[151]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[152]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[152]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[153]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[153]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[154]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[154]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[155]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[155]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[156]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[156]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[157]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[157]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[158]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[158]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[159]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[159]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[15]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[160]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[160]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[161]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[161]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[162]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[162]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[163]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[163]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[164]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[164]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[165]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[165]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[166]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[166]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[167]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[167]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[168]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[168]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[169]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[169]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[16]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[170]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[170]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[171]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[171]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[172]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[172]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[173]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[173]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[174]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[174]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[175]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[175]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[176]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[176]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[177]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[177]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[178]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[178]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[179]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[179]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[17]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[180]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[180]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[181]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[181]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[182]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[182]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[183]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[183]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[184]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[184]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[185]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[185]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[186]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[186]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[187]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[187]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[188]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[188]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[189]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[189]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[18]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[190]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[190]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[191]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[191]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[192]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[192]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[193]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[193]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[194]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[194]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[195]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[195]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[196]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[196]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[197]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[197]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[198]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[198]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[199]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[199]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[19]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[1]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[200]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[200]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[201]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[201]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[202]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[202]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[203]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[203]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[204]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[204]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[205]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[205]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[206]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[206]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[207]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[207]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[208]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[208]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[209]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[209]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[20]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[210]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[210]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[211]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[211]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[212]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[212]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[213]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[213]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[214]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[214]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[215]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[215]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[216]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[216]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[217]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[217]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[218]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[218]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[219]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[219]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[21]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[220]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[220]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[221]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[221]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[222]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[222]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[223]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[223]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[224]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[224]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[225]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[225]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[226]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[226]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[227]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[227]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[228]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[228]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[229]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[229]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[22]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[230]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[230]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[231]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[231]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[232]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[232]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[233]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[233]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[234]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[234]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[235]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[235]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[236]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[236]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[237]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[237]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[238]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[238]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[239]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[239]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[23]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[240]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[240]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[241]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[241]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[242]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[242]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[243]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[243]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[244]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[244]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[245]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[245]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[246]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[246]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[247]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[247]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[248]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[248]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[249]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[249]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[24]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[250]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[250]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[251]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[251]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[252]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[252]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[253]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[253]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[254]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[254]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[255]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[255]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[256]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[256]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[257]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[257]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[258]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[258]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[259]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[259]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[25]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[260]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[260]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[261]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[261]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[262]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[262]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[263]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[263]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[264]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[264]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[265]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[265]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[266]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[266]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[267]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[267]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[268]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[268]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[269]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[269]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[26]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[270]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[270]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[271]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[271]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[272]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[272]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[273]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[273]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[274]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[274]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[275]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[275]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[276]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[276]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[277]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[277]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[278]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[278]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[279]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[279]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[27]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[280]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[280]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[281]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[281]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[282]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[282]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[283]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[283]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[284]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[284]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[285]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[285]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[286]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[286]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[287]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[287]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[288]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[288]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[289]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[289]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[28]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[290]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[290]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[291]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[291]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[292]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[292]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[293]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[293]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[294]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[294]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[295]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[295]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[296]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[296]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[297]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[297]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[298]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[298]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[299]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[299]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[29]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[2]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[300]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[300]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[301]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[301]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[302]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[302]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[303]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[303]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[304]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[304]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[305]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[305]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[306]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[306]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[307]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[307]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[308]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[308]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[309]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[309]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[30]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[310]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[310]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[311]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[311]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[312]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[312]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[313]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[313]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[314]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[314]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[315]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[315]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[316]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[316]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[317]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[317]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[318]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[318]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[319]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[319]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[31]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[320]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[320]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[321]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[321]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[322]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[322]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[323]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[323]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[324]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[324]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[325]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[325]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[326]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[326]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[327]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[327]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[328]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[328]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[329]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[329]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[32]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[330]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[330]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[331]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[331]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[332]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[332]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[333]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[333]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[334]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[334]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[335]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[335]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[336]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[336]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[337]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[337]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[338]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[338]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[339]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[339]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[33]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[340]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[340]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[341]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[341]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[342]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[342]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[343]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[343]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[344]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[344]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[345]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[345]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[346]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[346]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[347]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[347]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[348]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[348]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[349]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[349]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[34]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[350]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[350]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[351]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[351]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[352]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[352]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[353]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[353]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[354]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[354]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[355]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[355]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[356]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[356]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[357]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[357]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[358]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[358]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[359]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[359]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[35]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[360]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[360]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[361]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[361]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[362]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[362]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[363]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[363]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[364]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[364]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[365]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[365]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[366]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[366]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[367]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[367]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[368]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[368]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[369]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[369]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[36]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[370]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[370]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[371]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[371]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[372]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[372]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[373]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[373]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[374]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[374]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[375]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[375]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[376]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[376]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[377]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[377]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[378]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[378]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[379]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[379]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[37]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[380]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[380]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[381]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[381]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[382]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[382]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[383]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[383]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[384]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[384]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[385]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[385]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[386]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[386]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[387]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[387]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[388]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[388]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[389]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[389]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[38]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[390]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[390]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[391]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[391]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[392]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[392]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[393]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[393]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[394]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[394]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[395]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[395]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[396]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[396]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[397]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[397]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[398]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[398]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[399]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[399]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[39]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[3]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[400]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[400]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[401]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[401]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[402]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[402]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[403]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[403]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[404]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[404]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[405]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[405]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[406]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[406]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[407]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[407]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[408]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[408]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[409]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[409]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[40]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[410]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[410]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[411]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[411]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[412]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[412]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[413]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[413]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[414]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[414]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[415]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[415]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[416]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[416]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[417]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[417]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[418]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[418]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[419]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[419]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[41]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[420]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[420]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[421]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[421]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[422]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[422]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[423]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[423]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[424]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[424]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[425]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[425]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[426]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[426]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[427]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[427]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[428]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[428]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[429]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[429]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[42]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[430]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[430]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[431]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[431]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[432]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[432]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[433]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[433]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[434]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[434]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[435]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[435]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[436]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[436]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[437]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[437]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[438]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[438]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[439]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[439]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[43]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[440]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[440]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[441]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[441]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[442]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[442]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[443]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[443]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[444]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[444]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[445]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[445]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[446]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[446]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[447]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[447]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[448]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[448]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[449]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[449]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[44]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[450]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[450]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[451]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[451]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[452]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[452]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[453]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[453]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[454]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[454]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[455]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[455]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[456]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[456]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[457]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[457]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[458]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[458]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[459]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[459]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[45]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[460]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[460]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[461]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[461]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[462]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[462]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[463]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[463]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[464]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[464]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[465]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[465]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[466]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[466]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[467]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[467]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[468]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[468]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[469]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[469]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[46]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[470]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[470]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[471]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[471]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[472]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[472]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[473]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[473]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[474]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[474]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[475]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[475]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[476]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[476]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[477]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[477]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[478]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[478]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[479]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[479]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[47]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[480]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[480]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[481]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[481]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[482]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[482]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[483]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[483]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[484]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[484]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[485]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[485]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[486]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[486]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[487]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[487]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[488]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[488]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[489]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[489]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[48]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[490]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[490]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[491]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[491]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[492]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[492]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[493]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[493]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[494]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[494]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[495]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[495]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[496]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[496]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[497]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[497]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[498]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[498]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[499]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[499]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[49]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[4]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[500]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[500]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[501]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[501]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[502]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[502]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[503]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[503]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[504]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[504]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[505]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[505]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[506]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[506]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[507]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[507]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[508]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[508]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[509]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[509]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[50]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[510]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[510]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[511]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[511]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[51]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[52]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[53]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[54]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[55]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[56]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[57]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[58]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[59]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[5]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[60]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[61]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[62]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[63]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[64]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[64]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[65]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[65]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[66]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[66]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[67]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[67]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[68]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[68]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[69]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[69]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[6]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[70]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[70]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[71]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[71]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[72]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[72]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[73]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[73]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[74]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[74]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[75]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[75]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[76]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[76]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[77]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[77]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[78]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[78]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[79]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[79]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[7]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[80]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[80]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[81]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[81]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[82]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[82]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[83]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[83]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[84]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[84]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[85]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[85]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[86]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[86]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[87]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[87]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[88]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[88]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[89]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[89]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[8]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[90]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[90]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[91]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[91]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[92]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[92]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[93]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[93]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[94]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[94]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[95]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[95]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[96]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[96]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[97]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[97]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[98]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[98]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[99]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[99]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[9]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[0]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[10]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[11]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[12]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[13]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[14]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[15]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[16]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[17]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[18]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[19]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[1]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[20]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[21]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[22]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[23]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[24]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[25]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[26]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[27]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[28]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[29]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[2]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[30]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[31]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[3]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[4]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[5]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[6]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[7]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[8]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[9]}]
set_output_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/CLK}] [get_ports {replica_valid[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[0]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[10]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[11]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[12]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[13]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[14]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[15]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[16]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[17]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[18]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[19]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[1]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[20]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[21]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[22]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[23]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[24]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[25]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[26]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[27]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[28]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[29]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[2]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[30]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[31]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[32]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[33]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[34]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[35]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[36]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[37]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[38]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[39]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[3]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[40]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[41]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[42]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[43]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[44]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[45]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[46]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[47]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[48]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[49]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[4]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[50]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[51]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[52]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[52]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[53]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[53]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[54]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[54]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[55]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[55]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[56]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[56]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[57]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[57]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[58]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[58]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[59]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[59]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[5]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[60]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[60]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[61]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[61]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[62]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[62]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[63]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[63]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[6]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[7]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[8]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[9]}]
set_output_delay 8.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[9]}]
set_multicycle_path -hold\
    -from [list [get_ports {epoch_strobe}]\
           [get_ports {epoch_tag[0]}]\
           [get_ports {epoch_tag[1]}]\
           [get_ports {epoch_tag[2]}]\
           [get_ports {epoch_tag[3]}]\
           [get_ports {epoch_tag[4]}]\
           [get_ports {epoch_tag[5]}]\
           [get_ports {epoch_tag[6]}]\
           [get_ports {epoch_tag[7]}]\
           [get_ports {load_addr[0]}]\
           [get_ports {load_addr[10]}]\
           [get_ports {load_addr[11]}]\
           [get_ports {load_addr[12]}]\
           [get_ports {load_addr[13]}]\
           [get_ports {load_addr[1]}]\
           [get_ports {load_addr[2]}]\
           [get_ports {load_addr[3]}]\
           [get_ports {load_addr[4]}]\
           [get_ports {load_addr[5]}]\
           [get_ports {load_addr[6]}]\
           [get_ports {load_addr[7]}]\
           [get_ports {load_addr[8]}]\
           [get_ports {load_addr[9]}]\
           [get_ports {load_data[0]}]\
           [get_ports {load_data[10]}]\
           [get_ports {load_data[11]}]\
           [get_ports {load_data[12]}]\
           [get_ports {load_data[13]}]\
           [get_ports {load_data[14]}]\
           [get_ports {load_data[15]}]\
           [get_ports {load_data[16]}]\
           [get_ports {load_data[17]}]\
           [get_ports {load_data[18]}]\
           [get_ports {load_data[19]}]\
           [get_ports {load_data[1]}]\
           [get_ports {load_data[20]}]\
           [get_ports {load_data[21]}]\
           [get_ports {load_data[22]}]\
           [get_ports {load_data[23]}]\
           [get_ports {load_data[24]}]\
           [get_ports {load_data[25]}]\
           [get_ports {load_data[26]}]\
           [get_ports {load_data[27]}]\
           [get_ports {load_data[28]}]\
           [get_ports {load_data[29]}]\
           [get_ports {load_data[2]}]\
           [get_ports {load_data[30]}]\
           [get_ports {load_data[31]}]\
           [get_ports {load_data[3]}]\
           [get_ports {load_data[4]}]\
           [get_ports {load_data[5]}]\
           [get_ports {load_data[6]}]\
           [get_ports {load_data[7]}]\
           [get_ports {load_data[8]}]\
           [get_ports {load_data[9]}]\
           [get_ports {load_valid}]]\
    -to [list [get_pins {u_epoch_pipe.input_strobe$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.input_tag[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.input_tag[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.input_tag[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.input_tag[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.input_tag[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.input_tag[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.input_tag[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.input_tag[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[14]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[15]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[16]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[17]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[18]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[19]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[20]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[21]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[22]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[23]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[24]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[25]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[26]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[27]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[28]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[29]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[30]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[31]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_valid$_DFF_PN0_/D}]\
           [get_pins {u_load_path.ready_q$_DFF_PN0_/D}]] 1
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {ring_in_data[0]}]\
           [get_ports {ring_in_data[1]}]\
           [get_ports {ring_in_data[2]}]\
           [get_ports {ring_in_data[3]}]\
           [get_ports {ring_in_data[4]}]\
           [get_ports {ring_in_data[5]}]\
           [get_ports {ring_in_data[6]}]\
           [get_ports {ring_in_data[7]}]\
           [get_ports {ring_in_valid}]\
           [get_ports {ring_rst_n}]\
           [get_ports {rst_n}]] 20.0000
set_max_delay -ignore_clock_latency\
    -to [list [get_ports {ring_out_data[0]}]\
           [get_ports {ring_out_data[1]}]\
           [get_ports {ring_out_data[2]}]\
           [get_ports {ring_out_data[3]}]\
           [get_ports {ring_out_data[4]}]\
           [get_ports {ring_out_data[5]}]\
           [get_ports {ring_out_data[6]}]\
           [get_ports {ring_out_data[7]}]\
           [get_ports {ring_out_valid}]] 20.0000
set_false_path -hold\
    -from [list [get_ports {ring_in_data[0]}]\
           [get_ports {ring_in_data[1]}]\
           [get_ports {ring_in_data[2]}]\
           [get_ports {ring_in_data[3]}]\
           [get_ports {ring_in_data[4]}]\
           [get_ports {ring_in_data[5]}]\
           [get_ports {ring_in_data[6]}]\
           [get_ports {ring_in_data[7]}]\
           [get_ports {ring_in_valid}]\
           [get_ports {ring_rst_n}]\
           [get_ports {rst_n}]]
set_false_path -hold\
    -to [list [get_ports {ring_out_data[0]}]\
           [get_ports {ring_out_data[1]}]\
           [get_ports {ring_out_data[2]}]\
           [get_ports {ring_out_data[3]}]\
           [get_ports {ring_out_data[4]}]\
           [get_ports {ring_out_data[5]}]\
           [get_ports {ring_out_data[6]}]\
           [get_ports {ring_out_data[7]}]\
           [get_ports {ring_out_valid}]]
set_false_path\
    -from [list [get_cells {g_slice_reset[0].u_reset_pipe.stage[0]$_DFF_PN0_}]\
           [get_cells {g_slice_reset[0].u_reset_pipe.stage[1]$_DFF_PN0_}]\
           [get_cells {g_slice_reset[1].u_reset_pipe.stage[0]$_DFF_PN0_}]\
           [get_cells {g_slice_reset[1].u_reset_pipe.stage[1]$_DFF_PN0_}]\
           [get_cells {g_slice_reset[2].u_reset_pipe.stage[0]$_DFF_PN0_}]\
           [get_cells {g_slice_reset[2].u_reset_pipe.stage[1]$_DFF_PN0_}]\
           [get_cells {g_slice_reset[3].u_reset_pipe.stage[0]$_DFF_PN0_}]\
           [get_cells {g_slice_reset[3].u_reset_pipe.stage[1]$_DFF_PN0_}]\
           [get_cells {scan_lockup_in_0}]\
           [get_cells {scan_lockup_in_1}]\
           [get_cells {scan_lockup_in_10}]\
           [get_cells {scan_lockup_in_11}]\
           [get_cells {scan_lockup_in_12}]\
           [get_cells {scan_lockup_in_13}]\
           [get_cells {scan_lockup_in_14}]\
           [get_cells {scan_lockup_in_15}]\
           [get_cells {scan_lockup_in_16}]\
           [get_cells {scan_lockup_in_17}]\
           [get_cells {scan_lockup_in_18}]\
           [get_cells {scan_lockup_in_19}]\
           [get_cells {scan_lockup_in_2}]\
           [get_cells {scan_lockup_in_20}]\
           [get_cells {scan_lockup_in_21}]\
           [get_cells {scan_lockup_in_22}]\
           [get_cells {scan_lockup_in_23}]\
           [get_cells {scan_lockup_in_24}]\
           [get_cells {scan_lockup_in_25}]\
           [get_cells {scan_lockup_in_26}]\
           [get_cells {scan_lockup_in_27}]\
           [get_cells {scan_lockup_in_28}]\
           [get_cells {scan_lockup_in_29}]\
           [get_cells {scan_lockup_in_3}]\
           [get_cells {scan_lockup_in_30}]\
           [get_cells {scan_lockup_in_31}]\
           [get_cells {scan_lockup_in_32}]\
           [get_cells {scan_lockup_in_33}]\
           [get_cells {scan_lockup_in_34}]\
           [get_cells {scan_lockup_in_35}]\
           [get_cells {scan_lockup_in_36}]\
           [get_cells {scan_lockup_in_37}]\
           [get_cells {scan_lockup_in_38}]\
           [get_cells {scan_lockup_in_39}]\
           [get_cells {scan_lockup_in_4}]\
           [get_cells {scan_lockup_in_40}]\
           [get_cells {scan_lockup_in_41}]\
           [get_cells {scan_lockup_in_42}]\
           [get_cells {scan_lockup_in_43}]\
           [get_cells {scan_lockup_in_44}]\
           [get_cells {scan_lockup_in_45}]\
           [get_cells {scan_lockup_in_46}]\
           [get_cells {scan_lockup_in_47}]\
           [get_cells {scan_lockup_in_48}]\
           [get_cells {scan_lockup_in_49}]\
           [get_cells {scan_lockup_in_5}]\
           [get_cells {scan_lockup_in_50}]\
           [get_cells {scan_lockup_in_51}]\
           [get_cells {scan_lockup_in_52}]\
           [get_cells {scan_lockup_in_53}]\
           [get_cells {scan_lockup_in_54}]\
           [get_cells {scan_lockup_in_55}]\
           [get_cells {scan_lockup_in_56}]\
           [get_cells {scan_lockup_in_57}]\
           [get_cells {scan_lockup_in_58}]\
           [get_cells {scan_lockup_in_59}]\
           [get_cells {scan_lockup_in_6}]\
           [get_cells {scan_lockup_in_60}]\
           [get_cells {scan_lockup_in_61}]\
           [get_cells {scan_lockup_in_62}]\
           [get_cells {scan_lockup_in_63}]\
           [get_cells {scan_lockup_in_7}]\
           [get_cells {scan_lockup_in_8}]\
           [get_cells {scan_lockup_in_9}]\
           [get_cells {scan_retime_out_0}]\
           [get_cells {scan_retime_out_1}]\
           [get_cells {scan_retime_out_10}]\
           [get_cells {scan_retime_out_11}]\
           [get_cells {scan_retime_out_12}]\
           [get_cells {scan_retime_out_13}]\
           [get_cells {scan_retime_out_14}]\
           [get_cells {scan_retime_out_15}]\
           [get_cells {scan_retime_out_16}]\
           [get_cells {scan_retime_out_17}]\
           [get_cells {scan_retime_out_18}]\
           [get_cells {scan_retime_out_19}]\
           [get_cells {scan_retime_out_2}]\
           [get_cells {scan_retime_out_20}]\
           [get_cells {scan_retime_out_21}]\
           [get_cells {scan_retime_out_22}]\
           [get_cells {scan_retime_out_23}]\
           [get_cells {scan_retime_out_24}]\
           [get_cells {scan_retime_out_25}]\
           [get_cells {scan_retime_out_26}]\
           [get_cells {scan_retime_out_27}]\
           [get_cells {scan_retime_out_28}]\
           [get_cells {scan_retime_out_29}]\
           [get_cells {scan_retime_out_3}]\
           [get_cells {scan_retime_out_30}]\
           [get_cells {scan_retime_out_31}]\
           [get_cells {scan_retime_out_32}]\
           [get_cells {scan_retime_out_33}]\
           [get_cells {scan_retime_out_34}]\
           [get_cells {scan_retime_out_35}]\
           [get_cells {scan_retime_out_36}]\
           [get_cells {scan_retime_out_37}]\
           [get_cells {scan_retime_out_38}]\
           [get_cells {scan_retime_out_39}]\
           [get_cells {scan_retime_out_4}]\
           [get_cells {scan_retime_out_40}]\
           [get_cells {scan_retime_out_41}]\
           [get_cells {scan_retime_out_42}]\
           [get_cells {scan_retime_out_43}]\
           [get_cells {scan_retime_out_44}]\
           [get_cells {scan_retime_out_45}]\
           [get_cells {scan_retime_out_46}]\
           [get_cells {scan_retime_out_47}]\
           [get_cells {scan_retime_out_48}]\
           [get_cells {scan_retime_out_49}]\
           [get_cells {scan_retime_out_5}]\
           [get_cells {scan_retime_out_50}]\
           [get_cells {scan_retime_out_51}]\
           [get_cells {scan_retime_out_52}]\
           [get_cells {scan_retime_out_53}]\
           [get_cells {scan_retime_out_54}]\
           [get_cells {scan_retime_out_55}]\
           [get_cells {scan_retime_out_56}]\
           [get_cells {scan_retime_out_57}]\
           [get_cells {scan_retime_out_58}]\
           [get_cells {scan_retime_out_59}]\
           [get_cells {scan_retime_out_6}]\
           [get_cells {scan_retime_out_60}]\
           [get_cells {scan_retime_out_61}]\
           [get_cells {scan_retime_out_62}]\
           [get_cells {scan_retime_out_63}]\
           [get_cells {scan_retime_out_7}]\
           [get_cells {scan_retime_out_8}]\
           [get_cells {scan_retime_out_9}]\
           [get_cells {slice_busy_q[0]$_DFF_PN0_}]\
           [get_cells {slice_busy_q[1]$_DFF_PN0_}]\
           [get_cells {slice_busy_q[2]$_DFF_PN0_}]\
           [get_cells {slice_busy_q[3]$_DFF_PN0_}]\
           [get_cells {spare_f0_dff0}]\
           [get_cells {spare_f0_dff1}]\
           [get_cells {spare_f10_dff0}]\
           [get_cells {spare_f10_dff1}]\
           [get_cells {spare_f11_dff0}]\
           [get_cells {spare_f11_dff1}]\
           [get_cells {spare_f12_dff0}]\
           [get_cells {spare_f12_dff1}]\
           [get_cells {spare_f13_dff0}]\
           [get_cells {spare_f13_dff1}]\
           [get_cells {spare_f14_dff0}]\
           [get_cells {spare_f14_dff1}]\
           [get_cells {spare_f15_dff0}]\
           [get_cells {spare_f15_dff1}]\
           [get_cells {spare_f16_dff0}]\
           [get_cells {spare_f16_dff1}]\
           [get_cells {spare_f17_dff0}]\
           [get_cells {spare_f17_dff1}]\
           [get_cells {spare_f18_dff0}]\
           [get_cells {spare_f18_dff1}]\
           [get_cells {spare_f19_dff0}]\
           [get_cells {spare_f19_dff1}]\
           [get_cells {spare_f1_dff0}]\
           [get_cells {spare_f1_dff1}]\
           [get_cells {spare_f20_dff0}]\
           [get_cells {spare_f20_dff1}]\
           [get_cells {spare_f21_dff0}]\
           [get_cells {spare_f21_dff1}]\
           [get_cells {spare_f2_dff0}]\
           [get_cells {spare_f2_dff1}]\
           [get_cells {spare_f3_dff0}]\
           [get_cells {spare_f3_dff1}]\
           [get_cells {spare_f4_dff0}]\
           [get_cells {spare_f4_dff1}]\
           [get_cells {spare_f5_dff0}]\
           [get_cells {spare_f5_dff1}]\
           [get_cells {spare_f6_dff0}]\
           [get_cells {spare_f6_dff1}]\
           [get_cells {spare_f7_dff0}]\
           [get_cells {spare_f7_dff1}]\
           [get_cells {spare_f8_dff0}]\
           [get_cells {spare_f8_dff1}]\
           [get_cells {spare_f9_dff0}]\
           [get_cells {spare_f9_dff1}]\
           [get_cells {u_bist_ctrl.addr_q[0]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.addr_q[1]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.addr_q[2]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.addr_q[3]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.addr_q[4]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.addr_q[5]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.addr_q[6]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.addr_q[7]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.addr_q[8]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.address[0]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.address[1]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.address[2]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.address[3]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.address[4]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.address[5]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.address[6]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.address[7]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.address[8]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.count[0]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.count[1]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.count[2]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.count[3]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.count[4]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.data_q$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.done_q$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.element[0]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.element[1]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.element[2]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.end_clear_q$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.expect_q$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.flag_clear_q$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.flag_shift[0]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.flag_shift[10]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.flag_shift[11]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.flag_shift[12]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.flag_shift[13]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.flag_shift[14]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.flag_shift[15]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.flag_shift[16]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.flag_shift[1]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.flag_shift[2]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.flag_shift[3]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.flag_shift[4]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.flag_shift[5]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.flag_shift[6]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.flag_shift[7]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.flag_shift[8]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.flag_shift[9]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.passed_q$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.queue_compare_q$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.queue_en_q$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.queue_fail_q$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.queue_men_q$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.refused_q$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.ren_q$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.result_q[0]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.result_q[10]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.result_q[11]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.result_q[12]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.result_q[13]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.result_q[14]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.result_q[15]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.result_q[16]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.result_q[1]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.result_q[2]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.result_q[3]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.result_q[4]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.result_q[5]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.result_q[6]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.result_q[7]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.result_q[8]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.result_q[9]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.second_op$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.slice_compare_q[0]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_compare_q[1]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_compare_q[2]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_compare_q[3]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_en_q[0]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_en_q[1]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_en_q[2]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_en_q[3]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_fail_q[0]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_fail_q[10]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_fail_q[11]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_fail_q[12]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_fail_q[13]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_fail_q[14]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_fail_q[15]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_fail_q[1]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_fail_q[2]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_fail_q[3]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_fail_q[4]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_fail_q[5]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_fail_q[6]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_fail_q[7]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_fail_q[8]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_fail_q[9]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_men_q[0]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_men_q[1]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_men_q[2]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.slice_men_q[3]$_DFF_PN0_}]\
           [get_cells {u_bist_ctrl.state[0]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.state[1]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.state[2]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.target[0]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.target[1]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.target[2]$_DFFE_PN0P_}]\
           [get_cells {u_bist_ctrl.wen_q$_DFF_PN0_}]\
           [get_cells {u_core_reset_sync.stage[0]$_DFF_PN0_}]\
           [get_cells {u_core_reset_sync.stage[1]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.credit[0]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[10]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[11]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[12]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[13]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[14]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[15]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[16]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[17]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[18]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[19]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[1]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[20]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[21]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[22]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[23]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[24]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[25]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[26]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[27]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[28]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[29]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[2]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[30]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[31]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[3]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[4]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[5]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[6]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[7]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[8]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.credit[9]$_DFF_PN1_}]\
           [get_cells {u_dispatcher.far_channel[0]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_channel[10]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_channel[11]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_channel[12]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_channel[13]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_channel[14]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_channel[15]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_channel[1]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_channel[2]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_channel[3]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_channel[4]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_channel[5]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_channel[6]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_channel[7]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_channel[8]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_channel[9]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_clear[0]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.far_clear[1]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.far_clear[2]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.far_clear[3]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.far_entry[0]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[100]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[101]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[102]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[103]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[104]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[105]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[106]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[107]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[108]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[109]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[10]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[110]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[111]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[112]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[113]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[114]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[115]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[116]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[117]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[118]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[119]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[11]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[120]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[121]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[122]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[123]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[124]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[125]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[126]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[127]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[128]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[129]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[12]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[130]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[131]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[132]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[133]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[134]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[135]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[136]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[137]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[138]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[139]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[13]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[140]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[141]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[142]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[143]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[144]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[145]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[146]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[147]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[148]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[149]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[14]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[150]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[151]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[152]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[153]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[154]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[155]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[156]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[157]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[158]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[159]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[15]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[160]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[161]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[162]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[163]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[164]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[165]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[166]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[167]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[168]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[169]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[16]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[170]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[171]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[172]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[173]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[174]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[175]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[176]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[177]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[178]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[179]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[17]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[180]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[181]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[182]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[183]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[184]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[185]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[186]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[187]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[188]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[189]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[18]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[190]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[191]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[192]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[193]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[194]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[195]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[196]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[197]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[198]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[199]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[19]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[1]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[200]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[201]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[202]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[203]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[204]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[205]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[206]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[207]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[208]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[209]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[20]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[210]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[211]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[212]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[213]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[214]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[215]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[216]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[217]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[218]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[219]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[21]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[220]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[221]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[222]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[223]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[224]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[225]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[226]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[227]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[228]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[229]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[22]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[230]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[231]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[23]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[24]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[25]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[26]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[27]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[28]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[29]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[2]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[30]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[31]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[32]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[33]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[34]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[35]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[36]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[37]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[38]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[39]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[3]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[40]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[41]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[42]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[43]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[44]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[45]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[46]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[47]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[48]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[49]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[4]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[50]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[51]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[52]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[53]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[54]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[55]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[56]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[57]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[58]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[59]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[5]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[60]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[61]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[62]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[63]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[64]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[65]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[66]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[67]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[68]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[69]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[6]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[70]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[71]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[72]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[73]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[74]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[75]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[76]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[77]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[78]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[79]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[7]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[80]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[81]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[82]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[83]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[84]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[85]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[86]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[87]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[88]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[89]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[8]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[90]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[91]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[92]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[93]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[94]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[95]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[96]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[97]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[98]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[99]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_entry[9]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.far_flush[0]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.far_flush[1]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.far_flush[2]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.far_flush[3]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.far_valid[0]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.far_valid[1]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.far_valid[2]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.far_valid[3]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.invalid_q[0]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.invalid_q[10]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.invalid_q[11]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.invalid_q[12]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.invalid_q[13]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.invalid_q[14]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.invalid_q[15]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.invalid_q[1]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.invalid_q[2]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.invalid_q[3]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.invalid_q[4]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.invalid_q[5]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.invalid_q[6]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.invalid_q[7]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.invalid_q[8]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.invalid_q[9]$_DFFE_PN0P_}]\
           [get_cells {u_dispatcher.near_channel[0]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_channel[1]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_channel[2]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_channel[3]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_clear$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[0]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[10]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[11]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[12]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[13]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[14]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[15]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[16]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[17]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[18]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[19]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[1]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[20]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[21]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[22]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[23]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[24]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[25]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[26]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[27]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[28]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[29]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[2]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[30]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[31]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[32]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[33]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[34]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[35]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[36]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[37]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[38]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[39]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[3]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[40]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[41]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[42]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[43]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[44]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[45]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[46]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[47]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[48]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[49]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[4]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[50]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[51]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[52]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[53]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[54]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[55]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[56]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[57]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[5]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[6]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[7]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[8]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_entry[9]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_flush$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_valid[0]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_valid[1]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_valid[2]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.near_valid[3]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[0]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[10]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[11]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[12]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[13]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[14]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[15]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[16]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[17]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[18]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[19]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[1]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[20]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[21]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[22]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[23]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[24]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[25]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[26]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[27]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[28]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[29]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[2]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[30]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[31]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[3]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[4]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[5]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[6]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[7]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[8]$_DFF_PN0_}]\
           [get_cells {u_dispatcher.release_q[9]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.half_strobe[0]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.half_strobe[1]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.half_tag[0]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.half_tag[10]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.half_tag[11]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.half_tag[12]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.half_tag[13]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.half_tag[14]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.half_tag[15]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.half_tag[1]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.half_tag[2]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.half_tag[3]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.half_tag[4]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.half_tag[5]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.half_tag[6]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.half_tag[7]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.half_tag[8]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.half_tag[9]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.input_strobe$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.input_tag[0]$_DFFE_PN0P_}]\
           [get_cells {u_epoch_pipe.input_tag[1]$_DFFE_PN0P_}]\
           [get_cells {u_epoch_pipe.input_tag[2]$_DFFE_PN0P_}]\
           [get_cells {u_epoch_pipe.input_tag[3]$_DFFE_PN0P_}]\
           [get_cells {u_epoch_pipe.input_tag[4]$_DFFE_PN0P_}]\
           [get_cells {u_epoch_pipe.input_tag[5]$_DFFE_PN0P_}]\
           [get_cells {u_epoch_pipe.input_tag[6]$_DFFE_PN0P_}]\
           [get_cells {u_epoch_pipe.input_tag[7]$_DFFE_PN0P_}]\
           [get_cells {u_epoch_pipe.last_tag_q[0]$_DFFE_PN0P_}]\
           [get_cells {u_epoch_pipe.last_tag_q[1]$_DFFE_PN0P_}]\
           [get_cells {u_epoch_pipe.last_tag_q[2]$_DFFE_PN0P_}]\
           [get_cells {u_epoch_pipe.last_tag_q[3]$_DFFE_PN0P_}]\
           [get_cells {u_epoch_pipe.last_tag_q[4]$_DFFE_PN0P_}]\
           [get_cells {u_epoch_pipe.last_tag_q[5]$_DFFE_PN0P_}]\
           [get_cells {u_epoch_pipe.last_tag_q[6]$_DFFE_PN0P_}]\
           [get_cells {u_epoch_pipe.last_tag_q[7]$_DFFE_PN0P_}]\
           [get_cells {u_epoch_pipe.last_valid_q$_DFFE_PN0P_}]\
           [get_cells {u_epoch_pipe.slice_strobe_q[0]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_strobe_q[1]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_strobe_q[2]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_strobe_q[3]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[0]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[10]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[11]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[12]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[13]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[14]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[15]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[16]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[17]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[18]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[19]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[1]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[20]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[21]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[22]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[23]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[24]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[25]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[26]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[27]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[28]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[29]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[2]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[30]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[31]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[3]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[4]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[5]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[6]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[7]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[8]$_DFF_PN0_}]\
           [get_cells {u_epoch_pipe.slice_tag_q[9]$_DFF_PN0_}]\
           [get_cells {u_load_path.buffer_addr[0]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[10]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[11]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[12]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[13]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[14]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[15]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[16]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[17]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[18]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[19]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[1]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[20]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[21]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[22]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[23]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[24]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[25]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[26]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[27]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[28]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[29]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[2]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[30]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[31]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[32]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[33]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[34]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[35]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[36]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[37]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[38]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[39]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[3]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[40]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[41]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[4]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[5]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[6]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[7]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[8]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_addr[9]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[0]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[10]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[11]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[12]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[13]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[14]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[15]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[16]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[17]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[18]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[19]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[1]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[20]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[21]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[22]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[23]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[24]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[25]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[26]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[27]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[28]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[29]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[2]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[30]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[31]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[32]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[33]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[34]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[35]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[36]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[37]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[38]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[39]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[3]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[40]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[41]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[42]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[43]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[44]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[45]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[46]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[47]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[48]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[49]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[4]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[50]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[51]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[52]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[53]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[54]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[55]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[56]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[57]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[58]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[59]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[5]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[60]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[61]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[62]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[63]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[64]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[65]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[66]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[67]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[68]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[69]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[6]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[70]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[71]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[72]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[73]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[74]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[75]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[76]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[77]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[78]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[79]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[7]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[80]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[81]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[82]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[83]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[84]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[85]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[86]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[87]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[88]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[89]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[8]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[90]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[91]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[92]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[93]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[94]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[95]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.buffer_data[9]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.count[0]$_DFF_PN0_}]\
           [get_cells {u_load_path.count[1]$_DFF_PN0_}]\
           [get_cells {u_load_path.credit[0]$_DFF_PN1_}]\
           [get_cells {u_load_path.credit[10]$_DFF_PN1_}]\
           [get_cells {u_load_path.credit[11]$_DFF_PN1_}]\
           [get_cells {u_load_path.credit[12]$_DFF_PN1_}]\
           [get_cells {u_load_path.credit[13]$_DFF_PN1_}]\
           [get_cells {u_load_path.credit[14]$_DFF_PN1_}]\
           [get_cells {u_load_path.credit[15]$_DFF_PN1_}]\
           [get_cells {u_load_path.credit[1]$_DFF_PN1_}]\
           [get_cells {u_load_path.credit[2]$_DFF_PN1_}]\
           [get_cells {u_load_path.credit[3]$_DFF_PN1_}]\
           [get_cells {u_load_path.credit[4]$_DFF_PN1_}]\
           [get_cells {u_load_path.credit[5]$_DFF_PN1_}]\
           [get_cells {u_load_path.credit[6]$_DFF_PN1_}]\
           [get_cells {u_load_path.credit[7]$_DFF_PN1_}]\
           [get_cells {u_load_path.credit[8]$_DFF_PN1_}]\
           [get_cells {u_load_path.credit[9]$_DFF_PN1_}]\
           [get_cells {u_load_path.done_q[0]$_DFF_PN0_}]\
           [get_cells {u_load_path.done_q[10]$_DFF_PN0_}]\
           [get_cells {u_load_path.done_q[11]$_DFF_PN0_}]\
           [get_cells {u_load_path.done_q[12]$_DFF_PN0_}]\
           [get_cells {u_load_path.done_q[13]$_DFF_PN0_}]\
           [get_cells {u_load_path.done_q[14]$_DFF_PN0_}]\
           [get_cells {u_load_path.done_q[15]$_DFF_PN0_}]\
           [get_cells {u_load_path.done_q[1]$_DFF_PN0_}]\
           [get_cells {u_load_path.done_q[2]$_DFF_PN0_}]\
           [get_cells {u_load_path.done_q[3]$_DFF_PN0_}]\
           [get_cells {u_load_path.done_q[4]$_DFF_PN0_}]\
           [get_cells {u_load_path.done_q[5]$_DFF_PN0_}]\
           [get_cells {u_load_path.done_q[6]$_DFF_PN0_}]\
           [get_cells {u_load_path.done_q[7]$_DFF_PN0_}]\
           [get_cells {u_load_path.done_q[8]$_DFF_PN0_}]\
           [get_cells {u_load_path.done_q[9]$_DFF_PN0_}]\
           [get_cells {u_load_path.far_addr[0]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[10]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[11]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[12]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[13]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[14]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[15]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[16]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[17]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[18]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[19]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[1]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[20]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[21]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[22]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[23]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[24]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[25]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[26]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[27]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[28]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[29]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[2]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[30]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[31]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[32]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[33]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[34]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[35]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[3]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[4]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[5]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[6]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[7]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[8]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_addr[9]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_bank[0]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_bank[1]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_bank[2]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_bank[3]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_bank[4]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_bank[5]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_bank[6]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_bank[7]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[0]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[100]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[101]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[102]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[103]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[104]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[105]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[106]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[107]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[108]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[109]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[10]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[110]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[111]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[112]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[113]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[114]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[115]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[116]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[117]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[118]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[119]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[11]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[120]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[121]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[122]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[123]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[124]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[125]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[126]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[127]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[12]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[13]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[14]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[15]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[16]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[17]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[18]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[19]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[1]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[20]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[21]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[22]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[23]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[24]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[25]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[26]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[27]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[28]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[29]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[2]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[30]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[31]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[32]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[33]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[34]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[35]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[36]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[37]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[38]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[39]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[3]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[40]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[41]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[42]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[43]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[44]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[45]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[46]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[47]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[48]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[49]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[4]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[50]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[51]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[52]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[53]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[54]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[55]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[56]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[57]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[58]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[59]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[5]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[60]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[61]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[62]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[63]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[64]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[65]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[66]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[67]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[68]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[69]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[6]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[70]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[71]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[72]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[73]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[74]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[75]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[76]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[77]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[78]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[79]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[7]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[80]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[81]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[82]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[83]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[84]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[85]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[86]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[87]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[88]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[89]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[8]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[90]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[91]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[92]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[93]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[94]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[95]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[96]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[97]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[98]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[99]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_data[9]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.far_valid[0]$_DFF_PN0_}]\
           [get_cells {u_load_path.far_valid[1]$_DFF_PN0_}]\
           [get_cells {u_load_path.far_valid[2]$_DFF_PN0_}]\
           [get_cells {u_load_path.far_valid[3]$_DFF_PN0_}]\
           [get_cells {u_load_path.loaded_q[0]$_DFF_PN0_}]\
           [get_cells {u_load_path.loaded_q[10]$_DFF_PN0_}]\
           [get_cells {u_load_path.loaded_q[11]$_DFF_PN0_}]\
           [get_cells {u_load_path.loaded_q[12]$_DFF_PN0_}]\
           [get_cells {u_load_path.loaded_q[13]$_DFF_PN0_}]\
           [get_cells {u_load_path.loaded_q[14]$_DFF_PN0_}]\
           [get_cells {u_load_path.loaded_q[15]$_DFF_PN0_}]\
           [get_cells {u_load_path.loaded_q[1]$_DFF_PN0_}]\
           [get_cells {u_load_path.loaded_q[2]$_DFF_PN0_}]\
           [get_cells {u_load_path.loaded_q[3]$_DFF_PN0_}]\
           [get_cells {u_load_path.loaded_q[4]$_DFF_PN0_}]\
           [get_cells {u_load_path.loaded_q[5]$_DFF_PN0_}]\
           [get_cells {u_load_path.loaded_q[6]$_DFF_PN0_}]\
           [get_cells {u_load_path.loaded_q[7]$_DFF_PN0_}]\
           [get_cells {u_load_path.loaded_q[8]$_DFF_PN0_}]\
           [get_cells {u_load_path.loaded_q[9]$_DFF_PN0_}]\
           [get_cells {u_load_path.low_half[0]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[10]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[11]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[12]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[13]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[14]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[15]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[16]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[17]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[18]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[19]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[1]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[20]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[21]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[22]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[23]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[24]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[25]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[26]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[27]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[28]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[29]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[2]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[30]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[31]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[3]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[4]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[5]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[6]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[7]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[8]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.low_half[9]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_addr[0]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_addr[1]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_addr[2]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_addr[3]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_addr[4]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_addr[5]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_addr[6]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_addr[7]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_addr[8]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_bank[0]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_bank[1]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[0]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[10]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[11]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[12]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[13]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[14]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[15]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[16]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[17]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[18]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[19]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[1]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[20]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[21]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[22]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[23]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[24]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[25]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[26]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[27]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[28]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[29]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[2]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[30]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[31]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[3]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[4]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[5]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[6]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[7]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[8]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_data[9]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.near_valid[0]$_DFF_PN0_}]\
           [get_cells {u_load_path.near_valid[1]$_DFF_PN0_}]\
           [get_cells {u_load_path.near_valid[2]$_DFF_PN0_}]\
           [get_cells {u_load_path.near_valid[3]$_DFF_PN0_}]\
           [get_cells {u_load_path.port_addr[0]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_addr[10]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_addr[11]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_addr[12]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_addr[13]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_addr[1]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_addr[2]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_addr[3]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_addr[4]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_addr[5]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_addr[6]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_addr[7]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_addr[8]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_addr[9]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[0]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[10]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[11]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[12]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[13]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[14]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[15]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[16]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[17]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[18]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[19]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[1]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[20]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[21]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[22]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[23]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[24]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[25]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[26]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[27]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[28]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[29]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[2]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[30]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[31]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[3]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[4]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[5]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[6]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[7]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[8]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_data[9]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.port_valid$_DFF_PN0_}]\
           [get_cells {u_load_path.push_entry[0]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[10]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[11]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[12]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[13]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[14]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[15]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[16]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[17]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[18]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[19]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[1]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[20]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[21]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[22]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[23]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[24]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[25]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[26]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[27]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[28]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[29]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[2]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[30]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[31]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[32]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[33]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[34]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[35]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[36]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[37]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[38]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[39]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[3]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[40]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[41]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[42]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[43]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[44]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[45]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[46]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[47]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[48]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[49]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[4]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[50]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[51]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[52]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[53]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[54]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[55]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[56]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[57]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[58]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[59]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[5]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[60]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[61]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[62]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[63]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[6]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[7]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[8]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_entry[9]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.push_pending$_DFFE_PN0P_}]\
           [get_cells {u_load_path.read_slot[0]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.read_slot[1]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.ready_q$_DFF_PN0_}]\
           [get_cells {u_load_path.startup[0]$_DFF_PN0_}]\
           [get_cells {u_load_path.startup[1]$_DFF_PN0_}]\
           [get_cells {u_load_path.write_slot[0]$_DFFE_PN0P_}]\
           [get_cells {u_load_path.write_slot[1]$_DFFE_PN0P_}]\
           [get_cells {u_output_align.data_q[0]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[100]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[101]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[102]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[103]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[104]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[105]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[106]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[107]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[108]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[109]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[10]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[110]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[111]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[112]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[113]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[114]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[115]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[116]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[117]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[118]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[119]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[11]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[120]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[121]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[122]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[123]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[124]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[125]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[126]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[127]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[128]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[129]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[12]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[130]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[131]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[132]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[133]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[134]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[135]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[136]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[137]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[138]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[139]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[13]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[140]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[141]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[142]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[143]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[144]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[145]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[146]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[147]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[148]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[149]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[14]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[150]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[151]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[152]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[153]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[154]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[155]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[156]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[157]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[158]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[159]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[15]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[160]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[161]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[162]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[163]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[164]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[165]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[166]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[167]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[168]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[169]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[16]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[170]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[171]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[172]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[173]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[174]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[175]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[176]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[177]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[178]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[179]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[17]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[180]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[181]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[182]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[183]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[184]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[185]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[186]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[187]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[188]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[189]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[18]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[190]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[191]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[192]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[193]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[194]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[195]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[196]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[197]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[198]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[199]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[19]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[1]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[200]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[201]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[202]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[203]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[204]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[205]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[206]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[207]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[208]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[209]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[20]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[210]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[211]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[212]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[213]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[214]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[215]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[216]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[217]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[218]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[219]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[21]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[220]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[221]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[222]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[223]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[224]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[225]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[226]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[227]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[228]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[229]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[22]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[230]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[231]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[232]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[233]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[234]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[235]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[236]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[237]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[238]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[239]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[23]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[240]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[241]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[242]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[243]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[244]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[245]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[246]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[247]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[248]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[249]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[24]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[250]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[251]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[252]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[253]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[254]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[255]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[256]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[257]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[258]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[259]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[25]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[260]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[261]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[262]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[263]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[264]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[265]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[266]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[267]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[268]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[269]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[26]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[270]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[271]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[272]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[273]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[274]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[275]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[276]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[277]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[278]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[279]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[27]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[280]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[281]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[282]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[283]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[284]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[285]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[286]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[287]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[288]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[289]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[28]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[290]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[291]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[292]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[293]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[294]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[295]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[296]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[297]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[298]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[299]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[29]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[2]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[300]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[301]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[302]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[303]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[304]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[305]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[306]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[307]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[308]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[309]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[30]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[310]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[311]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[312]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[313]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[314]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[315]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[316]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[317]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[318]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[319]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[31]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[320]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[321]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[322]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[323]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[324]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[325]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[326]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[327]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[328]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[329]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[32]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[330]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[331]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[332]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[333]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[334]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[335]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[336]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[337]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[338]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[339]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[33]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[340]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[341]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[342]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[343]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[344]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[345]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[346]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[347]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[348]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[349]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[34]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[350]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[351]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[352]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[353]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[354]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[355]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[356]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[357]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[358]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[359]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[35]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[360]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[361]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[362]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[363]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[364]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[365]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[366]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[367]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[368]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[369]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[36]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[370]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[371]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[372]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[373]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[374]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[375]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[376]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[377]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[378]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[379]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[37]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[380]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[381]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[382]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[383]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[384]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[385]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[386]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[387]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[388]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[389]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[38]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[390]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[391]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[392]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[393]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[394]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[395]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[396]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[397]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[398]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[399]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[39]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[3]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[400]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[401]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[402]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[403]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[404]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[405]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[406]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[407]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[408]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[409]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[40]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[410]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[411]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[412]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[413]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[414]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[415]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[416]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[417]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[418]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[419]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[41]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[420]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[421]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[422]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[423]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[424]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[425]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[426]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[427]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[428]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[429]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[42]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[430]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[431]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[432]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[433]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[434]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[435]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[436]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[437]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[438]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[439]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[43]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[440]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[441]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[442]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[443]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[444]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[445]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[446]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[447]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[448]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[449]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[44]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[450]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[451]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[452]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[453]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[454]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[455]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[456]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[457]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[458]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[459]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[45]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[460]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[461]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[462]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[463]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[464]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[465]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[466]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[467]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[468]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[469]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[46]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[470]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[471]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[472]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[473]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[474]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[475]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[476]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[477]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[478]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[479]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[47]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[480]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[481]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[482]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[483]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[484]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[485]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[486]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[487]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[488]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[489]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[48]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[490]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[491]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[492]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[493]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[494]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[495]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[496]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[497]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[498]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[499]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[49]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[4]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[500]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[501]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[502]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[503]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[504]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[505]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[506]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[507]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[508]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[509]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[50]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[510]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[511]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[51]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[52]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[53]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[54]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[55]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[56]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[57]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[58]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[59]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[5]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[60]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[61]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[62]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[63]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[64]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[65]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[66]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[67]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[68]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[69]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[6]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[70]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[71]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[72]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[73]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[74]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[75]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[76]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[77]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[78]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[79]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[7]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[80]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[81]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[82]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[83]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[84]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[85]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[86]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[87]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[88]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[89]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[8]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[90]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[91]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[92]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[93]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[94]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[95]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[96]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[97]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[98]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[99]$_DFF_PN0_}]\
           [get_cells {u_output_align.data_q[9]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[0]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[10]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[11]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[12]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[13]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[14]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[15]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[16]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[17]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[18]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[19]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[1]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[20]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[21]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[22]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[23]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[24]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[25]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[26]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[27]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[28]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[29]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[2]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[30]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[31]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[3]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[4]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[5]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[6]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[7]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[8]$_DFF_PN0_}]\
           [get_cells {u_output_align.valid_q[9]$_DFF_PN0_}]\
           [get_cells {u_queue.addr_q[0]$_DFF_PN0_}]\
           [get_cells {u_queue.addr_q[1]$_DFF_PN0_}]\
           [get_cells {u_queue.addr_q[2]$_DFF_PN0_}]\
           [get_cells {u_queue.addr_q[3]$_DFF_PN0_}]\
           [get_cells {u_queue.addr_q[4]$_DFF_PN0_}]\
           [get_cells {u_queue.addr_q[5]$_DFF_PN0_}]\
           [get_cells {u_queue.addr_q[6]$_DFF_PN0_}]\
           [get_cells {u_queue.addr_q[7]$_DFF_PN0_}]\
           [get_cells {u_queue.bist_addr_q[0]$_DFF_PN0_}]\
           [get_cells {u_queue.bist_addr_q[1]$_DFF_PN0_}]\
           [get_cells {u_queue.bist_addr_q[2]$_DFF_PN0_}]\
           [get_cells {u_queue.bist_addr_q[3]$_DFF_PN0_}]\
           [get_cells {u_queue.bist_addr_q[4]$_DFF_PN0_}]\
           [get_cells {u_queue.bist_addr_q[5]$_DFF_PN0_}]\
           [get_cells {u_queue.bist_addr_q[6]$_DFF_PN0_}]\
           [get_cells {u_queue.bist_addr_q[7]$_DFF_PN0_}]\
           [get_cells {u_queue.bist_data_q$_DFF_PN0_}]\
           [get_cells {u_queue.bist_en_q$_DFF_PN0_}]\
           [get_cells {u_queue.bist_men_q$_DFF_PN0_}]\
           [get_cells {u_queue.bist_ren_q$_DFF_PN0_}]\
           [get_cells {u_queue.bist_wen_q$_DFF_PN0_}]\
           [get_cells {u_queue.compare_stage[0]$_DFF_PN0_}]\
           [get_cells {u_queue.compare_stage[1]$_DFF_PN0_}]\
           [get_cells {u_queue.compare_stage[2]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[0]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[10]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[11]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[12]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[13]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[14]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[15]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[16]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[17]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[18]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[19]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[1]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[20]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[21]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[22]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[23]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[24]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[25]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[26]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[27]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[28]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[29]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[2]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[30]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[31]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[32]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[33]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[34]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[35]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[36]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[37]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[38]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[39]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[3]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[40]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[41]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[42]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[43]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[44]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[45]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[46]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[47]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[48]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[49]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[4]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[50]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[51]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[52]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[53]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[54]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[55]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[56]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[57]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[58]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[59]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[5]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[60]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[61]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[62]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[63]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[6]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[7]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[8]$_DFF_PN0_}]\
           [get_cells {u_queue.din_q[9]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[0]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[10]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[11]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[12]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[13]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[14]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[15]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[16]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[17]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[18]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[19]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[1]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[20]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[21]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[22]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[23]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[24]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[25]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[26]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[27]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[28]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[29]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[2]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[30]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[31]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[32]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[33]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[34]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[35]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[36]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[37]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[38]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[39]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[3]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[40]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[41]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[42]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[43]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[44]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[45]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[46]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[47]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[48]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[49]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[4]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[50]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[51]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[52]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[53]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[54]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[55]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[56]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[57]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[58]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[59]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[5]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[60]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[61]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[62]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[63]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[6]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[7]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[8]$_DFF_PN0_}]\
           [get_cells {u_queue.dout_q[9]$_DFF_PN0_}]\
           [get_cells {u_queue.expect_stage[0]$_DFF_PN0_}]\
           [get_cells {u_queue.expect_stage[1]$_DFF_PN0_}]\
           [get_cells {u_queue.expect_stage[2]$_DFF_PN0_}]\
           [get_cells {u_queue.fail_q$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[0]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[10]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[11]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[12]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[13]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[14]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[15]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[16]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[17]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[18]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[19]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[1]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[20]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[21]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[22]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[23]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[24]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[25]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[26]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[27]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[28]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[29]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[2]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[30]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[31]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[32]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[33]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[34]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[35]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[36]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[37]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[38]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[39]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[3]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[40]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[41]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[42]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[43]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[44]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[45]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[46]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[47]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[48]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[49]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[4]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[50]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[51]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[52]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[53]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[54]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[55]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[56]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[57]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[58]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[59]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[5]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[60]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[61]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[62]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[63]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[6]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[7]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[8]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_data_q[9]$_DFFE_PN0P_}]\
           [get_cells {u_queue.head_valid_q$_DFF_PN0_}]\
           [get_cells {u_queue.level_q[0]$_DFFE_PN0P_}]\
           [get_cells {u_queue.level_q[1]$_DFFE_PN0P_}]\
           [get_cells {u_queue.level_q[2]$_DFFE_PN0P_}]\
           [get_cells {u_queue.level_q[3]$_DFFE_PN0P_}]\
           [get_cells {u_queue.level_q[4]$_DFFE_PN0P_}]\
           [get_cells {u_queue.level_q[5]$_DFFE_PN0P_}]\
           [get_cells {u_queue.level_q[6]$_DFFE_PN0P_}]\
           [get_cells {u_queue.level_q[7]$_DFFE_PN0P_}]\
           [get_cells {u_queue.level_q[8]$_DFFE_PN0P_}]\
           [get_cells {u_queue.men_q$_DFF_PN0_}]\
           [get_cells {u_queue.next_data_q[0]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[10]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[11]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[12]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[13]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[14]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[15]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[16]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[17]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[18]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[19]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[1]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[20]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[21]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[22]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[23]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[24]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[25]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[26]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[27]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[28]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[29]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[2]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[30]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[31]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[32]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[33]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[34]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[35]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[36]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[37]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[38]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[39]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[3]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[40]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[41]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[42]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[43]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[44]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[45]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[46]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[47]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[48]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[49]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[4]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[50]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[51]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[52]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[53]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[54]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[55]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[56]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[57]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[58]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[59]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[5]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[60]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[61]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[62]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[63]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[6]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[7]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[8]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_data_q[9]$_DFFE_PN0P_}]\
           [get_cells {u_queue.next_valid_q$_DFF_PN0_}]\
           [get_cells {u_queue.read_at_dout$_DFF_PN0_}]\
           [get_cells {u_queue.read_at_macro$_DFF_PN0_}]\
           [get_cells {u_queue.read_at_pins$_DFF_PN0_}]\
           [get_cells {u_queue.read_pointer[0]$_DFFE_PN0P_}]\
           [get_cells {u_queue.read_pointer[1]$_DFFE_PN0P_}]\
           [get_cells {u_queue.read_pointer[2]$_DFFE_PN0P_}]\
           [get_cells {u_queue.read_pointer[3]$_DFFE_PN0P_}]\
           [get_cells {u_queue.read_pointer[4]$_DFFE_PN0P_}]\
           [get_cells {u_queue.read_pointer[5]$_DFFE_PN0P_}]\
           [get_cells {u_queue.read_pointer[6]$_DFFE_PN0P_}]\
           [get_cells {u_queue.read_pointer[7]$_DFFE_PN0P_}]\
           [get_cells {u_queue.ren_q$_DFF_PN0_}]\
           [get_cells {u_queue.stored[0]$_DFF_PN0_}]\
           [get_cells {u_queue.stored[1]$_DFF_PN0_}]\
           [get_cells {u_queue.stored[2]$_DFF_PN0_}]\
           [get_cells {u_queue.stored[3]$_DFF_PN0_}]\
           [get_cells {u_queue.stored[4]$_DFF_PN0_}]\
           [get_cells {u_queue.stored[5]$_DFF_PN0_}]\
           [get_cells {u_queue.stored[6]$_DFF_PN0_}]\
           [get_cells {u_queue.stored[7]$_DFF_PN0_}]\
           [get_cells {u_queue.stored[8]$_DFF_PN0_}]\
           [get_cells {u_queue.u_sram.u_macro}]\
           [get_cells {u_queue.wen_q$_DFF_PN0_}]\
           [get_cells {u_queue.write_pointer[0]$_DFFE_PN0P_}]\
           [get_cells {u_queue.write_pointer[1]$_DFFE_PN0P_}]\
           [get_cells {u_queue.write_pointer[2]$_DFFE_PN0P_}]\
           [get_cells {u_queue.write_pointer[3]$_DFFE_PN0P_}]\
           [get_cells {u_queue.write_pointer[4]$_DFFE_PN0P_}]\
           [get_cells {u_queue.write_pointer[5]$_DFFE_PN0P_}]\
           [get_cells {u_queue.write_pointer[6]$_DFFE_PN0P_}]\
           [get_cells {u_queue.write_pointer[7]$_DFFE_PN0P_}]\
           [get_cells {u_ring_reset_sync.stage[0]$_DFF_PN0_}]\
           [get_cells {u_ring_reset_sync.stage[1]$_DFF_PN0_}]\
           [get_cells {u_top_reset_pipe.stage[0]$_DFF_PN0_}]\
           [get_cells {u_top_reset_pipe.stage[1]$_DFF_PN0_}]\
           [get_cells {u_top_ring.run_q$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_bist_command.acknowledge$_DFF_PN1_}]\
           [get_cells {u_top_ring.u_bist_command.pulse_q$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_bist_command.request$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_bist_command.u_acknowledge_sync.first_stage$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_bist_command.u_acknowledge_sync.second_stage$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_bist_command.u_release_sync.first_stage$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_bist_command.u_release_sync.second_stage$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_bist_command.u_request_sync.first_stage$_DFF_PN1_}]\
           [get_cells {u_top_ring.u_bist_command.u_request_sync.second_stage$_DFF_PN1_}]\
           [get_cells {u_top_ring.u_bist_command.waiting$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_clear_command.acknowledge$_DFF_PN1_}]\
           [get_cells {u_top_ring.u_clear_command.pulse_q$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_clear_command.request$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_clear_command.u_acknowledge_sync.first_stage$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_clear_command.u_acknowledge_sync.second_stage$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_clear_command.u_release_sync.first_stage$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_clear_command.u_release_sync.second_stage$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_clear_command.u_request_sync.first_stage$_DFF_PN1_}]\
           [get_cells {u_top_ring.u_clear_command.u_request_sync.second_stage$_DFF_PN1_}]\
           [get_cells {u_top_ring.u_clear_command.waiting$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_flush_command.acknowledge$_DFF_PN1_}]\
           [get_cells {u_top_ring.u_flush_command.pulse_q$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_flush_command.request$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_flush_command.u_acknowledge_sync.first_stage$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_flush_command.u_acknowledge_sync.second_stage$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_flush_command.u_release_sync.first_stage$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_flush_command.u_release_sync.second_stage$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_flush_command.u_request_sync.first_stage$_DFF_PN1_}]\
           [get_cells {u_top_ring.u_flush_command.u_request_sync.second_stage$_DFF_PN1_}]\
           [get_cells {u_top_ring.u_flush_command.waiting$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_node.aligned$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.data_q[0]$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_node.data_q[1]$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_node.data_q[2]$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_node.data_q[3]$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_node.data_q[4]$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_node.data_q[5]$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_node.data_q[6]$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_node.data_q[7]$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_node.frame_index[0]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.frame_index[1]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.frame_index[2]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.frame_index[3]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.frame_mine$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.frame_replace$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.frame_write$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.idle_before$_DFF_P_}]\
           [get_cells {u_top_ring.u_node.position[0]$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_node.position[1]$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_node.position[2]$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_node.read_word[0]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[10]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[11]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[12]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[13]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[14]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[15]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[16]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[17]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[18]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[19]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[1]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[20]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[21]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[22]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[23]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[24]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[25]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[26]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[27]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[28]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[29]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[2]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[30]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[31]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[3]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[4]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[5]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[6]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[7]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[8]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.read_word[9]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.strobe_q$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_node.valid_q$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_node.write_word[0]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.write_word[10]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.write_word[11]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.write_word[16]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.write_word[17]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.write_word[18]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.write_word[19]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.write_word[1]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.write_word[24]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.write_word[25]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.write_word[26]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.write_word[27]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.write_word[2]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.write_word[3]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.write_word[8]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_node.write_word[9]$_DFFE_PN0P_}]\
           [get_cells {u_top_ring.u_run_sync.first_stage$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_run_sync.second_stage$_DFF_PN0_}]\
           [get_cells {u_top_ring.u_status.answer$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.answer_stage[0]$_DFF_P_}]\
           [get_cells {u_top_ring.u_status.answer_stage[1]$_DFF_P_}]\
           [get_cells {u_top_ring.u_status.confirm[0]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.confirm[1]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.core_live$_DFF_P_}]\
           [get_cells {u_top_ring.u_status.release_stage[0]$_DFF_P_}]\
           [get_cells {u_top_ring.u_status.release_stage[1]$_DFF_P_}]\
           [get_cells {u_top_ring.u_status.request$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.request_stage[0]$_DFF_P_}]\
           [get_cells {u_top_ring.u_status.request_stage[1]$_DFF_P_}]\
           [get_cells {u_top_ring.u_status.snapshot[0]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[10]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[11]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[12]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[13]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[14]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[15]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[16]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[17]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[18]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[19]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[1]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[20]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[21]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[22]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[23]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[24]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[25]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[26]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[27]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[28]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[29]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[2]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[30]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[31]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[32]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[33]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[34]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[35]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[36]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[37]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[38]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[39]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[3]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[40]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[41]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[42]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[43]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[44]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[45]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[46]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[47]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[48]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[49]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[4]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[50]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[51]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[52]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[53]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[54]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[55]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[56]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[57]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[58]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[59]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[5]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[60]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[61]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[62]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[63]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[64]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[65]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[66]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[67]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[68]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[69]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[6]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[70]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[71]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[72]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[73]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[74]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[75]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[7]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[8]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.snapshot[9]$_DFFE_PP_}]\
           [get_cells {u_top_ring.u_status.status_q[0]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[10]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[11]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[12]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[13]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[14]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[15]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[16]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[17]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[18]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[19]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[1]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[20]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[21]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[22]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[23]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[24]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[25]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[26]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[27]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[28]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[29]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[2]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[30]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[31]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[32]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[33]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[34]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[35]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[36]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[37]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[38]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[39]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[3]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[40]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[41]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[42]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[43]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[44]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[45]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[46]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[47]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[48]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[49]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[4]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[50]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[51]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[52]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[53]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[54]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[55]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[56]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[57]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[58]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[59]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[5]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[60]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[61]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[62]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[63]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[64]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[65]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[66]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[67]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[68]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[69]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[6]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[70]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[71]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[72]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[73]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[74]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[75]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[7]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[8]$_SDFFE_PP0P_}]\
           [get_cells {u_top_ring.u_status.status_q[9]$_SDFFE_PP0P_}]]\
    -to [list [get_pins {u_slice0/bist_addr[0]}]\
           [get_pins {u_slice0/bist_addr[1]}]\
           [get_pins {u_slice0/bist_addr[2]}]\
           [get_pins {u_slice0/bist_addr[3]}]\
           [get_pins {u_slice0/bist_addr[4]}]\
           [get_pins {u_slice0/bist_addr[5]}]\
           [get_pins {u_slice0/bist_addr[6]}]\
           [get_pins {u_slice0/bist_addr[7]}]\
           [get_pins {u_slice0/bist_addr[8]}]\
           [get_pins {u_slice0/bist_clear}]\
           [get_pins {u_slice0/bist_compare}]\
           [get_pins {u_slice0/bist_data}]\
           [get_pins {u_slice0/bist_en}]\
           [get_pins {u_slice0/bist_expect}]\
           [get_pins {u_slice0/bist_men}]\
           [get_pins {u_slice0/bist_ren}]\
           [get_pins {u_slice0/bist_wen}]\
           [get_pins {u_slice0/clear}]\
           [get_pins {u_slice0/disp_channel[0]}]\
           [get_pins {u_slice0/disp_channel[1]}]\
           [get_pins {u_slice0/disp_channel[2]}]\
           [get_pins {u_slice0/disp_channel[3]}]\
           [get_pins {u_slice0/disp_entry[0]}]\
           [get_pins {u_slice0/disp_entry[10]}]\
           [get_pins {u_slice0/disp_entry[11]}]\
           [get_pins {u_slice0/disp_entry[12]}]\
           [get_pins {u_slice0/disp_entry[13]}]\
           [get_pins {u_slice0/disp_entry[14]}]\
           [get_pins {u_slice0/disp_entry[15]}]\
           [get_pins {u_slice0/disp_entry[16]}]\
           [get_pins {u_slice0/disp_entry[17]}]\
           [get_pins {u_slice0/disp_entry[18]}]\
           [get_pins {u_slice0/disp_entry[19]}]\
           [get_pins {u_slice0/disp_entry[1]}]\
           [get_pins {u_slice0/disp_entry[20]}]\
           [get_pins {u_slice0/disp_entry[21]}]\
           [get_pins {u_slice0/disp_entry[22]}]\
           [get_pins {u_slice0/disp_entry[23]}]\
           [get_pins {u_slice0/disp_entry[24]}]\
           [get_pins {u_slice0/disp_entry[25]}]\
           [get_pins {u_slice0/disp_entry[26]}]\
           [get_pins {u_slice0/disp_entry[27]}]\
           [get_pins {u_slice0/disp_entry[28]}]\
           [get_pins {u_slice0/disp_entry[29]}]\
           [get_pins {u_slice0/disp_entry[2]}]\
           [get_pins {u_slice0/disp_entry[30]}]\
           [get_pins {u_slice0/disp_entry[31]}]\
           [get_pins {u_slice0/disp_entry[32]}]\
           [get_pins {u_slice0/disp_entry[33]}]\
           [get_pins {u_slice0/disp_entry[34]}]\
           [get_pins {u_slice0/disp_entry[35]}]\
           [get_pins {u_slice0/disp_entry[36]}]\
           [get_pins {u_slice0/disp_entry[37]}]\
           [get_pins {u_slice0/disp_entry[38]}]\
           [get_pins {u_slice0/disp_entry[39]}]\
           [get_pins {u_slice0/disp_entry[3]}]\
           [get_pins {u_slice0/disp_entry[40]}]\
           [get_pins {u_slice0/disp_entry[41]}]\
           [get_pins {u_slice0/disp_entry[42]}]\
           [get_pins {u_slice0/disp_entry[43]}]\
           [get_pins {u_slice0/disp_entry[44]}]\
           [get_pins {u_slice0/disp_entry[45]}]\
           [get_pins {u_slice0/disp_entry[46]}]\
           [get_pins {u_slice0/disp_entry[47]}]\
           [get_pins {u_slice0/disp_entry[48]}]\
           [get_pins {u_slice0/disp_entry[49]}]\
           [get_pins {u_slice0/disp_entry[4]}]\
           [get_pins {u_slice0/disp_entry[50]}]\
           [get_pins {u_slice0/disp_entry[51]}]\
           [get_pins {u_slice0/disp_entry[52]}]\
           [get_pins {u_slice0/disp_entry[53]}]\
           [get_pins {u_slice0/disp_entry[54]}]\
           [get_pins {u_slice0/disp_entry[55]}]\
           [get_pins {u_slice0/disp_entry[56]}]\
           [get_pins {u_slice0/disp_entry[57]}]\
           [get_pins {u_slice0/disp_entry[5]}]\
           [get_pins {u_slice0/disp_entry[6]}]\
           [get_pins {u_slice0/disp_entry[7]}]\
           [get_pins {u_slice0/disp_entry[8]}]\
           [get_pins {u_slice0/disp_entry[9]}]\
           [get_pins {u_slice0/disp_valid}]\
           [get_pins {u_slice0/epoch_strobe}]\
           [get_pins {u_slice0/epoch_tag[0]}]\
           [get_pins {u_slice0/epoch_tag[1]}]\
           [get_pins {u_slice0/epoch_tag[2]}]\
           [get_pins {u_slice0/epoch_tag[3]}]\
           [get_pins {u_slice0/epoch_tag[4]}]\
           [get_pins {u_slice0/epoch_tag[5]}]\
           [get_pins {u_slice0/epoch_tag[6]}]\
           [get_pins {u_slice0/epoch_tag[7]}]\
           [get_pins {u_slice0/flush}]\
           [get_pins {u_slice0/ring_in_data[0]}]\
           [get_pins {u_slice0/ring_in_data[1]}]\
           [get_pins {u_slice0/ring_in_data[2]}]\
           [get_pins {u_slice0/ring_in_data[3]}]\
           [get_pins {u_slice0/ring_in_data[4]}]\
           [get_pins {u_slice0/ring_in_data[5]}]\
           [get_pins {u_slice0/ring_in_data[6]}]\
           [get_pins {u_slice0/ring_in_data[7]}]\
           [get_pins {u_slice0/ring_in_valid}]\
           [get_pins {u_slice0/ring_rst_n}]\
           [get_pins {u_slice0/rst_n}]\
           [get_pins {u_slice0/wr_addr[0]}]\
           [get_pins {u_slice0/wr_addr[1]}]\
           [get_pins {u_slice0/wr_addr[2]}]\
           [get_pins {u_slice0/wr_addr[3]}]\
           [get_pins {u_slice0/wr_addr[4]}]\
           [get_pins {u_slice0/wr_addr[5]}]\
           [get_pins {u_slice0/wr_addr[6]}]\
           [get_pins {u_slice0/wr_addr[7]}]\
           [get_pins {u_slice0/wr_addr[8]}]\
           [get_pins {u_slice0/wr_bank[0]}]\
           [get_pins {u_slice0/wr_bank[1]}]\
           [get_pins {u_slice0/wr_data[0]}]\
           [get_pins {u_slice0/wr_data[10]}]\
           [get_pins {u_slice0/wr_data[11]}]\
           [get_pins {u_slice0/wr_data[12]}]\
           [get_pins {u_slice0/wr_data[13]}]\
           [get_pins {u_slice0/wr_data[14]}]\
           [get_pins {u_slice0/wr_data[15]}]\
           [get_pins {u_slice0/wr_data[16]}]\
           [get_pins {u_slice0/wr_data[17]}]\
           [get_pins {u_slice0/wr_data[18]}]\
           [get_pins {u_slice0/wr_data[19]}]\
           [get_pins {u_slice0/wr_data[1]}]\
           [get_pins {u_slice0/wr_data[20]}]\
           [get_pins {u_slice0/wr_data[21]}]\
           [get_pins {u_slice0/wr_data[22]}]\
           [get_pins {u_slice0/wr_data[23]}]\
           [get_pins {u_slice0/wr_data[24]}]\
           [get_pins {u_slice0/wr_data[25]}]\
           [get_pins {u_slice0/wr_data[26]}]\
           [get_pins {u_slice0/wr_data[27]}]\
           [get_pins {u_slice0/wr_data[28]}]\
           [get_pins {u_slice0/wr_data[29]}]\
           [get_pins {u_slice0/wr_data[2]}]\
           [get_pins {u_slice0/wr_data[30]}]\
           [get_pins {u_slice0/wr_data[31]}]\
           [get_pins {u_slice0/wr_data[3]}]\
           [get_pins {u_slice0/wr_data[4]}]\
           [get_pins {u_slice0/wr_data[5]}]\
           [get_pins {u_slice0/wr_data[6]}]\
           [get_pins {u_slice0/wr_data[7]}]\
           [get_pins {u_slice0/wr_data[8]}]\
           [get_pins {u_slice0/wr_data[9]}]\
           [get_pins {u_slice0/wr_valid}]\
           [get_pins {u_slice1/bist_addr[0]}]\
           [get_pins {u_slice1/bist_addr[1]}]\
           [get_pins {u_slice1/bist_addr[2]}]\
           [get_pins {u_slice1/bist_addr[3]}]\
           [get_pins {u_slice1/bist_addr[4]}]\
           [get_pins {u_slice1/bist_addr[5]}]\
           [get_pins {u_slice1/bist_addr[6]}]\
           [get_pins {u_slice1/bist_addr[7]}]\
           [get_pins {u_slice1/bist_addr[8]}]\
           [get_pins {u_slice1/bist_clear}]\
           [get_pins {u_slice1/bist_compare}]\
           [get_pins {u_slice1/bist_data}]\
           [get_pins {u_slice1/bist_en}]\
           [get_pins {u_slice1/bist_expect}]\
           [get_pins {u_slice1/bist_men}]\
           [get_pins {u_slice1/bist_ren}]\
           [get_pins {u_slice1/bist_wen}]\
           [get_pins {u_slice1/clear}]\
           [get_pins {u_slice1/disp_channel[0]}]\
           [get_pins {u_slice1/disp_channel[1]}]\
           [get_pins {u_slice1/disp_channel[2]}]\
           [get_pins {u_slice1/disp_channel[3]}]\
           [get_pins {u_slice1/disp_entry[0]}]\
           [get_pins {u_slice1/disp_entry[10]}]\
           [get_pins {u_slice1/disp_entry[11]}]\
           [get_pins {u_slice1/disp_entry[12]}]\
           [get_pins {u_slice1/disp_entry[13]}]\
           [get_pins {u_slice1/disp_entry[14]}]\
           [get_pins {u_slice1/disp_entry[15]}]\
           [get_pins {u_slice1/disp_entry[16]}]\
           [get_pins {u_slice1/disp_entry[17]}]\
           [get_pins {u_slice1/disp_entry[18]}]\
           [get_pins {u_slice1/disp_entry[19]}]\
           [get_pins {u_slice1/disp_entry[1]}]\
           [get_pins {u_slice1/disp_entry[20]}]\
           [get_pins {u_slice1/disp_entry[21]}]\
           [get_pins {u_slice1/disp_entry[22]}]\
           [get_pins {u_slice1/disp_entry[23]}]\
           [get_pins {u_slice1/disp_entry[24]}]\
           [get_pins {u_slice1/disp_entry[25]}]\
           [get_pins {u_slice1/disp_entry[26]}]\
           [get_pins {u_slice1/disp_entry[27]}]\
           [get_pins {u_slice1/disp_entry[28]}]\
           [get_pins {u_slice1/disp_entry[29]}]\
           [get_pins {u_slice1/disp_entry[2]}]\
           [get_pins {u_slice1/disp_entry[30]}]\
           [get_pins {u_slice1/disp_entry[31]}]\
           [get_pins {u_slice1/disp_entry[32]}]\
           [get_pins {u_slice1/disp_entry[33]}]\
           [get_pins {u_slice1/disp_entry[34]}]\
           [get_pins {u_slice1/disp_entry[35]}]\
           [get_pins {u_slice1/disp_entry[36]}]\
           [get_pins {u_slice1/disp_entry[37]}]\
           [get_pins {u_slice1/disp_entry[38]}]\
           [get_pins {u_slice1/disp_entry[39]}]\
           [get_pins {u_slice1/disp_entry[3]}]\
           [get_pins {u_slice1/disp_entry[40]}]\
           [get_pins {u_slice1/disp_entry[41]}]\
           [get_pins {u_slice1/disp_entry[42]}]\
           [get_pins {u_slice1/disp_entry[43]}]\
           [get_pins {u_slice1/disp_entry[44]}]\
           [get_pins {u_slice1/disp_entry[45]}]\
           [get_pins {u_slice1/disp_entry[46]}]\
           [get_pins {u_slice1/disp_entry[47]}]\
           [get_pins {u_slice1/disp_entry[48]}]\
           [get_pins {u_slice1/disp_entry[49]}]\
           [get_pins {u_slice1/disp_entry[4]}]\
           [get_pins {u_slice1/disp_entry[50]}]\
           [get_pins {u_slice1/disp_entry[51]}]\
           [get_pins {u_slice1/disp_entry[52]}]\
           [get_pins {u_slice1/disp_entry[53]}]\
           [get_pins {u_slice1/disp_entry[54]}]\
           [get_pins {u_slice1/disp_entry[55]}]\
           [get_pins {u_slice1/disp_entry[56]}]\
           [get_pins {u_slice1/disp_entry[57]}]\
           [get_pins {u_slice1/disp_entry[5]}]\
           [get_pins {u_slice1/disp_entry[6]}]\
           [get_pins {u_slice1/disp_entry[7]}]\
           [get_pins {u_slice1/disp_entry[8]}]\
           [get_pins {u_slice1/disp_entry[9]}]\
           [get_pins {u_slice1/disp_valid}]\
           [get_pins {u_slice1/epoch_strobe}]\
           [get_pins {u_slice1/epoch_tag[0]}]\
           [get_pins {u_slice1/epoch_tag[1]}]\
           [get_pins {u_slice1/epoch_tag[2]}]\
           [get_pins {u_slice1/epoch_tag[3]}]\
           [get_pins {u_slice1/epoch_tag[4]}]\
           [get_pins {u_slice1/epoch_tag[5]}]\
           [get_pins {u_slice1/epoch_tag[6]}]\
           [get_pins {u_slice1/epoch_tag[7]}]\
           [get_pins {u_slice1/flush}]\
           [get_pins {u_slice1/ring_in_data[0]}]\
           [get_pins {u_slice1/ring_in_data[1]}]\
           [get_pins {u_slice1/ring_in_data[2]}]\
           [get_pins {u_slice1/ring_in_data[3]}]\
           [get_pins {u_slice1/ring_in_data[4]}]\
           [get_pins {u_slice1/ring_in_data[5]}]\
           [get_pins {u_slice1/ring_in_data[6]}]\
           [get_pins {u_slice1/ring_in_data[7]}]\
           [get_pins {u_slice1/ring_in_valid}]\
           [get_pins {u_slice1/ring_rst_n}]\
           [get_pins {u_slice1/rst_n}]\
           [get_pins {u_slice1/wr_addr[0]}]\
           [get_pins {u_slice1/wr_addr[1]}]\
           [get_pins {u_slice1/wr_addr[2]}]\
           [get_pins {u_slice1/wr_addr[3]}]\
           [get_pins {u_slice1/wr_addr[4]}]\
           [get_pins {u_slice1/wr_addr[5]}]\
           [get_pins {u_slice1/wr_addr[6]}]\
           [get_pins {u_slice1/wr_addr[7]}]\
           [get_pins {u_slice1/wr_addr[8]}]\
           [get_pins {u_slice1/wr_bank[0]}]\
           [get_pins {u_slice1/wr_bank[1]}]\
           [get_pins {u_slice1/wr_data[0]}]\
           [get_pins {u_slice1/wr_data[10]}]\
           [get_pins {u_slice1/wr_data[11]}]\
           [get_pins {u_slice1/wr_data[12]}]\
           [get_pins {u_slice1/wr_data[13]}]\
           [get_pins {u_slice1/wr_data[14]}]\
           [get_pins {u_slice1/wr_data[15]}]\
           [get_pins {u_slice1/wr_data[16]}]\
           [get_pins {u_slice1/wr_data[17]}]\
           [get_pins {u_slice1/wr_data[18]}]\
           [get_pins {u_slice1/wr_data[19]}]\
           [get_pins {u_slice1/wr_data[1]}]\
           [get_pins {u_slice1/wr_data[20]}]\
           [get_pins {u_slice1/wr_data[21]}]\
           [get_pins {u_slice1/wr_data[22]}]\
           [get_pins {u_slice1/wr_data[23]}]\
           [get_pins {u_slice1/wr_data[24]}]\
           [get_pins {u_slice1/wr_data[25]}]\
           [get_pins {u_slice1/wr_data[26]}]\
           [get_pins {u_slice1/wr_data[27]}]\
           [get_pins {u_slice1/wr_data[28]}]\
           [get_pins {u_slice1/wr_data[29]}]\
           [get_pins {u_slice1/wr_data[2]}]\
           [get_pins {u_slice1/wr_data[30]}]\
           [get_pins {u_slice1/wr_data[31]}]\
           [get_pins {u_slice1/wr_data[3]}]\
           [get_pins {u_slice1/wr_data[4]}]\
           [get_pins {u_slice1/wr_data[5]}]\
           [get_pins {u_slice1/wr_data[6]}]\
           [get_pins {u_slice1/wr_data[7]}]\
           [get_pins {u_slice1/wr_data[8]}]\
           [get_pins {u_slice1/wr_data[9]}]\
           [get_pins {u_slice1/wr_valid}]\
           [get_pins {u_slice2/bist_addr[0]}]\
           [get_pins {u_slice2/bist_addr[1]}]\
           [get_pins {u_slice2/bist_addr[2]}]\
           [get_pins {u_slice2/bist_addr[3]}]\
           [get_pins {u_slice2/bist_addr[4]}]\
           [get_pins {u_slice2/bist_addr[5]}]\
           [get_pins {u_slice2/bist_addr[6]}]\
           [get_pins {u_slice2/bist_addr[7]}]\
           [get_pins {u_slice2/bist_addr[8]}]\
           [get_pins {u_slice2/bist_clear}]\
           [get_pins {u_slice2/bist_compare}]\
           [get_pins {u_slice2/bist_data}]\
           [get_pins {u_slice2/bist_en}]\
           [get_pins {u_slice2/bist_expect}]\
           [get_pins {u_slice2/bist_men}]\
           [get_pins {u_slice2/bist_ren}]\
           [get_pins {u_slice2/bist_wen}]\
           [get_pins {u_slice2/clear}]\
           [get_pins {u_slice2/disp_channel[0]}]\
           [get_pins {u_slice2/disp_channel[1]}]\
           [get_pins {u_slice2/disp_channel[2]}]\
           [get_pins {u_slice2/disp_channel[3]}]\
           [get_pins {u_slice2/disp_entry[0]}]\
           [get_pins {u_slice2/disp_entry[10]}]\
           [get_pins {u_slice2/disp_entry[11]}]\
           [get_pins {u_slice2/disp_entry[12]}]\
           [get_pins {u_slice2/disp_entry[13]}]\
           [get_pins {u_slice2/disp_entry[14]}]\
           [get_pins {u_slice2/disp_entry[15]}]\
           [get_pins {u_slice2/disp_entry[16]}]\
           [get_pins {u_slice2/disp_entry[17]}]\
           [get_pins {u_slice2/disp_entry[18]}]\
           [get_pins {u_slice2/disp_entry[19]}]\
           [get_pins {u_slice2/disp_entry[1]}]\
           [get_pins {u_slice2/disp_entry[20]}]\
           [get_pins {u_slice2/disp_entry[21]}]\
           [get_pins {u_slice2/disp_entry[22]}]\
           [get_pins {u_slice2/disp_entry[23]}]\
           [get_pins {u_slice2/disp_entry[24]}]\
           [get_pins {u_slice2/disp_entry[25]}]\
           [get_pins {u_slice2/disp_entry[26]}]\
           [get_pins {u_slice2/disp_entry[27]}]\
           [get_pins {u_slice2/disp_entry[28]}]\
           [get_pins {u_slice2/disp_entry[29]}]\
           [get_pins {u_slice2/disp_entry[2]}]\
           [get_pins {u_slice2/disp_entry[30]}]\
           [get_pins {u_slice2/disp_entry[31]}]\
           [get_pins {u_slice2/disp_entry[32]}]\
           [get_pins {u_slice2/disp_entry[33]}]\
           [get_pins {u_slice2/disp_entry[34]}]\
           [get_pins {u_slice2/disp_entry[35]}]\
           [get_pins {u_slice2/disp_entry[36]}]\
           [get_pins {u_slice2/disp_entry[37]}]\
           [get_pins {u_slice2/disp_entry[38]}]\
           [get_pins {u_slice2/disp_entry[39]}]\
           [get_pins {u_slice2/disp_entry[3]}]\
           [get_pins {u_slice2/disp_entry[40]}]\
           [get_pins {u_slice2/disp_entry[41]}]\
           [get_pins {u_slice2/disp_entry[42]}]\
           [get_pins {u_slice2/disp_entry[43]}]\
           [get_pins {u_slice2/disp_entry[44]}]\
           [get_pins {u_slice2/disp_entry[45]}]\
           [get_pins {u_slice2/disp_entry[46]}]\
           [get_pins {u_slice2/disp_entry[47]}]\
           [get_pins {u_slice2/disp_entry[48]}]\
           [get_pins {u_slice2/disp_entry[49]}]\
           [get_pins {u_slice2/disp_entry[4]}]\
           [get_pins {u_slice2/disp_entry[50]}]\
           [get_pins {u_slice2/disp_entry[51]}]\
           [get_pins {u_slice2/disp_entry[52]}]\
           [get_pins {u_slice2/disp_entry[53]}]\
           [get_pins {u_slice2/disp_entry[54]}]\
           [get_pins {u_slice2/disp_entry[55]}]\
           [get_pins {u_slice2/disp_entry[56]}]\
           [get_pins {u_slice2/disp_entry[57]}]\
           [get_pins {u_slice2/disp_entry[5]}]\
           [get_pins {u_slice2/disp_entry[6]}]\
           [get_pins {u_slice2/disp_entry[7]}]\
           [get_pins {u_slice2/disp_entry[8]}]\
           [get_pins {u_slice2/disp_entry[9]}]\
           [get_pins {u_slice2/disp_valid}]\
           [get_pins {u_slice2/epoch_strobe}]\
           [get_pins {u_slice2/epoch_tag[0]}]\
           [get_pins {u_slice2/epoch_tag[1]}]\
           [get_pins {u_slice2/epoch_tag[2]}]\
           [get_pins {u_slice2/epoch_tag[3]}]\
           [get_pins {u_slice2/epoch_tag[4]}]\
           [get_pins {u_slice2/epoch_tag[5]}]\
           [get_pins {u_slice2/epoch_tag[6]}]\
           [get_pins {u_slice2/epoch_tag[7]}]\
           [get_pins {u_slice2/flush}]\
           [get_pins {u_slice2/ring_in_data[0]}]\
           [get_pins {u_slice2/ring_in_data[1]}]\
           [get_pins {u_slice2/ring_in_data[2]}]\
           [get_pins {u_slice2/ring_in_data[3]}]\
           [get_pins {u_slice2/ring_in_data[4]}]\
           [get_pins {u_slice2/ring_in_data[5]}]\
           [get_pins {u_slice2/ring_in_data[6]}]\
           [get_pins {u_slice2/ring_in_data[7]}]\
           [get_pins {u_slice2/ring_in_valid}]\
           [get_pins {u_slice2/ring_rst_n}]\
           [get_pins {u_slice2/rst_n}]\
           [get_pins {u_slice2/wr_addr[0]}]\
           [get_pins {u_slice2/wr_addr[1]}]\
           [get_pins {u_slice2/wr_addr[2]}]\
           [get_pins {u_slice2/wr_addr[3]}]\
           [get_pins {u_slice2/wr_addr[4]}]\
           [get_pins {u_slice2/wr_addr[5]}]\
           [get_pins {u_slice2/wr_addr[6]}]\
           [get_pins {u_slice2/wr_addr[7]}]\
           [get_pins {u_slice2/wr_addr[8]}]\
           [get_pins {u_slice2/wr_bank[0]}]\
           [get_pins {u_slice2/wr_bank[1]}]\
           [get_pins {u_slice2/wr_data[0]}]\
           [get_pins {u_slice2/wr_data[10]}]\
           [get_pins {u_slice2/wr_data[11]}]\
           [get_pins {u_slice2/wr_data[12]}]\
           [get_pins {u_slice2/wr_data[13]}]\
           [get_pins {u_slice2/wr_data[14]}]\
           [get_pins {u_slice2/wr_data[15]}]\
           [get_pins {u_slice2/wr_data[16]}]\
           [get_pins {u_slice2/wr_data[17]}]\
           [get_pins {u_slice2/wr_data[18]}]\
           [get_pins {u_slice2/wr_data[19]}]\
           [get_pins {u_slice2/wr_data[1]}]\
           [get_pins {u_slice2/wr_data[20]}]\
           [get_pins {u_slice2/wr_data[21]}]\
           [get_pins {u_slice2/wr_data[22]}]\
           [get_pins {u_slice2/wr_data[23]}]\
           [get_pins {u_slice2/wr_data[24]}]\
           [get_pins {u_slice2/wr_data[25]}]\
           [get_pins {u_slice2/wr_data[26]}]\
           [get_pins {u_slice2/wr_data[27]}]\
           [get_pins {u_slice2/wr_data[28]}]\
           [get_pins {u_slice2/wr_data[29]}]\
           [get_pins {u_slice2/wr_data[2]}]\
           [get_pins {u_slice2/wr_data[30]}]\
           [get_pins {u_slice2/wr_data[31]}]\
           [get_pins {u_slice2/wr_data[3]}]\
           [get_pins {u_slice2/wr_data[4]}]\
           [get_pins {u_slice2/wr_data[5]}]\
           [get_pins {u_slice2/wr_data[6]}]\
           [get_pins {u_slice2/wr_data[7]}]\
           [get_pins {u_slice2/wr_data[8]}]\
           [get_pins {u_slice2/wr_data[9]}]\
           [get_pins {u_slice2/wr_valid}]\
           [get_pins {u_slice3/bist_addr[0]}]\
           [get_pins {u_slice3/bist_addr[1]}]\
           [get_pins {u_slice3/bist_addr[2]}]\
           [get_pins {u_slice3/bist_addr[3]}]\
           [get_pins {u_slice3/bist_addr[4]}]\
           [get_pins {u_slice3/bist_addr[5]}]\
           [get_pins {u_slice3/bist_addr[6]}]\
           [get_pins {u_slice3/bist_addr[7]}]\
           [get_pins {u_slice3/bist_addr[8]}]\
           [get_pins {u_slice3/bist_clear}]\
           [get_pins {u_slice3/bist_compare}]\
           [get_pins {u_slice3/bist_data}]\
           [get_pins {u_slice3/bist_en}]\
           [get_pins {u_slice3/bist_expect}]\
           [get_pins {u_slice3/bist_men}]\
           [get_pins {u_slice3/bist_ren}]\
           [get_pins {u_slice3/bist_wen}]\
           [get_pins {u_slice3/clear}]\
           [get_pins {u_slice3/disp_channel[0]}]\
           [get_pins {u_slice3/disp_channel[1]}]\
           [get_pins {u_slice3/disp_channel[2]}]\
           [get_pins {u_slice3/disp_channel[3]}]\
           [get_pins {u_slice3/disp_entry[0]}]\
           [get_pins {u_slice3/disp_entry[10]}]\
           [get_pins {u_slice3/disp_entry[11]}]\
           [get_pins {u_slice3/disp_entry[12]}]\
           [get_pins {u_slice3/disp_entry[13]}]\
           [get_pins {u_slice3/disp_entry[14]}]\
           [get_pins {u_slice3/disp_entry[15]}]\
           [get_pins {u_slice3/disp_entry[16]}]\
           [get_pins {u_slice3/disp_entry[17]}]\
           [get_pins {u_slice3/disp_entry[18]}]\
           [get_pins {u_slice3/disp_entry[19]}]\
           [get_pins {u_slice3/disp_entry[1]}]\
           [get_pins {u_slice3/disp_entry[20]}]\
           [get_pins {u_slice3/disp_entry[21]}]\
           [get_pins {u_slice3/disp_entry[22]}]\
           [get_pins {u_slice3/disp_entry[23]}]\
           [get_pins {u_slice3/disp_entry[24]}]\
           [get_pins {u_slice3/disp_entry[25]}]\
           [get_pins {u_slice3/disp_entry[26]}]\
           [get_pins {u_slice3/disp_entry[27]}]\
           [get_pins {u_slice3/disp_entry[28]}]\
           [get_pins {u_slice3/disp_entry[29]}]\
           [get_pins {u_slice3/disp_entry[2]}]\
           [get_pins {u_slice3/disp_entry[30]}]\
           [get_pins {u_slice3/disp_entry[31]}]\
           [get_pins {u_slice3/disp_entry[32]}]\
           [get_pins {u_slice3/disp_entry[33]}]\
           [get_pins {u_slice3/disp_entry[34]}]\
           [get_pins {u_slice3/disp_entry[35]}]\
           [get_pins {u_slice3/disp_entry[36]}]\
           [get_pins {u_slice3/disp_entry[37]}]\
           [get_pins {u_slice3/disp_entry[38]}]\
           [get_pins {u_slice3/disp_entry[39]}]\
           [get_pins {u_slice3/disp_entry[3]}]\
           [get_pins {u_slice3/disp_entry[40]}]\
           [get_pins {u_slice3/disp_entry[41]}]\
           [get_pins {u_slice3/disp_entry[42]}]\
           [get_pins {u_slice3/disp_entry[43]}]\
           [get_pins {u_slice3/disp_entry[44]}]\
           [get_pins {u_slice3/disp_entry[45]}]\
           [get_pins {u_slice3/disp_entry[46]}]\
           [get_pins {u_slice3/disp_entry[47]}]\
           [get_pins {u_slice3/disp_entry[48]}]\
           [get_pins {u_slice3/disp_entry[49]}]\
           [get_pins {u_slice3/disp_entry[4]}]\
           [get_pins {u_slice3/disp_entry[50]}]\
           [get_pins {u_slice3/disp_entry[51]}]\
           [get_pins {u_slice3/disp_entry[52]}]\
           [get_pins {u_slice3/disp_entry[53]}]\
           [get_pins {u_slice3/disp_entry[54]}]\
           [get_pins {u_slice3/disp_entry[55]}]\
           [get_pins {u_slice3/disp_entry[56]}]\
           [get_pins {u_slice3/disp_entry[57]}]\
           [get_pins {u_slice3/disp_entry[5]}]\
           [get_pins {u_slice3/disp_entry[6]}]\
           [get_pins {u_slice3/disp_entry[7]}]\
           [get_pins {u_slice3/disp_entry[8]}]\
           [get_pins {u_slice3/disp_entry[9]}]\
           [get_pins {u_slice3/disp_valid}]\
           [get_pins {u_slice3/epoch_strobe}]\
           [get_pins {u_slice3/epoch_tag[0]}]\
           [get_pins {u_slice3/epoch_tag[1]}]\
           [get_pins {u_slice3/epoch_tag[2]}]\
           [get_pins {u_slice3/epoch_tag[3]}]\
           [get_pins {u_slice3/epoch_tag[4]}]\
           [get_pins {u_slice3/epoch_tag[5]}]\
           [get_pins {u_slice3/epoch_tag[6]}]\
           [get_pins {u_slice3/epoch_tag[7]}]\
           [get_pins {u_slice3/flush}]\
           [get_pins {u_slice3/ring_in_data[0]}]\
           [get_pins {u_slice3/ring_in_data[1]}]\
           [get_pins {u_slice3/ring_in_data[2]}]\
           [get_pins {u_slice3/ring_in_data[3]}]\
           [get_pins {u_slice3/ring_in_data[4]}]\
           [get_pins {u_slice3/ring_in_data[5]}]\
           [get_pins {u_slice3/ring_in_data[6]}]\
           [get_pins {u_slice3/ring_in_data[7]}]\
           [get_pins {u_slice3/ring_in_valid}]\
           [get_pins {u_slice3/ring_rst_n}]\
           [get_pins {u_slice3/rst_n}]\
           [get_pins {u_slice3/wr_addr[0]}]\
           [get_pins {u_slice3/wr_addr[1]}]\
           [get_pins {u_slice3/wr_addr[2]}]\
           [get_pins {u_slice3/wr_addr[3]}]\
           [get_pins {u_slice3/wr_addr[4]}]\
           [get_pins {u_slice3/wr_addr[5]}]\
           [get_pins {u_slice3/wr_addr[6]}]\
           [get_pins {u_slice3/wr_addr[7]}]\
           [get_pins {u_slice3/wr_addr[8]}]\
           [get_pins {u_slice3/wr_bank[0]}]\
           [get_pins {u_slice3/wr_bank[1]}]\
           [get_pins {u_slice3/wr_data[0]}]\
           [get_pins {u_slice3/wr_data[10]}]\
           [get_pins {u_slice3/wr_data[11]}]\
           [get_pins {u_slice3/wr_data[12]}]\
           [get_pins {u_slice3/wr_data[13]}]\
           [get_pins {u_slice3/wr_data[14]}]\
           [get_pins {u_slice3/wr_data[15]}]\
           [get_pins {u_slice3/wr_data[16]}]\
           [get_pins {u_slice3/wr_data[17]}]\
           [get_pins {u_slice3/wr_data[18]}]\
           [get_pins {u_slice3/wr_data[19]}]\
           [get_pins {u_slice3/wr_data[1]}]\
           [get_pins {u_slice3/wr_data[20]}]\
           [get_pins {u_slice3/wr_data[21]}]\
           [get_pins {u_slice3/wr_data[22]}]\
           [get_pins {u_slice3/wr_data[23]}]\
           [get_pins {u_slice3/wr_data[24]}]\
           [get_pins {u_slice3/wr_data[25]}]\
           [get_pins {u_slice3/wr_data[26]}]\
           [get_pins {u_slice3/wr_data[27]}]\
           [get_pins {u_slice3/wr_data[28]}]\
           [get_pins {u_slice3/wr_data[29]}]\
           [get_pins {u_slice3/wr_data[2]}]\
           [get_pins {u_slice3/wr_data[30]}]\
           [get_pins {u_slice3/wr_data[31]}]\
           [get_pins {u_slice3/wr_data[3]}]\
           [get_pins {u_slice3/wr_data[4]}]\
           [get_pins {u_slice3/wr_data[5]}]\
           [get_pins {u_slice3/wr_data[6]}]\
           [get_pins {u_slice3/wr_data[7]}]\
           [get_pins {u_slice3/wr_data[8]}]\
           [get_pins {u_slice3/wr_data[9]}]\
           [get_pins {u_slice3/wr_valid}]]
set_false_path\
    -from [get_cells {u_slice0}]\
    -to [list [get_pins {u_slice1/ring_in_data[0]}]\
           [get_pins {u_slice1/ring_in_data[1]}]\
           [get_pins {u_slice1/ring_in_data[2]}]\
           [get_pins {u_slice1/ring_in_data[3]}]\
           [get_pins {u_slice1/ring_in_data[4]}]\
           [get_pins {u_slice1/ring_in_data[5]}]\
           [get_pins {u_slice1/ring_in_data[6]}]\
           [get_pins {u_slice1/ring_in_data[7]}]\
           [get_pins {u_slice1/ring_in_valid}]]
set_false_path\
    -from [list [get_cells {u_slice0}]\
           [get_cells {u_slice1}]\
           [get_cells {u_slice2}]\
           [get_cells {u_slice3}]]\
    -to [list [get_pins {g_slice_reset[0].u_reset_pipe.stage[0]$_DFF_PN0_/D}]\
           [get_pins {g_slice_reset[0].u_reset_pipe.stage[1]$_DFF_PN0_/D}]\
           [get_pins {g_slice_reset[1].u_reset_pipe.stage[0]$_DFF_PN0_/D}]\
           [get_pins {g_slice_reset[1].u_reset_pipe.stage[1]$_DFF_PN0_/D}]\
           [get_pins {g_slice_reset[2].u_reset_pipe.stage[0]$_DFF_PN0_/D}]\
           [get_pins {g_slice_reset[2].u_reset_pipe.stage[1]$_DFF_PN0_/D}]\
           [get_pins {g_slice_reset[3].u_reset_pipe.stage[0]$_DFF_PN0_/D}]\
           [get_pins {g_slice_reset[3].u_reset_pipe.stage[1]$_DFF_PN0_/D}]\
           [get_pins {scan_lockup_in_0/D}]\
           [get_pins {scan_lockup_in_1/D}]\
           [get_pins {scan_lockup_in_10/D}]\
           [get_pins {scan_lockup_in_11/D}]\
           [get_pins {scan_lockup_in_12/D}]\
           [get_pins {scan_lockup_in_13/D}]\
           [get_pins {scan_lockup_in_14/D}]\
           [get_pins {scan_lockup_in_15/D}]\
           [get_pins {scan_lockup_in_16/D}]\
           [get_pins {scan_lockup_in_17/D}]\
           [get_pins {scan_lockup_in_18/D}]\
           [get_pins {scan_lockup_in_19/D}]\
           [get_pins {scan_lockup_in_2/D}]\
           [get_pins {scan_lockup_in_20/D}]\
           [get_pins {scan_lockup_in_21/D}]\
           [get_pins {scan_lockup_in_22/D}]\
           [get_pins {scan_lockup_in_23/D}]\
           [get_pins {scan_lockup_in_24/D}]\
           [get_pins {scan_lockup_in_25/D}]\
           [get_pins {scan_lockup_in_26/D}]\
           [get_pins {scan_lockup_in_27/D}]\
           [get_pins {scan_lockup_in_28/D}]\
           [get_pins {scan_lockup_in_29/D}]\
           [get_pins {scan_lockup_in_3/D}]\
           [get_pins {scan_lockup_in_30/D}]\
           [get_pins {scan_lockup_in_31/D}]\
           [get_pins {scan_lockup_in_32/D}]\
           [get_pins {scan_lockup_in_33/D}]\
           [get_pins {scan_lockup_in_34/D}]\
           [get_pins {scan_lockup_in_35/D}]\
           [get_pins {scan_lockup_in_36/D}]\
           [get_pins {scan_lockup_in_37/D}]\
           [get_pins {scan_lockup_in_38/D}]\
           [get_pins {scan_lockup_in_39/D}]\
           [get_pins {scan_lockup_in_4/D}]\
           [get_pins {scan_lockup_in_40/D}]\
           [get_pins {scan_lockup_in_41/D}]\
           [get_pins {scan_lockup_in_42/D}]\
           [get_pins {scan_lockup_in_43/D}]\
           [get_pins {scan_lockup_in_44/D}]\
           [get_pins {scan_lockup_in_45/D}]\
           [get_pins {scan_lockup_in_46/D}]\
           [get_pins {scan_lockup_in_47/D}]\
           [get_pins {scan_lockup_in_48/D}]\
           [get_pins {scan_lockup_in_49/D}]\
           [get_pins {scan_lockup_in_5/D}]\
           [get_pins {scan_lockup_in_50/D}]\
           [get_pins {scan_lockup_in_51/D}]\
           [get_pins {scan_lockup_in_52/D}]\
           [get_pins {scan_lockup_in_53/D}]\
           [get_pins {scan_lockup_in_54/D}]\
           [get_pins {scan_lockup_in_55/D}]\
           [get_pins {scan_lockup_in_56/D}]\
           [get_pins {scan_lockup_in_57/D}]\
           [get_pins {scan_lockup_in_58/D}]\
           [get_pins {scan_lockup_in_59/D}]\
           [get_pins {scan_lockup_in_6/D}]\
           [get_pins {scan_lockup_in_60/D}]\
           [get_pins {scan_lockup_in_61/D}]\
           [get_pins {scan_lockup_in_62/D}]\
           [get_pins {scan_lockup_in_63/D}]\
           [get_pins {scan_lockup_in_7/D}]\
           [get_pins {scan_lockup_in_8/D}]\
           [get_pins {scan_lockup_in_9/D}]\
           [get_pins {scan_retime_out_0/D}]\
           [get_pins {scan_retime_out_1/D}]\
           [get_pins {scan_retime_out_10/D}]\
           [get_pins {scan_retime_out_11/D}]\
           [get_pins {scan_retime_out_12/D}]\
           [get_pins {scan_retime_out_13/D}]\
           [get_pins {scan_retime_out_14/D}]\
           [get_pins {scan_retime_out_15/D}]\
           [get_pins {scan_retime_out_16/D}]\
           [get_pins {scan_retime_out_17/D}]\
           [get_pins {scan_retime_out_18/D}]\
           [get_pins {scan_retime_out_19/D}]\
           [get_pins {scan_retime_out_2/D}]\
           [get_pins {scan_retime_out_20/D}]\
           [get_pins {scan_retime_out_21/D}]\
           [get_pins {scan_retime_out_22/D}]\
           [get_pins {scan_retime_out_23/D}]\
           [get_pins {scan_retime_out_24/D}]\
           [get_pins {scan_retime_out_25/D}]\
           [get_pins {scan_retime_out_26/D}]\
           [get_pins {scan_retime_out_27/D}]\
           [get_pins {scan_retime_out_28/D}]\
           [get_pins {scan_retime_out_29/D}]\
           [get_pins {scan_retime_out_3/D}]\
           [get_pins {scan_retime_out_30/D}]\
           [get_pins {scan_retime_out_31/D}]\
           [get_pins {scan_retime_out_32/D}]\
           [get_pins {scan_retime_out_33/D}]\
           [get_pins {scan_retime_out_34/D}]\
           [get_pins {scan_retime_out_35/D}]\
           [get_pins {scan_retime_out_36/D}]\
           [get_pins {scan_retime_out_37/D}]\
           [get_pins {scan_retime_out_38/D}]\
           [get_pins {scan_retime_out_39/D}]\
           [get_pins {scan_retime_out_4/D}]\
           [get_pins {scan_retime_out_40/D}]\
           [get_pins {scan_retime_out_41/D}]\
           [get_pins {scan_retime_out_42/D}]\
           [get_pins {scan_retime_out_43/D}]\
           [get_pins {scan_retime_out_44/D}]\
           [get_pins {scan_retime_out_45/D}]\
           [get_pins {scan_retime_out_46/D}]\
           [get_pins {scan_retime_out_47/D}]\
           [get_pins {scan_retime_out_48/D}]\
           [get_pins {scan_retime_out_49/D}]\
           [get_pins {scan_retime_out_5/D}]\
           [get_pins {scan_retime_out_50/D}]\
           [get_pins {scan_retime_out_51/D}]\
           [get_pins {scan_retime_out_52/D}]\
           [get_pins {scan_retime_out_53/D}]\
           [get_pins {scan_retime_out_54/D}]\
           [get_pins {scan_retime_out_55/D}]\
           [get_pins {scan_retime_out_56/D}]\
           [get_pins {scan_retime_out_57/D}]\
           [get_pins {scan_retime_out_58/D}]\
           [get_pins {scan_retime_out_59/D}]\
           [get_pins {scan_retime_out_6/D}]\
           [get_pins {scan_retime_out_60/D}]\
           [get_pins {scan_retime_out_61/D}]\
           [get_pins {scan_retime_out_62/D}]\
           [get_pins {scan_retime_out_63/D}]\
           [get_pins {scan_retime_out_7/D}]\
           [get_pins {scan_retime_out_8/D}]\
           [get_pins {scan_retime_out_9/D}]\
           [get_pins {slice_busy_q[0]$_DFF_PN0_/D}]\
           [get_pins {slice_busy_q[1]$_DFF_PN0_/D}]\
           [get_pins {slice_busy_q[2]$_DFF_PN0_/D}]\
           [get_pins {slice_busy_q[3]$_DFF_PN0_/D}]\
           [get_pins {spare_f0_dff0/D}]\
           [get_pins {spare_f0_dff1/D}]\
           [get_pins {spare_f10_dff0/D}]\
           [get_pins {spare_f10_dff1/D}]\
           [get_pins {spare_f11_dff0/D}]\
           [get_pins {spare_f11_dff1/D}]\
           [get_pins {spare_f12_dff0/D}]\
           [get_pins {spare_f12_dff1/D}]\
           [get_pins {spare_f13_dff0/D}]\
           [get_pins {spare_f13_dff1/D}]\
           [get_pins {spare_f14_dff0/D}]\
           [get_pins {spare_f14_dff1/D}]\
           [get_pins {spare_f15_dff0/D}]\
           [get_pins {spare_f15_dff1/D}]\
           [get_pins {spare_f16_dff0/D}]\
           [get_pins {spare_f16_dff1/D}]\
           [get_pins {spare_f17_dff0/D}]\
           [get_pins {spare_f17_dff1/D}]\
           [get_pins {spare_f18_dff0/D}]\
           [get_pins {spare_f18_dff1/D}]\
           [get_pins {spare_f19_dff0/D}]\
           [get_pins {spare_f19_dff1/D}]\
           [get_pins {spare_f1_dff0/D}]\
           [get_pins {spare_f1_dff1/D}]\
           [get_pins {spare_f20_dff0/D}]\
           [get_pins {spare_f20_dff1/D}]\
           [get_pins {spare_f21_dff0/D}]\
           [get_pins {spare_f21_dff1/D}]\
           [get_pins {spare_f2_dff0/D}]\
           [get_pins {spare_f2_dff1/D}]\
           [get_pins {spare_f3_dff0/D}]\
           [get_pins {spare_f3_dff1/D}]\
           [get_pins {spare_f4_dff0/D}]\
           [get_pins {spare_f4_dff1/D}]\
           [get_pins {spare_f5_dff0/D}]\
           [get_pins {spare_f5_dff1/D}]\
           [get_pins {spare_f6_dff0/D}]\
           [get_pins {spare_f6_dff1/D}]\
           [get_pins {spare_f7_dff0/D}]\
           [get_pins {spare_f7_dff1/D}]\
           [get_pins {spare_f8_dff0/D}]\
           [get_pins {spare_f8_dff1/D}]\
           [get_pins {spare_f9_dff0/D}]\
           [get_pins {spare_f9_dff1/D}]\
           [get_pins {u_bist_ctrl.addr_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.addr_q[1]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.addr_q[2]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.addr_q[3]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.addr_q[4]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.addr_q[5]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.addr_q[6]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.addr_q[7]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.addr_q[8]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.address[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.address[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.address[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.address[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.address[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.address[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.address[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.address[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.address[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.count[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.count[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.count[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.count[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.count[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.data_q$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.done_q$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.element[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.element[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.element[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.end_clear_q$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.expect_q$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.flag_clear_q$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.flag_shift[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.flag_shift[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.flag_shift[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.flag_shift[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.flag_shift[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.flag_shift[14]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.flag_shift[15]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.flag_shift[16]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.flag_shift[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.flag_shift[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.flag_shift[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.flag_shift[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.flag_shift[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.flag_shift[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.flag_shift[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.flag_shift[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.flag_shift[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.passed_q$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.queue_compare_q$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.queue_en_q$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.queue_fail_q$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.queue_men_q$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.refused_q$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.ren_q$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.result_q[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.result_q[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.result_q[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.result_q[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.result_q[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.result_q[14]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.result_q[15]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.result_q[16]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.result_q[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.result_q[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.result_q[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.result_q[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.result_q[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.result_q[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.result_q[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.result_q[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.result_q[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.second_op$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.slice_compare_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_compare_q[1]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_compare_q[2]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_compare_q[3]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_en_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_en_q[1]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_en_q[2]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_en_q[3]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_fail_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_fail_q[10]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_fail_q[11]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_fail_q[12]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_fail_q[13]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_fail_q[14]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_fail_q[15]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_fail_q[1]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_fail_q[2]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_fail_q[3]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_fail_q[4]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_fail_q[5]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_fail_q[6]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_fail_q[7]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_fail_q[8]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_fail_q[9]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_men_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_men_q[1]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_men_q[2]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.slice_men_q[3]$_DFF_PN0_/D}]\
           [get_pins {u_bist_ctrl.state[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.state[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.state[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.target[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.target[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.target[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_bist_ctrl.wen_q$_DFF_PN0_/D}]\
           [get_pins {u_core_reset_sync.stage[0]$_DFF_PN0_/D}]\
           [get_pins {u_core_reset_sync.stage[1]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.credit[0]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[10]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[11]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[12]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[13]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[14]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[15]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[16]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[17]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[18]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[19]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[1]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[20]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[21]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[22]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[23]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[24]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[25]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[26]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[27]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[28]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[29]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[2]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[30]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[31]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[3]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[4]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[5]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[6]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[7]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[8]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.credit[9]$_DFF_PN1_/D}]\
           [get_pins {u_dispatcher.far_channel[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_channel[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_channel[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_channel[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_channel[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_channel[14]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_channel[15]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_channel[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_channel[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_channel[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_channel[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_channel[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_channel[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_channel[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_channel[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_channel[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_clear[0]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.far_clear[1]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.far_clear[2]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.far_clear[3]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.far_entry[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[100]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[101]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[102]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[103]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[104]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[105]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[106]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[107]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[108]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[109]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[110]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[111]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[112]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[113]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[114]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[115]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[116]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[117]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[118]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[119]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[120]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[121]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[122]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[123]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[124]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[125]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[126]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[127]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[128]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[129]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[130]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[131]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[132]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[133]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[134]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[135]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[136]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[137]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[138]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[139]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[140]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[141]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[142]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[143]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[144]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[145]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[146]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[147]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[148]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[149]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[14]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[150]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[151]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[152]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[153]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[154]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[155]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[156]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[157]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[158]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[159]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[15]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[160]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[161]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[162]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[163]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[164]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[165]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[166]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[167]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[168]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[169]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[16]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[170]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[171]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[172]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[173]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[174]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[175]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[176]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[177]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[178]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[179]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[17]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[180]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[181]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[182]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[183]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[184]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[185]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[186]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[187]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[188]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[189]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[18]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[190]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[191]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[192]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[193]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[194]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[195]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[196]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[197]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[198]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[199]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[19]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[200]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[201]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[202]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[203]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[204]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[205]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[206]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[207]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[208]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[209]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[20]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[210]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[211]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[212]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[213]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[214]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[215]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[216]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[217]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[218]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[219]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[21]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[220]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[221]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[222]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[223]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[224]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[225]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[226]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[227]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[228]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[229]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[22]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[230]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[231]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[23]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[24]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[25]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[26]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[27]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[28]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[29]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[30]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[31]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[32]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[33]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[34]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[35]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[36]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[37]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[38]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[39]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[40]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[41]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[42]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[43]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[44]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[45]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[46]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[47]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[48]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[49]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[50]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[51]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[52]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[53]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[54]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[55]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[56]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[57]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[58]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[59]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[60]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[61]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[62]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[63]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[64]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[65]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[66]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[67]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[68]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[69]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[70]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[71]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[72]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[73]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[74]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[75]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[76]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[77]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[78]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[79]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[80]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[81]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[82]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[83]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[84]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[85]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[86]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[87]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[88]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[89]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[90]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[91]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[92]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[93]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[94]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[95]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[96]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[97]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[98]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[99]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_entry[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.far_flush[0]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.far_flush[1]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.far_flush[2]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.far_flush[3]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.far_valid[0]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.far_valid[1]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.far_valid[2]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.far_valid[3]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.invalid_q[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.invalid_q[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.invalid_q[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.invalid_q[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.invalid_q[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.invalid_q[14]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.invalid_q[15]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.invalid_q[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.invalid_q[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.invalid_q[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.invalid_q[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.invalid_q[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.invalid_q[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.invalid_q[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.invalid_q[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.invalid_q[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_dispatcher.near_channel[0]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_channel[1]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_channel[2]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_channel[3]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_clear$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[0]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[10]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[11]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[12]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[13]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[14]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[15]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[16]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[17]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[18]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[19]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[1]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[20]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[21]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[22]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[23]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[24]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[25]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[26]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[27]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[28]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[29]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[2]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[30]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[31]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[32]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[33]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[34]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[35]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[36]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[37]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[38]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[39]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[3]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[40]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[41]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[42]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[43]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[44]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[45]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[46]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[47]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[48]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[49]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[4]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[50]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[51]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[52]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[53]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[54]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[55]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[56]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[57]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[5]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[6]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[7]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[8]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_entry[9]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_flush$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_valid[0]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_valid[1]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_valid[2]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.near_valid[3]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[10]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[11]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[12]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[13]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[14]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[15]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[16]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[17]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[18]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[19]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[1]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[20]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[21]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[22]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[23]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[24]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[25]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[26]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[27]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[28]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[29]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[2]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[30]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[31]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[3]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[4]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[5]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[6]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[7]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[8]$_DFF_PN0_/D}]\
           [get_pins {u_dispatcher.release_q[9]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.half_strobe[0]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.half_strobe[1]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.half_tag[0]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.half_tag[10]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.half_tag[11]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.half_tag[12]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.half_tag[13]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.half_tag[14]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.half_tag[15]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.half_tag[1]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.half_tag[2]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.half_tag[3]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.half_tag[4]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.half_tag[5]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.half_tag[6]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.half_tag[7]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.half_tag[8]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.half_tag[9]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.input_strobe$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.input_tag[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.input_tag[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.input_tag[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.input_tag[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.input_tag[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.input_tag[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.input_tag[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.input_tag[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.last_tag_q[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.last_tag_q[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.last_tag_q[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.last_tag_q[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.last_tag_q[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.last_tag_q[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.last_tag_q[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.last_tag_q[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.last_valid_q$_DFFE_PN0P_/D}]\
           [get_pins {u_epoch_pipe.slice_strobe_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_strobe_q[1]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_strobe_q[2]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_strobe_q[3]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[10]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[11]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[12]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[13]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[14]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[15]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[16]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[17]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[18]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[19]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[1]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[20]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[21]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[22]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[23]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[24]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[25]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[26]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[27]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[28]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[29]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[2]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[30]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[31]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[3]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[4]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[5]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[6]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[7]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[8]$_DFF_PN0_/D}]\
           [get_pins {u_epoch_pipe.slice_tag_q[9]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.buffer_addr[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[14]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[15]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[16]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[17]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[18]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[19]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[20]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[21]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[22]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[23]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[24]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[25]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[26]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[27]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[28]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[29]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[30]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[31]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[32]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[33]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[34]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[35]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[36]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[37]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[38]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[39]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[40]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[41]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_addr[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[14]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[15]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[16]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[17]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[18]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[19]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[20]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[21]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[22]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[23]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[24]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[25]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[26]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[27]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[28]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[29]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[30]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[31]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[32]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[33]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[34]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[35]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[36]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[37]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[38]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[39]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[40]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[41]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[42]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[43]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[44]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[45]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[46]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[47]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[48]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[49]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[50]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[51]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[52]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[53]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[54]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[55]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[56]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[57]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[58]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[59]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[60]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[61]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[62]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[63]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[64]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[65]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[66]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[67]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[68]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[69]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[70]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[71]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[72]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[73]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[74]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[75]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[76]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[77]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[78]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[79]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[80]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[81]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[82]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[83]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[84]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[85]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[86]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[87]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[88]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[89]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[90]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[91]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[92]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[93]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[94]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[95]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.buffer_data[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.count[0]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.count[1]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.credit[0]$_DFF_PN1_/D}]\
           [get_pins {u_load_path.credit[10]$_DFF_PN1_/D}]\
           [get_pins {u_load_path.credit[11]$_DFF_PN1_/D}]\
           [get_pins {u_load_path.credit[12]$_DFF_PN1_/D}]\
           [get_pins {u_load_path.credit[13]$_DFF_PN1_/D}]\
           [get_pins {u_load_path.credit[14]$_DFF_PN1_/D}]\
           [get_pins {u_load_path.credit[15]$_DFF_PN1_/D}]\
           [get_pins {u_load_path.credit[1]$_DFF_PN1_/D}]\
           [get_pins {u_load_path.credit[2]$_DFF_PN1_/D}]\
           [get_pins {u_load_path.credit[3]$_DFF_PN1_/D}]\
           [get_pins {u_load_path.credit[4]$_DFF_PN1_/D}]\
           [get_pins {u_load_path.credit[5]$_DFF_PN1_/D}]\
           [get_pins {u_load_path.credit[6]$_DFF_PN1_/D}]\
           [get_pins {u_load_path.credit[7]$_DFF_PN1_/D}]\
           [get_pins {u_load_path.credit[8]$_DFF_PN1_/D}]\
           [get_pins {u_load_path.credit[9]$_DFF_PN1_/D}]\
           [get_pins {u_load_path.done_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.done_q[10]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.done_q[11]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.done_q[12]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.done_q[13]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.done_q[14]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.done_q[15]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.done_q[1]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.done_q[2]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.done_q[3]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.done_q[4]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.done_q[5]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.done_q[6]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.done_q[7]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.done_q[8]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.done_q[9]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.far_addr[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[14]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[15]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[16]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[17]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[18]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[19]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[20]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[21]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[22]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[23]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[24]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[25]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[26]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[27]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[28]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[29]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[30]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[31]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[32]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[33]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[34]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[35]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_addr[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_bank[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_bank[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_bank[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_bank[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_bank[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_bank[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_bank[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_bank[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[100]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[101]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[102]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[103]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[104]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[105]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[106]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[107]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[108]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[109]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[110]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[111]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[112]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[113]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[114]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[115]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[116]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[117]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[118]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[119]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[120]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[121]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[122]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[123]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[124]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[125]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[126]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[127]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[14]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[15]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[16]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[17]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[18]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[19]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[20]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[21]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[22]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[23]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[24]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[25]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[26]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[27]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[28]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[29]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[30]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[31]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[32]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[33]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[34]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[35]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[36]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[37]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[38]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[39]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[40]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[41]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[42]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[43]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[44]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[45]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[46]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[47]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[48]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[49]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[50]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[51]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[52]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[53]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[54]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[55]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[56]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[57]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[58]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[59]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[60]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[61]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[62]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[63]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[64]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[65]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[66]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[67]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[68]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[69]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[70]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[71]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[72]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[73]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[74]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[75]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[76]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[77]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[78]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[79]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[80]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[81]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[82]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[83]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[84]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[85]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[86]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[87]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[88]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[89]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[90]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[91]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[92]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[93]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[94]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[95]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[96]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[97]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[98]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[99]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_data[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.far_valid[0]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.far_valid[1]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.far_valid[2]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.far_valid[3]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.loaded_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.loaded_q[10]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.loaded_q[11]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.loaded_q[12]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.loaded_q[13]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.loaded_q[14]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.loaded_q[15]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.loaded_q[1]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.loaded_q[2]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.loaded_q[3]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.loaded_q[4]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.loaded_q[5]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.loaded_q[6]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.loaded_q[7]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.loaded_q[8]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.loaded_q[9]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.low_half[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[14]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[15]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[16]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[17]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[18]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[19]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[20]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[21]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[22]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[23]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[24]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[25]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[26]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[27]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[28]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[29]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[30]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[31]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.low_half[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_addr[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_addr[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_addr[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_addr[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_addr[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_addr[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_addr[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_addr[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_addr[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_bank[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_bank[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[14]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[15]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[16]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[17]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[18]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[19]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[20]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[21]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[22]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[23]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[24]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[25]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[26]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[27]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[28]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[29]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[30]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[31]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_data[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.near_valid[0]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.near_valid[1]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.near_valid[2]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.near_valid[3]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.port_addr[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_addr[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[14]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[15]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[16]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[17]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[18]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[19]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[20]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[21]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[22]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[23]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[24]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[25]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[26]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[27]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[28]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[29]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[30]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[31]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_data[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.port_valid$_DFF_PN0_/D}]\
           [get_pins {u_load_path.push_entry[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[14]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[15]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[16]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[17]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[18]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[19]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[20]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[21]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[22]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[23]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[24]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[25]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[26]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[27]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[28]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[29]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[30]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[31]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[32]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[33]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[34]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[35]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[36]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[37]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[38]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[39]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[40]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[41]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[42]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[43]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[44]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[45]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[46]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[47]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[48]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[49]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[50]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[51]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[52]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[53]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[54]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[55]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[56]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[57]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[58]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[59]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[60]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[61]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[62]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[63]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_entry[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.push_pending$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.read_slot[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.read_slot[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.ready_q$_DFF_PN0_/D}]\
           [get_pins {u_load_path.startup[0]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.startup[1]$_DFF_PN0_/D}]\
           [get_pins {u_load_path.write_slot[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_load_path.write_slot[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_output_align.data_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[100]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[101]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[102]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[103]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[104]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[105]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[106]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[107]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[108]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[109]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[10]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[110]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[111]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[112]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[113]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[114]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[115]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[116]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[117]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[118]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[119]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[11]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[120]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[121]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[122]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[123]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[124]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[125]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[126]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[127]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[128]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[129]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[12]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[130]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[131]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[132]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[133]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[134]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[135]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[136]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[137]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[138]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[139]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[13]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[140]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[141]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[142]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[143]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[144]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[145]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[146]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[147]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[148]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[149]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[14]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[150]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[151]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[152]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[153]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[154]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[155]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[156]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[157]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[158]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[159]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[15]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[160]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[161]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[162]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[163]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[164]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[165]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[166]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[167]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[168]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[169]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[16]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[170]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[171]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[172]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[173]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[174]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[175]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[176]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[177]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[178]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[179]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[17]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[180]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[181]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[182]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[183]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[184]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[185]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[186]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[187]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[188]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[189]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[18]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[190]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[191]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[192]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[193]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[194]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[195]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[196]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[197]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[198]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[199]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[19]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[1]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[200]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[201]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[202]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[203]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[204]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[205]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[206]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[207]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[208]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[209]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[20]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[210]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[211]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[212]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[213]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[214]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[215]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[216]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[217]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[218]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[219]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[21]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[220]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[221]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[222]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[223]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[224]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[225]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[226]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[227]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[228]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[229]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[22]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[230]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[231]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[232]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[233]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[234]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[235]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[236]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[237]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[238]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[239]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[23]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[240]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[241]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[242]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[243]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[244]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[245]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[246]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[247]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[248]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[249]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[24]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[250]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[251]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[252]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[253]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[254]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[255]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[256]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[257]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[258]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[259]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[25]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[260]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[261]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[262]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[263]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[264]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[265]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[266]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[267]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[268]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[269]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[26]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[270]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[271]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[272]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[273]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[274]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[275]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[276]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[277]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[278]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[279]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[27]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[280]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[281]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[282]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[283]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[284]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[285]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[286]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[287]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[288]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[289]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[28]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[290]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[291]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[292]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[293]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[294]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[295]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[296]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[297]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[298]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[299]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[29]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[2]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[300]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[301]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[302]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[303]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[304]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[305]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[306]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[307]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[308]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[309]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[30]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[310]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[311]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[312]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[313]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[314]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[315]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[316]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[317]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[318]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[319]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[31]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[320]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[321]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[322]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[323]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[324]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[325]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[326]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[327]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[328]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[329]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[32]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[330]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[331]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[332]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[333]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[334]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[335]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[336]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[337]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[338]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[339]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[33]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[340]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[341]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[342]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[343]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[344]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[345]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[346]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[347]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[348]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[349]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[34]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[350]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[351]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[352]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[353]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[354]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[355]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[356]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[357]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[358]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[359]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[35]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[360]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[361]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[362]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[363]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[364]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[365]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[366]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[367]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[368]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[369]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[36]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[370]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[371]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[372]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[373]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[374]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[375]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[376]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[377]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[378]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[379]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[37]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[380]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[381]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[382]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[383]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[384]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[385]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[386]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[387]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[388]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[389]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[38]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[390]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[391]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[392]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[393]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[394]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[395]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[396]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[397]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[398]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[399]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[39]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[3]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[400]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[401]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[402]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[403]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[404]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[405]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[406]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[407]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[408]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[409]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[40]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[410]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[411]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[412]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[413]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[414]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[415]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[416]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[417]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[418]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[419]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[41]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[420]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[421]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[422]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[423]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[424]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[425]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[426]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[427]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[428]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[429]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[42]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[430]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[431]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[432]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[433]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[434]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[435]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[436]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[437]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[438]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[439]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[43]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[440]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[441]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[442]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[443]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[444]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[445]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[446]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[447]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[448]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[449]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[44]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[450]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[451]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[452]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[453]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[454]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[455]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[456]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[457]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[458]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[459]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[45]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[460]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[461]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[462]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[463]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[464]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[465]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[466]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[467]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[468]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[469]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[46]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[470]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[471]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[472]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[473]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[474]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[475]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[476]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[477]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[478]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[479]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[47]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[480]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[481]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[482]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[483]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[484]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[485]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[486]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[487]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[488]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[489]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[48]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[490]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[491]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[492]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[493]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[494]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[495]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[496]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[497]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[498]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[499]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[49]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[4]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[500]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[501]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[502]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[503]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[504]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[505]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[506]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[507]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[508]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[509]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[50]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[510]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[511]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[51]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[52]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[53]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[54]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[55]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[56]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[57]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[58]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[59]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[5]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[60]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[61]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[62]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[63]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[64]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[65]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[66]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[67]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[68]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[69]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[6]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[70]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[71]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[72]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[73]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[74]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[75]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[76]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[77]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[78]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[79]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[7]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[80]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[81]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[82]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[83]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[84]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[85]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[86]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[87]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[88]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[89]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[8]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[90]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[91]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[92]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[93]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[94]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[95]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[96]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[97]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[98]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[99]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.data_q[9]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[10]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[11]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[12]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[13]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[14]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[15]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[16]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[17]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[18]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[19]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[1]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[20]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[21]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[22]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[23]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[24]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[25]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[26]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[27]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[28]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[29]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[2]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[30]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[31]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[3]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[4]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[5]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[6]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[7]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[8]$_DFF_PN0_/D}]\
           [get_pins {u_output_align.valid_q[9]$_DFF_PN0_/D}]\
           [get_pins {u_queue.addr_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_queue.addr_q[1]$_DFF_PN0_/D}]\
           [get_pins {u_queue.addr_q[2]$_DFF_PN0_/D}]\
           [get_pins {u_queue.addr_q[3]$_DFF_PN0_/D}]\
           [get_pins {u_queue.addr_q[4]$_DFF_PN0_/D}]\
           [get_pins {u_queue.addr_q[5]$_DFF_PN0_/D}]\
           [get_pins {u_queue.addr_q[6]$_DFF_PN0_/D}]\
           [get_pins {u_queue.addr_q[7]$_DFF_PN0_/D}]\
           [get_pins {u_queue.bist_addr_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_queue.bist_addr_q[1]$_DFF_PN0_/D}]\
           [get_pins {u_queue.bist_addr_q[2]$_DFF_PN0_/D}]\
           [get_pins {u_queue.bist_addr_q[3]$_DFF_PN0_/D}]\
           [get_pins {u_queue.bist_addr_q[4]$_DFF_PN0_/D}]\
           [get_pins {u_queue.bist_addr_q[5]$_DFF_PN0_/D}]\
           [get_pins {u_queue.bist_addr_q[6]$_DFF_PN0_/D}]\
           [get_pins {u_queue.bist_addr_q[7]$_DFF_PN0_/D}]\
           [get_pins {u_queue.bist_data_q$_DFF_PN0_/D}]\
           [get_pins {u_queue.bist_en_q$_DFF_PN0_/D}]\
           [get_pins {u_queue.bist_men_q$_DFF_PN0_/D}]\
           [get_pins {u_queue.bist_ren_q$_DFF_PN0_/D}]\
           [get_pins {u_queue.bist_wen_q$_DFF_PN0_/D}]\
           [get_pins {u_queue.compare_stage[0]$_DFF_PN0_/D}]\
           [get_pins {u_queue.compare_stage[1]$_DFF_PN0_/D}]\
           [get_pins {u_queue.compare_stage[2]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[10]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[11]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[12]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[13]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[14]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[15]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[16]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[17]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[18]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[19]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[1]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[20]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[21]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[22]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[23]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[24]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[25]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[26]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[27]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[28]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[29]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[2]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[30]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[31]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[32]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[33]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[34]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[35]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[36]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[37]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[38]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[39]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[3]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[40]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[41]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[42]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[43]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[44]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[45]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[46]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[47]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[48]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[49]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[4]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[50]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[51]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[52]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[53]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[54]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[55]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[56]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[57]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[58]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[59]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[5]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[60]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[61]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[62]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[63]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[6]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[7]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[8]$_DFF_PN0_/D}]\
           [get_pins {u_queue.din_q[9]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[10]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[11]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[12]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[13]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[14]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[15]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[16]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[17]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[18]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[19]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[1]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[20]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[21]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[22]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[23]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[24]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[25]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[26]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[27]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[28]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[29]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[2]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[30]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[31]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[32]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[33]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[34]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[35]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[36]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[37]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[38]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[39]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[3]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[40]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[41]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[42]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[43]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[44]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[45]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[46]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[47]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[48]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[49]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[4]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[50]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[51]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[52]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[53]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[54]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[55]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[56]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[57]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[58]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[59]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[5]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[60]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[61]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[62]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[63]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[6]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[7]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[8]$_DFF_PN0_/D}]\
           [get_pins {u_queue.dout_q[9]$_DFF_PN0_/D}]\
           [get_pins {u_queue.expect_stage[0]$_DFF_PN0_/D}]\
           [get_pins {u_queue.expect_stage[1]$_DFF_PN0_/D}]\
           [get_pins {u_queue.expect_stage[2]$_DFF_PN0_/D}]\
           [get_pins {u_queue.fail_q$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[14]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[15]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[16]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[17]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[18]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[19]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[20]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[21]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[22]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[23]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[24]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[25]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[26]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[27]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[28]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[29]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[30]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[31]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[32]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[33]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[34]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[35]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[36]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[37]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[38]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[39]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[40]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[41]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[42]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[43]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[44]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[45]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[46]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[47]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[48]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[49]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[50]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[51]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[52]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[53]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[54]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[55]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[56]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[57]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[58]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[59]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[60]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[61]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[62]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[63]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_data_q[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.head_valid_q$_DFF_PN0_/D}]\
           [get_pins {u_queue.level_q[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.level_q[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.level_q[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.level_q[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.level_q[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.level_q[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.level_q[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.level_q[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.level_q[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.men_q$_DFF_PN0_/D}]\
           [get_pins {u_queue.next_data_q[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[14]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[15]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[16]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[17]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[18]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[19]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[20]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[21]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[22]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[23]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[24]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[25]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[26]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[27]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[28]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[29]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[30]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[31]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[32]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[33]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[34]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[35]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[36]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[37]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[38]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[39]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[40]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[41]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[42]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[43]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[44]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[45]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[46]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[47]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[48]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[49]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[50]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[51]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[52]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[53]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[54]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[55]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[56]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[57]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[58]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[59]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[60]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[61]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[62]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[63]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_data_q[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.next_valid_q$_DFF_PN0_/D}]\
           [get_pins {u_queue.read_at_dout$_DFF_PN0_/D}]\
           [get_pins {u_queue.read_at_macro$_DFF_PN0_/D}]\
           [get_pins {u_queue.read_at_pins$_DFF_PN0_/D}]\
           [get_pins {u_queue.read_pointer[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.read_pointer[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.read_pointer[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.read_pointer[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.read_pointer[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.read_pointer[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.read_pointer[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.read_pointer[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.ren_q$_DFF_PN0_/D}]\
           [get_pins {u_queue.stored[0]$_DFF_PN0_/D}]\
           [get_pins {u_queue.stored[1]$_DFF_PN0_/D}]\
           [get_pins {u_queue.stored[2]$_DFF_PN0_/D}]\
           [get_pins {u_queue.stored[3]$_DFF_PN0_/D}]\
           [get_pins {u_queue.stored[4]$_DFF_PN0_/D}]\
           [get_pins {u_queue.stored[5]$_DFF_PN0_/D}]\
           [get_pins {u_queue.stored[6]$_DFF_PN0_/D}]\
           [get_pins {u_queue.stored[7]$_DFF_PN0_/D}]\
           [get_pins {u_queue.stored[8]$_DFF_PN0_/D}]\
           [get_pins {u_queue.wen_q$_DFF_PN0_/D}]\
           [get_pins {u_queue.write_pointer[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.write_pointer[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.write_pointer[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.write_pointer[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.write_pointer[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.write_pointer[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.write_pointer[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_queue.write_pointer[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_ring_reset_sync.stage[0]$_DFF_PN0_/D}]\
           [get_pins {u_ring_reset_sync.stage[1]$_DFF_PN0_/D}]\
           [get_pins {u_top_reset_pipe.stage[0]$_DFF_PN0_/D}]\
           [get_pins {u_top_reset_pipe.stage[1]$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.run_q$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_bist_command.acknowledge$_DFF_PN1_/D}]\
           [get_pins {u_top_ring.u_bist_command.pulse_q$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_bist_command.request$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_bist_command.u_acknowledge_sync.first_stage$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_bist_command.u_acknowledge_sync.second_stage$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_bist_command.u_release_sync.first_stage$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_bist_command.u_release_sync.second_stage$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_bist_command.u_request_sync.first_stage$_DFF_PN1_/D}]\
           [get_pins {u_top_ring.u_bist_command.u_request_sync.second_stage$_DFF_PN1_/D}]\
           [get_pins {u_top_ring.u_bist_command.waiting$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_clear_command.acknowledge$_DFF_PN1_/D}]\
           [get_pins {u_top_ring.u_clear_command.pulse_q$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_clear_command.request$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_clear_command.u_acknowledge_sync.first_stage$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_clear_command.u_acknowledge_sync.second_stage$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_clear_command.u_release_sync.first_stage$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_clear_command.u_release_sync.second_stage$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_clear_command.u_request_sync.first_stage$_DFF_PN1_/D}]\
           [get_pins {u_top_ring.u_clear_command.u_request_sync.second_stage$_DFF_PN1_/D}]\
           [get_pins {u_top_ring.u_clear_command.waiting$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_flush_command.acknowledge$_DFF_PN1_/D}]\
           [get_pins {u_top_ring.u_flush_command.pulse_q$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_flush_command.request$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_flush_command.u_acknowledge_sync.first_stage$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_flush_command.u_acknowledge_sync.second_stage$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_flush_command.u_release_sync.first_stage$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_flush_command.u_release_sync.second_stage$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_flush_command.u_request_sync.first_stage$_DFF_PN1_/D}]\
           [get_pins {u_top_ring.u_flush_command.u_request_sync.second_stage$_DFF_PN1_/D}]\
           [get_pins {u_top_ring.u_flush_command.waiting$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_node.aligned$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.data_q[0]$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_node.data_q[1]$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_node.data_q[2]$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_node.data_q[3]$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_node.data_q[4]$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_node.data_q[5]$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_node.data_q[6]$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_node.data_q[7]$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_node.frame_index[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.frame_index[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.frame_index[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.frame_index[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.frame_mine$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.frame_replace$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.frame_write$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.idle_before$_DFF_P_/D}]\
           [get_pins {u_top_ring.u_node.position[0]$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_node.position[1]$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_node.position[2]$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_node.read_word[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[14]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[15]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[16]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[17]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[18]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[19]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[20]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[21]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[22]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[23]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[24]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[25]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[26]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[27]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[28]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[29]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[30]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[31]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.read_word[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.strobe_q$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_node.valid_q$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_node.write_word[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.write_word[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.write_word[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.write_word[16]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.write_word[17]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.write_word[18]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.write_word[19]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.write_word[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.write_word[24]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.write_word[25]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.write_word[26]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.write_word[27]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.write_word[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.write_word[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.write_word[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_node.write_word[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_top_ring.u_run_sync.first_stage$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_run_sync.second_stage$_DFF_PN0_/D}]\
           [get_pins {u_top_ring.u_status.answer$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.answer_stage[0]$_DFF_P_/D}]\
           [get_pins {u_top_ring.u_status.answer_stage[1]$_DFF_P_/D}]\
           [get_pins {u_top_ring.u_status.confirm[0]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.confirm[1]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.core_live$_DFF_P_/D}]\
           [get_pins {u_top_ring.u_status.release_stage[0]$_DFF_P_/D}]\
           [get_pins {u_top_ring.u_status.release_stage[1]$_DFF_P_/D}]\
           [get_pins {u_top_ring.u_status.request$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.request_stage[0]$_DFF_P_/D}]\
           [get_pins {u_top_ring.u_status.request_stage[1]$_DFF_P_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[0]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[10]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[11]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[12]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[13]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[14]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[15]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[16]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[17]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[18]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[19]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[1]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[20]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[21]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[22]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[23]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[24]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[25]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[26]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[27]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[28]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[29]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[2]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[30]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[31]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[32]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[33]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[34]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[35]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[36]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[37]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[38]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[39]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[3]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[40]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[41]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[42]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[43]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[44]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[45]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[46]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[47]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[48]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[49]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[4]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[50]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[51]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[52]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[53]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[54]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[55]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[56]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[57]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[58]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[59]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[5]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[60]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[61]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[62]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[63]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[64]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[65]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[66]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[67]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[68]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[69]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[6]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[70]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[71]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[72]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[73]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[74]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[75]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[7]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[8]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.snapshot[9]$_DFFE_PP_/D}]\
           [get_pins {u_top_ring.u_status.status_q[0]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[10]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[11]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[12]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[13]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[14]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[15]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[16]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[17]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[18]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[19]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[1]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[20]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[21]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[22]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[23]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[24]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[25]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[26]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[27]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[28]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[29]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[2]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[30]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[31]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[32]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[33]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[34]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[35]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[36]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[37]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[38]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[39]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[3]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[40]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[41]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[42]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[43]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[44]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[45]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[46]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[47]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[48]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[49]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[4]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[50]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[51]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[52]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[53]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[54]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[55]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[56]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[57]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[58]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[59]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[5]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[60]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[61]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[62]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[63]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[64]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[65]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[66]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[67]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[68]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[69]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[6]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[70]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[71]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[72]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[73]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[74]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[75]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[7]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[8]$_SDFFE_PP0P_/D}]\
           [get_pins {u_top_ring.u_status.status_q[9]$_SDFFE_PP0P_/D}]]
set_false_path\
    -from [get_cells {u_slice1}]\
    -to [list [get_pins {u_slice2/ring_in_data[0]}]\
           [get_pins {u_slice2/ring_in_data[1]}]\
           [get_pins {u_slice2/ring_in_data[2]}]\
           [get_pins {u_slice2/ring_in_data[3]}]\
           [get_pins {u_slice2/ring_in_data[4]}]\
           [get_pins {u_slice2/ring_in_data[5]}]\
           [get_pins {u_slice2/ring_in_data[6]}]\
           [get_pins {u_slice2/ring_in_data[7]}]\
           [get_pins {u_slice2/ring_in_valid}]]
set_false_path\
    -from [get_cells {u_slice2}]\
    -to [list [get_pins {u_slice3/ring_in_data[0]}]\
           [get_pins {u_slice3/ring_in_data[1]}]\
           [get_pins {u_slice3/ring_in_data[2]}]\
           [get_pins {u_slice3/ring_in_data[3]}]\
           [get_pins {u_slice3/ring_in_data[4]}]\
           [get_pins {u_slice3/ring_in_data[5]}]\
           [get_pins {u_slice3/ring_in_data[6]}]\
           [get_pins {u_slice3/ring_in_data[7]}]\
           [get_pins {u_slice3/ring_in_valid}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0200 [get_ports {load_ready}]
set_load -pin_load 0.0200 [get_ports {ring_out_valid}]
set_load -pin_load 0.0200 [get_ports {replica_data[511]}]
set_load -pin_load 0.0200 [get_ports {replica_data[510]}]
set_load -pin_load 0.0200 [get_ports {replica_data[509]}]
set_load -pin_load 0.0200 [get_ports {replica_data[508]}]
set_load -pin_load 0.0200 [get_ports {replica_data[507]}]
set_load -pin_load 0.0200 [get_ports {replica_data[506]}]
set_load -pin_load 0.0200 [get_ports {replica_data[505]}]
set_load -pin_load 0.0200 [get_ports {replica_data[504]}]
set_load -pin_load 0.0200 [get_ports {replica_data[503]}]
set_load -pin_load 0.0200 [get_ports {replica_data[502]}]
set_load -pin_load 0.0200 [get_ports {replica_data[501]}]
set_load -pin_load 0.0200 [get_ports {replica_data[500]}]
set_load -pin_load 0.0200 [get_ports {replica_data[499]}]
set_load -pin_load 0.0200 [get_ports {replica_data[498]}]
set_load -pin_load 0.0200 [get_ports {replica_data[497]}]
set_load -pin_load 0.0200 [get_ports {replica_data[496]}]
set_load -pin_load 0.0200 [get_ports {replica_data[495]}]
set_load -pin_load 0.0200 [get_ports {replica_data[494]}]
set_load -pin_load 0.0200 [get_ports {replica_data[493]}]
set_load -pin_load 0.0200 [get_ports {replica_data[492]}]
set_load -pin_load 0.0200 [get_ports {replica_data[491]}]
set_load -pin_load 0.0200 [get_ports {replica_data[490]}]
set_load -pin_load 0.0200 [get_ports {replica_data[489]}]
set_load -pin_load 0.0200 [get_ports {replica_data[488]}]
set_load -pin_load 0.0200 [get_ports {replica_data[487]}]
set_load -pin_load 0.0200 [get_ports {replica_data[486]}]
set_load -pin_load 0.0200 [get_ports {replica_data[485]}]
set_load -pin_load 0.0200 [get_ports {replica_data[484]}]
set_load -pin_load 0.0200 [get_ports {replica_data[483]}]
set_load -pin_load 0.0200 [get_ports {replica_data[482]}]
set_load -pin_load 0.0200 [get_ports {replica_data[481]}]
set_load -pin_load 0.0200 [get_ports {replica_data[480]}]
set_load -pin_load 0.0200 [get_ports {replica_data[479]}]
set_load -pin_load 0.0200 [get_ports {replica_data[478]}]
set_load -pin_load 0.0200 [get_ports {replica_data[477]}]
set_load -pin_load 0.0200 [get_ports {replica_data[476]}]
set_load -pin_load 0.0200 [get_ports {replica_data[475]}]
set_load -pin_load 0.0200 [get_ports {replica_data[474]}]
set_load -pin_load 0.0200 [get_ports {replica_data[473]}]
set_load -pin_load 0.0200 [get_ports {replica_data[472]}]
set_load -pin_load 0.0200 [get_ports {replica_data[471]}]
set_load -pin_load 0.0200 [get_ports {replica_data[470]}]
set_load -pin_load 0.0200 [get_ports {replica_data[469]}]
set_load -pin_load 0.0200 [get_ports {replica_data[468]}]
set_load -pin_load 0.0200 [get_ports {replica_data[467]}]
set_load -pin_load 0.0200 [get_ports {replica_data[466]}]
set_load -pin_load 0.0200 [get_ports {replica_data[465]}]
set_load -pin_load 0.0200 [get_ports {replica_data[464]}]
set_load -pin_load 0.0200 [get_ports {replica_data[463]}]
set_load -pin_load 0.0200 [get_ports {replica_data[462]}]
set_load -pin_load 0.0200 [get_ports {replica_data[461]}]
set_load -pin_load 0.0200 [get_ports {replica_data[460]}]
set_load -pin_load 0.0200 [get_ports {replica_data[459]}]
set_load -pin_load 0.0200 [get_ports {replica_data[458]}]
set_load -pin_load 0.0200 [get_ports {replica_data[457]}]
set_load -pin_load 0.0200 [get_ports {replica_data[456]}]
set_load -pin_load 0.0200 [get_ports {replica_data[455]}]
set_load -pin_load 0.0200 [get_ports {replica_data[454]}]
set_load -pin_load 0.0200 [get_ports {replica_data[453]}]
set_load -pin_load 0.0200 [get_ports {replica_data[452]}]
set_load -pin_load 0.0200 [get_ports {replica_data[451]}]
set_load -pin_load 0.0200 [get_ports {replica_data[450]}]
set_load -pin_load 0.0200 [get_ports {replica_data[449]}]
set_load -pin_load 0.0200 [get_ports {replica_data[448]}]
set_load -pin_load 0.0200 [get_ports {replica_data[447]}]
set_load -pin_load 0.0200 [get_ports {replica_data[446]}]
set_load -pin_load 0.0200 [get_ports {replica_data[445]}]
set_load -pin_load 0.0200 [get_ports {replica_data[444]}]
set_load -pin_load 0.0200 [get_ports {replica_data[443]}]
set_load -pin_load 0.0200 [get_ports {replica_data[442]}]
set_load -pin_load 0.0200 [get_ports {replica_data[441]}]
set_load -pin_load 0.0200 [get_ports {replica_data[440]}]
set_load -pin_load 0.0200 [get_ports {replica_data[439]}]
set_load -pin_load 0.0200 [get_ports {replica_data[438]}]
set_load -pin_load 0.0200 [get_ports {replica_data[437]}]
set_load -pin_load 0.0200 [get_ports {replica_data[436]}]
set_load -pin_load 0.0200 [get_ports {replica_data[435]}]
set_load -pin_load 0.0200 [get_ports {replica_data[434]}]
set_load -pin_load 0.0200 [get_ports {replica_data[433]}]
set_load -pin_load 0.0200 [get_ports {replica_data[432]}]
set_load -pin_load 0.0200 [get_ports {replica_data[431]}]
set_load -pin_load 0.0200 [get_ports {replica_data[430]}]
set_load -pin_load 0.0200 [get_ports {replica_data[429]}]
set_load -pin_load 0.0200 [get_ports {replica_data[428]}]
set_load -pin_load 0.0200 [get_ports {replica_data[427]}]
set_load -pin_load 0.0200 [get_ports {replica_data[426]}]
set_load -pin_load 0.0200 [get_ports {replica_data[425]}]
set_load -pin_load 0.0200 [get_ports {replica_data[424]}]
set_load -pin_load 0.0200 [get_ports {replica_data[423]}]
set_load -pin_load 0.0200 [get_ports {replica_data[422]}]
set_load -pin_load 0.0200 [get_ports {replica_data[421]}]
set_load -pin_load 0.0200 [get_ports {replica_data[420]}]
set_load -pin_load 0.0200 [get_ports {replica_data[419]}]
set_load -pin_load 0.0200 [get_ports {replica_data[418]}]
set_load -pin_load 0.0200 [get_ports {replica_data[417]}]
set_load -pin_load 0.0200 [get_ports {replica_data[416]}]
set_load -pin_load 0.0200 [get_ports {replica_data[415]}]
set_load -pin_load 0.0200 [get_ports {replica_data[414]}]
set_load -pin_load 0.0200 [get_ports {replica_data[413]}]
set_load -pin_load 0.0200 [get_ports {replica_data[412]}]
set_load -pin_load 0.0200 [get_ports {replica_data[411]}]
set_load -pin_load 0.0200 [get_ports {replica_data[410]}]
set_load -pin_load 0.0200 [get_ports {replica_data[409]}]
set_load -pin_load 0.0200 [get_ports {replica_data[408]}]
set_load -pin_load 0.0200 [get_ports {replica_data[407]}]
set_load -pin_load 0.0200 [get_ports {replica_data[406]}]
set_load -pin_load 0.0200 [get_ports {replica_data[405]}]
set_load -pin_load 0.0200 [get_ports {replica_data[404]}]
set_load -pin_load 0.0200 [get_ports {replica_data[403]}]
set_load -pin_load 0.0200 [get_ports {replica_data[402]}]
set_load -pin_load 0.0200 [get_ports {replica_data[401]}]
set_load -pin_load 0.0200 [get_ports {replica_data[400]}]
set_load -pin_load 0.0200 [get_ports {replica_data[399]}]
set_load -pin_load 0.0200 [get_ports {replica_data[398]}]
set_load -pin_load 0.0200 [get_ports {replica_data[397]}]
set_load -pin_load 0.0200 [get_ports {replica_data[396]}]
set_load -pin_load 0.0200 [get_ports {replica_data[395]}]
set_load -pin_load 0.0200 [get_ports {replica_data[394]}]
set_load -pin_load 0.0200 [get_ports {replica_data[393]}]
set_load -pin_load 0.0200 [get_ports {replica_data[392]}]
set_load -pin_load 0.0200 [get_ports {replica_data[391]}]
set_load -pin_load 0.0200 [get_ports {replica_data[390]}]
set_load -pin_load 0.0200 [get_ports {replica_data[389]}]
set_load -pin_load 0.0200 [get_ports {replica_data[388]}]
set_load -pin_load 0.0200 [get_ports {replica_data[387]}]
set_load -pin_load 0.0200 [get_ports {replica_data[386]}]
set_load -pin_load 0.0200 [get_ports {replica_data[385]}]
set_load -pin_load 0.0200 [get_ports {replica_data[384]}]
set_load -pin_load 0.0200 [get_ports {replica_data[383]}]
set_load -pin_load 0.0200 [get_ports {replica_data[382]}]
set_load -pin_load 0.0200 [get_ports {replica_data[381]}]
set_load -pin_load 0.0200 [get_ports {replica_data[380]}]
set_load -pin_load 0.0200 [get_ports {replica_data[379]}]
set_load -pin_load 0.0200 [get_ports {replica_data[378]}]
set_load -pin_load 0.0200 [get_ports {replica_data[377]}]
set_load -pin_load 0.0200 [get_ports {replica_data[376]}]
set_load -pin_load 0.0200 [get_ports {replica_data[375]}]
set_load -pin_load 0.0200 [get_ports {replica_data[374]}]
set_load -pin_load 0.0200 [get_ports {replica_data[373]}]
set_load -pin_load 0.0200 [get_ports {replica_data[372]}]
set_load -pin_load 0.0200 [get_ports {replica_data[371]}]
set_load -pin_load 0.0200 [get_ports {replica_data[370]}]
set_load -pin_load 0.0200 [get_ports {replica_data[369]}]
set_load -pin_load 0.0200 [get_ports {replica_data[368]}]
set_load -pin_load 0.0200 [get_ports {replica_data[367]}]
set_load -pin_load 0.0200 [get_ports {replica_data[366]}]
set_load -pin_load 0.0200 [get_ports {replica_data[365]}]
set_load -pin_load 0.0200 [get_ports {replica_data[364]}]
set_load -pin_load 0.0200 [get_ports {replica_data[363]}]
set_load -pin_load 0.0200 [get_ports {replica_data[362]}]
set_load -pin_load 0.0200 [get_ports {replica_data[361]}]
set_load -pin_load 0.0200 [get_ports {replica_data[360]}]
set_load -pin_load 0.0200 [get_ports {replica_data[359]}]
set_load -pin_load 0.0200 [get_ports {replica_data[358]}]
set_load -pin_load 0.0200 [get_ports {replica_data[357]}]
set_load -pin_load 0.0200 [get_ports {replica_data[356]}]
set_load -pin_load 0.0200 [get_ports {replica_data[355]}]
set_load -pin_load 0.0200 [get_ports {replica_data[354]}]
set_load -pin_load 0.0200 [get_ports {replica_data[353]}]
set_load -pin_load 0.0200 [get_ports {replica_data[352]}]
set_load -pin_load 0.0200 [get_ports {replica_data[351]}]
set_load -pin_load 0.0200 [get_ports {replica_data[350]}]
set_load -pin_load 0.0200 [get_ports {replica_data[349]}]
set_load -pin_load 0.0200 [get_ports {replica_data[348]}]
set_load -pin_load 0.0200 [get_ports {replica_data[347]}]
set_load -pin_load 0.0200 [get_ports {replica_data[346]}]
set_load -pin_load 0.0200 [get_ports {replica_data[345]}]
set_load -pin_load 0.0200 [get_ports {replica_data[344]}]
set_load -pin_load 0.0200 [get_ports {replica_data[343]}]
set_load -pin_load 0.0200 [get_ports {replica_data[342]}]
set_load -pin_load 0.0200 [get_ports {replica_data[341]}]
set_load -pin_load 0.0200 [get_ports {replica_data[340]}]
set_load -pin_load 0.0200 [get_ports {replica_data[339]}]
set_load -pin_load 0.0200 [get_ports {replica_data[338]}]
set_load -pin_load 0.0200 [get_ports {replica_data[337]}]
set_load -pin_load 0.0200 [get_ports {replica_data[336]}]
set_load -pin_load 0.0200 [get_ports {replica_data[335]}]
set_load -pin_load 0.0200 [get_ports {replica_data[334]}]
set_load -pin_load 0.0200 [get_ports {replica_data[333]}]
set_load -pin_load 0.0200 [get_ports {replica_data[332]}]
set_load -pin_load 0.0200 [get_ports {replica_data[331]}]
set_load -pin_load 0.0200 [get_ports {replica_data[330]}]
set_load -pin_load 0.0200 [get_ports {replica_data[329]}]
set_load -pin_load 0.0200 [get_ports {replica_data[328]}]
set_load -pin_load 0.0200 [get_ports {replica_data[327]}]
set_load -pin_load 0.0200 [get_ports {replica_data[326]}]
set_load -pin_load 0.0200 [get_ports {replica_data[325]}]
set_load -pin_load 0.0200 [get_ports {replica_data[324]}]
set_load -pin_load 0.0200 [get_ports {replica_data[323]}]
set_load -pin_load 0.0200 [get_ports {replica_data[322]}]
set_load -pin_load 0.0200 [get_ports {replica_data[321]}]
set_load -pin_load 0.0200 [get_ports {replica_data[320]}]
set_load -pin_load 0.0200 [get_ports {replica_data[319]}]
set_load -pin_load 0.0200 [get_ports {replica_data[318]}]
set_load -pin_load 0.0200 [get_ports {replica_data[317]}]
set_load -pin_load 0.0200 [get_ports {replica_data[316]}]
set_load -pin_load 0.0200 [get_ports {replica_data[315]}]
set_load -pin_load 0.0200 [get_ports {replica_data[314]}]
set_load -pin_load 0.0200 [get_ports {replica_data[313]}]
set_load -pin_load 0.0200 [get_ports {replica_data[312]}]
set_load -pin_load 0.0200 [get_ports {replica_data[311]}]
set_load -pin_load 0.0200 [get_ports {replica_data[310]}]
set_load -pin_load 0.0200 [get_ports {replica_data[309]}]
set_load -pin_load 0.0200 [get_ports {replica_data[308]}]
set_load -pin_load 0.0200 [get_ports {replica_data[307]}]
set_load -pin_load 0.0200 [get_ports {replica_data[306]}]
set_load -pin_load 0.0200 [get_ports {replica_data[305]}]
set_load -pin_load 0.0200 [get_ports {replica_data[304]}]
set_load -pin_load 0.0200 [get_ports {replica_data[303]}]
set_load -pin_load 0.0200 [get_ports {replica_data[302]}]
set_load -pin_load 0.0200 [get_ports {replica_data[301]}]
set_load -pin_load 0.0200 [get_ports {replica_data[300]}]
set_load -pin_load 0.0200 [get_ports {replica_data[299]}]
set_load -pin_load 0.0200 [get_ports {replica_data[298]}]
set_load -pin_load 0.0200 [get_ports {replica_data[297]}]
set_load -pin_load 0.0200 [get_ports {replica_data[296]}]
set_load -pin_load 0.0200 [get_ports {replica_data[295]}]
set_load -pin_load 0.0200 [get_ports {replica_data[294]}]
set_load -pin_load 0.0200 [get_ports {replica_data[293]}]
set_load -pin_load 0.0200 [get_ports {replica_data[292]}]
set_load -pin_load 0.0200 [get_ports {replica_data[291]}]
set_load -pin_load 0.0200 [get_ports {replica_data[290]}]
set_load -pin_load 0.0200 [get_ports {replica_data[289]}]
set_load -pin_load 0.0200 [get_ports {replica_data[288]}]
set_load -pin_load 0.0200 [get_ports {replica_data[287]}]
set_load -pin_load 0.0200 [get_ports {replica_data[286]}]
set_load -pin_load 0.0200 [get_ports {replica_data[285]}]
set_load -pin_load 0.0200 [get_ports {replica_data[284]}]
set_load -pin_load 0.0200 [get_ports {replica_data[283]}]
set_load -pin_load 0.0200 [get_ports {replica_data[282]}]
set_load -pin_load 0.0200 [get_ports {replica_data[281]}]
set_load -pin_load 0.0200 [get_ports {replica_data[280]}]
set_load -pin_load 0.0200 [get_ports {replica_data[279]}]
set_load -pin_load 0.0200 [get_ports {replica_data[278]}]
set_load -pin_load 0.0200 [get_ports {replica_data[277]}]
set_load -pin_load 0.0200 [get_ports {replica_data[276]}]
set_load -pin_load 0.0200 [get_ports {replica_data[275]}]
set_load -pin_load 0.0200 [get_ports {replica_data[274]}]
set_load -pin_load 0.0200 [get_ports {replica_data[273]}]
set_load -pin_load 0.0200 [get_ports {replica_data[272]}]
set_load -pin_load 0.0200 [get_ports {replica_data[271]}]
set_load -pin_load 0.0200 [get_ports {replica_data[270]}]
set_load -pin_load 0.0200 [get_ports {replica_data[269]}]
set_load -pin_load 0.0200 [get_ports {replica_data[268]}]
set_load -pin_load 0.0200 [get_ports {replica_data[267]}]
set_load -pin_load 0.0200 [get_ports {replica_data[266]}]
set_load -pin_load 0.0200 [get_ports {replica_data[265]}]
set_load -pin_load 0.0200 [get_ports {replica_data[264]}]
set_load -pin_load 0.0200 [get_ports {replica_data[263]}]
set_load -pin_load 0.0200 [get_ports {replica_data[262]}]
set_load -pin_load 0.0200 [get_ports {replica_data[261]}]
set_load -pin_load 0.0200 [get_ports {replica_data[260]}]
set_load -pin_load 0.0200 [get_ports {replica_data[259]}]
set_load -pin_load 0.0200 [get_ports {replica_data[258]}]
set_load -pin_load 0.0200 [get_ports {replica_data[257]}]
set_load -pin_load 0.0200 [get_ports {replica_data[256]}]
set_load -pin_load 0.0200 [get_ports {replica_data[255]}]
set_load -pin_load 0.0200 [get_ports {replica_data[254]}]
set_load -pin_load 0.0200 [get_ports {replica_data[253]}]
set_load -pin_load 0.0200 [get_ports {replica_data[252]}]
set_load -pin_load 0.0200 [get_ports {replica_data[251]}]
set_load -pin_load 0.0200 [get_ports {replica_data[250]}]
set_load -pin_load 0.0200 [get_ports {replica_data[249]}]
set_load -pin_load 0.0200 [get_ports {replica_data[248]}]
set_load -pin_load 0.0200 [get_ports {replica_data[247]}]
set_load -pin_load 0.0200 [get_ports {replica_data[246]}]
set_load -pin_load 0.0200 [get_ports {replica_data[245]}]
set_load -pin_load 0.0200 [get_ports {replica_data[244]}]
set_load -pin_load 0.0200 [get_ports {replica_data[243]}]
set_load -pin_load 0.0200 [get_ports {replica_data[242]}]
set_load -pin_load 0.0200 [get_ports {replica_data[241]}]
set_load -pin_load 0.0200 [get_ports {replica_data[240]}]
set_load -pin_load 0.0200 [get_ports {replica_data[239]}]
set_load -pin_load 0.0200 [get_ports {replica_data[238]}]
set_load -pin_load 0.0200 [get_ports {replica_data[237]}]
set_load -pin_load 0.0200 [get_ports {replica_data[236]}]
set_load -pin_load 0.0200 [get_ports {replica_data[235]}]
set_load -pin_load 0.0200 [get_ports {replica_data[234]}]
set_load -pin_load 0.0200 [get_ports {replica_data[233]}]
set_load -pin_load 0.0200 [get_ports {replica_data[232]}]
set_load -pin_load 0.0200 [get_ports {replica_data[231]}]
set_load -pin_load 0.0200 [get_ports {replica_data[230]}]
set_load -pin_load 0.0200 [get_ports {replica_data[229]}]
set_load -pin_load 0.0200 [get_ports {replica_data[228]}]
set_load -pin_load 0.0200 [get_ports {replica_data[227]}]
set_load -pin_load 0.0200 [get_ports {replica_data[226]}]
set_load -pin_load 0.0200 [get_ports {replica_data[225]}]
set_load -pin_load 0.0200 [get_ports {replica_data[224]}]
set_load -pin_load 0.0200 [get_ports {replica_data[223]}]
set_load -pin_load 0.0200 [get_ports {replica_data[222]}]
set_load -pin_load 0.0200 [get_ports {replica_data[221]}]
set_load -pin_load 0.0200 [get_ports {replica_data[220]}]
set_load -pin_load 0.0200 [get_ports {replica_data[219]}]
set_load -pin_load 0.0200 [get_ports {replica_data[218]}]
set_load -pin_load 0.0200 [get_ports {replica_data[217]}]
set_load -pin_load 0.0200 [get_ports {replica_data[216]}]
set_load -pin_load 0.0200 [get_ports {replica_data[215]}]
set_load -pin_load 0.0200 [get_ports {replica_data[214]}]
set_load -pin_load 0.0200 [get_ports {replica_data[213]}]
set_load -pin_load 0.0200 [get_ports {replica_data[212]}]
set_load -pin_load 0.0200 [get_ports {replica_data[211]}]
set_load -pin_load 0.0200 [get_ports {replica_data[210]}]
set_load -pin_load 0.0200 [get_ports {replica_data[209]}]
set_load -pin_load 0.0200 [get_ports {replica_data[208]}]
set_load -pin_load 0.0200 [get_ports {replica_data[207]}]
set_load -pin_load 0.0200 [get_ports {replica_data[206]}]
set_load -pin_load 0.0200 [get_ports {replica_data[205]}]
set_load -pin_load 0.0200 [get_ports {replica_data[204]}]
set_load -pin_load 0.0200 [get_ports {replica_data[203]}]
set_load -pin_load 0.0200 [get_ports {replica_data[202]}]
set_load -pin_load 0.0200 [get_ports {replica_data[201]}]
set_load -pin_load 0.0200 [get_ports {replica_data[200]}]
set_load -pin_load 0.0200 [get_ports {replica_data[199]}]
set_load -pin_load 0.0200 [get_ports {replica_data[198]}]
set_load -pin_load 0.0200 [get_ports {replica_data[197]}]
set_load -pin_load 0.0200 [get_ports {replica_data[196]}]
set_load -pin_load 0.0200 [get_ports {replica_data[195]}]
set_load -pin_load 0.0200 [get_ports {replica_data[194]}]
set_load -pin_load 0.0200 [get_ports {replica_data[193]}]
set_load -pin_load 0.0200 [get_ports {replica_data[192]}]
set_load -pin_load 0.0200 [get_ports {replica_data[191]}]
set_load -pin_load 0.0200 [get_ports {replica_data[190]}]
set_load -pin_load 0.0200 [get_ports {replica_data[189]}]
set_load -pin_load 0.0200 [get_ports {replica_data[188]}]
set_load -pin_load 0.0200 [get_ports {replica_data[187]}]
set_load -pin_load 0.0200 [get_ports {replica_data[186]}]
set_load -pin_load 0.0200 [get_ports {replica_data[185]}]
set_load -pin_load 0.0200 [get_ports {replica_data[184]}]
set_load -pin_load 0.0200 [get_ports {replica_data[183]}]
set_load -pin_load 0.0200 [get_ports {replica_data[182]}]
set_load -pin_load 0.0200 [get_ports {replica_data[181]}]
set_load -pin_load 0.0200 [get_ports {replica_data[180]}]
set_load -pin_load 0.0200 [get_ports {replica_data[179]}]
set_load -pin_load 0.0200 [get_ports {replica_data[178]}]
set_load -pin_load 0.0200 [get_ports {replica_data[177]}]
set_load -pin_load 0.0200 [get_ports {replica_data[176]}]
set_load -pin_load 0.0200 [get_ports {replica_data[175]}]
set_load -pin_load 0.0200 [get_ports {replica_data[174]}]
set_load -pin_load 0.0200 [get_ports {replica_data[173]}]
set_load -pin_load 0.0200 [get_ports {replica_data[172]}]
set_load -pin_load 0.0200 [get_ports {replica_data[171]}]
set_load -pin_load 0.0200 [get_ports {replica_data[170]}]
set_load -pin_load 0.0200 [get_ports {replica_data[169]}]
set_load -pin_load 0.0200 [get_ports {replica_data[168]}]
set_load -pin_load 0.0200 [get_ports {replica_data[167]}]
set_load -pin_load 0.0200 [get_ports {replica_data[166]}]
set_load -pin_load 0.0200 [get_ports {replica_data[165]}]
set_load -pin_load 0.0200 [get_ports {replica_data[164]}]
set_load -pin_load 0.0200 [get_ports {replica_data[163]}]
set_load -pin_load 0.0200 [get_ports {replica_data[162]}]
set_load -pin_load 0.0200 [get_ports {replica_data[161]}]
set_load -pin_load 0.0200 [get_ports {replica_data[160]}]
set_load -pin_load 0.0200 [get_ports {replica_data[159]}]
set_load -pin_load 0.0200 [get_ports {replica_data[158]}]
set_load -pin_load 0.0200 [get_ports {replica_data[157]}]
set_load -pin_load 0.0200 [get_ports {replica_data[156]}]
set_load -pin_load 0.0200 [get_ports {replica_data[155]}]
set_load -pin_load 0.0200 [get_ports {replica_data[154]}]
set_load -pin_load 0.0200 [get_ports {replica_data[153]}]
set_load -pin_load 0.0200 [get_ports {replica_data[152]}]
set_load -pin_load 0.0200 [get_ports {replica_data[151]}]
set_load -pin_load 0.0200 [get_ports {replica_data[150]}]
set_load -pin_load 0.0200 [get_ports {replica_data[149]}]
set_load -pin_load 0.0200 [get_ports {replica_data[148]}]
set_load -pin_load 0.0200 [get_ports {replica_data[147]}]
set_load -pin_load 0.0200 [get_ports {replica_data[146]}]
set_load -pin_load 0.0200 [get_ports {replica_data[145]}]
set_load -pin_load 0.0200 [get_ports {replica_data[144]}]
set_load -pin_load 0.0200 [get_ports {replica_data[143]}]
set_load -pin_load 0.0200 [get_ports {replica_data[142]}]
set_load -pin_load 0.0200 [get_ports {replica_data[141]}]
set_load -pin_load 0.0200 [get_ports {replica_data[140]}]
set_load -pin_load 0.0200 [get_ports {replica_data[139]}]
set_load -pin_load 0.0200 [get_ports {replica_data[138]}]
set_load -pin_load 0.0200 [get_ports {replica_data[137]}]
set_load -pin_load 0.0200 [get_ports {replica_data[136]}]
set_load -pin_load 0.0200 [get_ports {replica_data[135]}]
set_load -pin_load 0.0200 [get_ports {replica_data[134]}]
set_load -pin_load 0.0200 [get_ports {replica_data[133]}]
set_load -pin_load 0.0200 [get_ports {replica_data[132]}]
set_load -pin_load 0.0200 [get_ports {replica_data[131]}]
set_load -pin_load 0.0200 [get_ports {replica_data[130]}]
set_load -pin_load 0.0200 [get_ports {replica_data[129]}]
set_load -pin_load 0.0200 [get_ports {replica_data[128]}]
set_load -pin_load 0.0200 [get_ports {replica_data[127]}]
set_load -pin_load 0.0200 [get_ports {replica_data[126]}]
set_load -pin_load 0.0200 [get_ports {replica_data[125]}]
set_load -pin_load 0.0200 [get_ports {replica_data[124]}]
set_load -pin_load 0.0200 [get_ports {replica_data[123]}]
set_load -pin_load 0.0200 [get_ports {replica_data[122]}]
set_load -pin_load 0.0200 [get_ports {replica_data[121]}]
set_load -pin_load 0.0200 [get_ports {replica_data[120]}]
set_load -pin_load 0.0200 [get_ports {replica_data[119]}]
set_load -pin_load 0.0200 [get_ports {replica_data[118]}]
set_load -pin_load 0.0200 [get_ports {replica_data[117]}]
set_load -pin_load 0.0200 [get_ports {replica_data[116]}]
set_load -pin_load 0.0200 [get_ports {replica_data[115]}]
set_load -pin_load 0.0200 [get_ports {replica_data[114]}]
set_load -pin_load 0.0200 [get_ports {replica_data[113]}]
set_load -pin_load 0.0200 [get_ports {replica_data[112]}]
set_load -pin_load 0.0200 [get_ports {replica_data[111]}]
set_load -pin_load 0.0200 [get_ports {replica_data[110]}]
set_load -pin_load 0.0200 [get_ports {replica_data[109]}]
set_load -pin_load 0.0200 [get_ports {replica_data[108]}]
set_load -pin_load 0.0200 [get_ports {replica_data[107]}]
set_load -pin_load 0.0200 [get_ports {replica_data[106]}]
set_load -pin_load 0.0200 [get_ports {replica_data[105]}]
set_load -pin_load 0.0200 [get_ports {replica_data[104]}]
set_load -pin_load 0.0200 [get_ports {replica_data[103]}]
set_load -pin_load 0.0200 [get_ports {replica_data[102]}]
set_load -pin_load 0.0200 [get_ports {replica_data[101]}]
set_load -pin_load 0.0200 [get_ports {replica_data[100]}]
set_load -pin_load 0.0200 [get_ports {replica_data[99]}]
set_load -pin_load 0.0200 [get_ports {replica_data[98]}]
set_load -pin_load 0.0200 [get_ports {replica_data[97]}]
set_load -pin_load 0.0200 [get_ports {replica_data[96]}]
set_load -pin_load 0.0200 [get_ports {replica_data[95]}]
set_load -pin_load 0.0200 [get_ports {replica_data[94]}]
set_load -pin_load 0.0200 [get_ports {replica_data[93]}]
set_load -pin_load 0.0200 [get_ports {replica_data[92]}]
set_load -pin_load 0.0200 [get_ports {replica_data[91]}]
set_load -pin_load 0.0200 [get_ports {replica_data[90]}]
set_load -pin_load 0.0200 [get_ports {replica_data[89]}]
set_load -pin_load 0.0200 [get_ports {replica_data[88]}]
set_load -pin_load 0.0200 [get_ports {replica_data[87]}]
set_load -pin_load 0.0200 [get_ports {replica_data[86]}]
set_load -pin_load 0.0200 [get_ports {replica_data[85]}]
set_load -pin_load 0.0200 [get_ports {replica_data[84]}]
set_load -pin_load 0.0200 [get_ports {replica_data[83]}]
set_load -pin_load 0.0200 [get_ports {replica_data[82]}]
set_load -pin_load 0.0200 [get_ports {replica_data[81]}]
set_load -pin_load 0.0200 [get_ports {replica_data[80]}]
set_load -pin_load 0.0200 [get_ports {replica_data[79]}]
set_load -pin_load 0.0200 [get_ports {replica_data[78]}]
set_load -pin_load 0.0200 [get_ports {replica_data[77]}]
set_load -pin_load 0.0200 [get_ports {replica_data[76]}]
set_load -pin_load 0.0200 [get_ports {replica_data[75]}]
set_load -pin_load 0.0200 [get_ports {replica_data[74]}]
set_load -pin_load 0.0200 [get_ports {replica_data[73]}]
set_load -pin_load 0.0200 [get_ports {replica_data[72]}]
set_load -pin_load 0.0200 [get_ports {replica_data[71]}]
set_load -pin_load 0.0200 [get_ports {replica_data[70]}]
set_load -pin_load 0.0200 [get_ports {replica_data[69]}]
set_load -pin_load 0.0200 [get_ports {replica_data[68]}]
set_load -pin_load 0.0200 [get_ports {replica_data[67]}]
set_load -pin_load 0.0200 [get_ports {replica_data[66]}]
set_load -pin_load 0.0200 [get_ports {replica_data[65]}]
set_load -pin_load 0.0200 [get_ports {replica_data[64]}]
set_load -pin_load 0.0200 [get_ports {replica_data[63]}]
set_load -pin_load 0.0200 [get_ports {replica_data[62]}]
set_load -pin_load 0.0200 [get_ports {replica_data[61]}]
set_load -pin_load 0.0200 [get_ports {replica_data[60]}]
set_load -pin_load 0.0200 [get_ports {replica_data[59]}]
set_load -pin_load 0.0200 [get_ports {replica_data[58]}]
set_load -pin_load 0.0200 [get_ports {replica_data[57]}]
set_load -pin_load 0.0200 [get_ports {replica_data[56]}]
set_load -pin_load 0.0200 [get_ports {replica_data[55]}]
set_load -pin_load 0.0200 [get_ports {replica_data[54]}]
set_load -pin_load 0.0200 [get_ports {replica_data[53]}]
set_load -pin_load 0.0200 [get_ports {replica_data[52]}]
set_load -pin_load 0.0200 [get_ports {replica_data[51]}]
set_load -pin_load 0.0200 [get_ports {replica_data[50]}]
set_load -pin_load 0.0200 [get_ports {replica_data[49]}]
set_load -pin_load 0.0200 [get_ports {replica_data[48]}]
set_load -pin_load 0.0200 [get_ports {replica_data[47]}]
set_load -pin_load 0.0200 [get_ports {replica_data[46]}]
set_load -pin_load 0.0200 [get_ports {replica_data[45]}]
set_load -pin_load 0.0200 [get_ports {replica_data[44]}]
set_load -pin_load 0.0200 [get_ports {replica_data[43]}]
set_load -pin_load 0.0200 [get_ports {replica_data[42]}]
set_load -pin_load 0.0200 [get_ports {replica_data[41]}]
set_load -pin_load 0.0200 [get_ports {replica_data[40]}]
set_load -pin_load 0.0200 [get_ports {replica_data[39]}]
set_load -pin_load 0.0200 [get_ports {replica_data[38]}]
set_load -pin_load 0.0200 [get_ports {replica_data[37]}]
set_load -pin_load 0.0200 [get_ports {replica_data[36]}]
set_load -pin_load 0.0200 [get_ports {replica_data[35]}]
set_load -pin_load 0.0200 [get_ports {replica_data[34]}]
set_load -pin_load 0.0200 [get_ports {replica_data[33]}]
set_load -pin_load 0.0200 [get_ports {replica_data[32]}]
set_load -pin_load 0.0200 [get_ports {replica_data[31]}]
set_load -pin_load 0.0200 [get_ports {replica_data[30]}]
set_load -pin_load 0.0200 [get_ports {replica_data[29]}]
set_load -pin_load 0.0200 [get_ports {replica_data[28]}]
set_load -pin_load 0.0200 [get_ports {replica_data[27]}]
set_load -pin_load 0.0200 [get_ports {replica_data[26]}]
set_load -pin_load 0.0200 [get_ports {replica_data[25]}]
set_load -pin_load 0.0200 [get_ports {replica_data[24]}]
set_load -pin_load 0.0200 [get_ports {replica_data[23]}]
set_load -pin_load 0.0200 [get_ports {replica_data[22]}]
set_load -pin_load 0.0200 [get_ports {replica_data[21]}]
set_load -pin_load 0.0200 [get_ports {replica_data[20]}]
set_load -pin_load 0.0200 [get_ports {replica_data[19]}]
set_load -pin_load 0.0200 [get_ports {replica_data[18]}]
set_load -pin_load 0.0200 [get_ports {replica_data[17]}]
set_load -pin_load 0.0200 [get_ports {replica_data[16]}]
set_load -pin_load 0.0200 [get_ports {replica_data[15]}]
set_load -pin_load 0.0200 [get_ports {replica_data[14]}]
set_load -pin_load 0.0200 [get_ports {replica_data[13]}]
set_load -pin_load 0.0200 [get_ports {replica_data[12]}]
set_load -pin_load 0.0200 [get_ports {replica_data[11]}]
set_load -pin_load 0.0200 [get_ports {replica_data[10]}]
set_load -pin_load 0.0200 [get_ports {replica_data[9]}]
set_load -pin_load 0.0200 [get_ports {replica_data[8]}]
set_load -pin_load 0.0200 [get_ports {replica_data[7]}]
set_load -pin_load 0.0200 [get_ports {replica_data[6]}]
set_load -pin_load 0.0200 [get_ports {replica_data[5]}]
set_load -pin_load 0.0200 [get_ports {replica_data[4]}]
set_load -pin_load 0.0200 [get_ports {replica_data[3]}]
set_load -pin_load 0.0200 [get_ports {replica_data[2]}]
set_load -pin_load 0.0200 [get_ports {replica_data[1]}]
set_load -pin_load 0.0200 [get_ports {replica_data[0]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[31]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[30]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[29]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[28]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[27]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[26]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[25]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[24]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[23]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[22]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[21]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[20]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[19]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[18]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[17]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[16]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[15]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[14]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[13]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[12]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[11]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[10]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[9]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[8]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[7]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[6]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[5]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[4]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[3]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[2]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[1]}]
set_load -pin_load 0.0200 [get_ports {replica_valid[0]}]
set_load -pin_load 0.0200 [get_ports {ring_out_data[7]}]
set_load -pin_load 0.0200 [get_ports {ring_out_data[6]}]
set_load -pin_load 0.0200 [get_ports {ring_out_data[5]}]
set_load -pin_load 0.0200 [get_ports {ring_out_data[4]}]
set_load -pin_load 0.0200 [get_ports {ring_out_data[3]}]
set_load -pin_load 0.0200 [get_ports {ring_out_data[2]}]
set_load -pin_load 0.0200 [get_ports {ring_out_data[1]}]
set_load -pin_load 0.0200 [get_ports {ring_out_data[0]}]
set_load -pin_load 0.0200 [get_ports {scan_out[63]}]
set_load -pin_load 0.0200 [get_ports {scan_out[62]}]
set_load -pin_load 0.0200 [get_ports {scan_out[61]}]
set_load -pin_load 0.0200 [get_ports {scan_out[60]}]
set_load -pin_load 0.0200 [get_ports {scan_out[59]}]
set_load -pin_load 0.0200 [get_ports {scan_out[58]}]
set_load -pin_load 0.0200 [get_ports {scan_out[57]}]
set_load -pin_load 0.0200 [get_ports {scan_out[56]}]
set_load -pin_load 0.0200 [get_ports {scan_out[55]}]
set_load -pin_load 0.0200 [get_ports {scan_out[54]}]
set_load -pin_load 0.0200 [get_ports {scan_out[53]}]
set_load -pin_load 0.0200 [get_ports {scan_out[52]}]
set_load -pin_load 0.0200 [get_ports {scan_out[51]}]
set_load -pin_load 0.0200 [get_ports {scan_out[50]}]
set_load -pin_load 0.0200 [get_ports {scan_out[49]}]
set_load -pin_load 0.0200 [get_ports {scan_out[48]}]
set_load -pin_load 0.0200 [get_ports {scan_out[47]}]
set_load -pin_load 0.0200 [get_ports {scan_out[46]}]
set_load -pin_load 0.0200 [get_ports {scan_out[45]}]
set_load -pin_load 0.0200 [get_ports {scan_out[44]}]
set_load -pin_load 0.0200 [get_ports {scan_out[43]}]
set_load -pin_load 0.0200 [get_ports {scan_out[42]}]
set_load -pin_load 0.0200 [get_ports {scan_out[41]}]
set_load -pin_load 0.0200 [get_ports {scan_out[40]}]
set_load -pin_load 0.0200 [get_ports {scan_out[39]}]
set_load -pin_load 0.0200 [get_ports {scan_out[38]}]
set_load -pin_load 0.0200 [get_ports {scan_out[37]}]
set_load -pin_load 0.0200 [get_ports {scan_out[36]}]
set_load -pin_load 0.0200 [get_ports {scan_out[35]}]
set_load -pin_load 0.0200 [get_ports {scan_out[34]}]
set_load -pin_load 0.0200 [get_ports {scan_out[33]}]
set_load -pin_load 0.0200 [get_ports {scan_out[32]}]
set_load -pin_load 0.0200 [get_ports {scan_out[31]}]
set_load -pin_load 0.0200 [get_ports {scan_out[30]}]
set_load -pin_load 0.0200 [get_ports {scan_out[29]}]
set_load -pin_load 0.0200 [get_ports {scan_out[28]}]
set_load -pin_load 0.0200 [get_ports {scan_out[27]}]
set_load -pin_load 0.0200 [get_ports {scan_out[26]}]
set_load -pin_load 0.0200 [get_ports {scan_out[25]}]
set_load -pin_load 0.0200 [get_ports {scan_out[24]}]
set_load -pin_load 0.0200 [get_ports {scan_out[23]}]
set_load -pin_load 0.0200 [get_ports {scan_out[22]}]
set_load -pin_load 0.0200 [get_ports {scan_out[21]}]
set_load -pin_load 0.0200 [get_ports {scan_out[20]}]
set_load -pin_load 0.0200 [get_ports {scan_out[19]}]
set_load -pin_load 0.0200 [get_ports {scan_out[18]}]
set_load -pin_load 0.0200 [get_ports {scan_out[17]}]
set_load -pin_load 0.0200 [get_ports {scan_out[16]}]
set_load -pin_load 0.0200 [get_ports {scan_out[15]}]
set_load -pin_load 0.0200 [get_ports {scan_out[14]}]
set_load -pin_load 0.0200 [get_ports {scan_out[13]}]
set_load -pin_load 0.0200 [get_ports {scan_out[12]}]
set_load -pin_load 0.0200 [get_ports {scan_out[11]}]
set_load -pin_load 0.0200 [get_ports {scan_out[10]}]
set_load -pin_load 0.0200 [get_ports {scan_out[9]}]
set_load -pin_load 0.0200 [get_ports {scan_out[8]}]
set_load -pin_load 0.0200 [get_ports {scan_out[7]}]
set_load -pin_load 0.0200 [get_ports {scan_out[6]}]
set_load -pin_load 0.0200 [get_ports {scan_out[5]}]
set_load -pin_load 0.0200 [get_ports {scan_out[4]}]
set_load -pin_load 0.0200 [get_ports {scan_out[3]}]
set_load -pin_load 0.0200 [get_ports {scan_out[2]}]
set_load -pin_load 0.0200 [get_ports {scan_out[1]}]
set_load -pin_load 0.0200 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {epoch_strobe}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_valid}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_valid}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {epoch_tag[7]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {epoch_tag[6]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {epoch_tag[5]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {epoch_tag[4]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {epoch_tag[3]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {epoch_tag[2]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {epoch_tag[1]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {epoch_tag[0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_addr[13]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_addr[12]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_addr[11]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_addr[10]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_addr[9]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_addr[8]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_addr[7]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_addr[6]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_addr[5]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_addr[4]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_addr[3]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_addr[2]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_addr[1]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_addr[0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[31]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[30]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[29]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[28]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[27]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[26]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[25]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[24]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[23]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[22]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[21]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[20]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[19]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[18]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[17]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[16]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[15]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[14]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[13]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[12]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[11]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[10]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[9]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[8]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[7]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[6]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[5]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[4]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[3]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[2]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[1]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {load_data[0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[7]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[6]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[5]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[4]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[3]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[2]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[1]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[63]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[62]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[61]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[60]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[59]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[58]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[57]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[56]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[55]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[54]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[53]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[52]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[51]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[50]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[49]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[48]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[47]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[46]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[45]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[44]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[43]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[42]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[41]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[40]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[39]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[38]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[37]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[36]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[35]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[34]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[33]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[32]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[31]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[30]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[29]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[28]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[27]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[26]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[25]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[24]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[23]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[22]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[21]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[20]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[19]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[18]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[17]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[16]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[15]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[14]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[13]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[12]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[11]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[10]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[9]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 1 [get_pins {u_stagger.u_slice0_mux.u_mux/S}]
set_case_analysis 1 [get_pins {u_stagger.u_slice1_mux.u_mux/S}]
set_case_analysis 1 [get_pins {u_stagger.u_slice2_mux.u_mux/S}]
set_case_analysis 1 [get_pins {u_stagger.u_slice3_mux.u_mux/S}]
set_case_analysis 1 [get_pins {u_stagger.u_top_mux.u_mux/S}]
set_case_analysis 0 [get_ports {ring_clk}]
set_case_analysis 1 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
