# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 35 [all_clocks]   ;# ps and fF throughout, as in the libraries
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: clock gates pass the clock and the raw resets bypass their synchronizers. The tester holds test_mode
# at 1 for the whole test session, so it is a constant here. scan_en is left free and timed below.
set_case_analysis 1 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays carry twice the library derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# TESTER BUDGET
# The tester drives and strobes every port at the 100 MHz shift clock. We give its pads and the wiring outside
# the block 3 ns each way, so the chain ends keep 7 ns of the 10 ns cycle.
set tester_in 3000
set tester_out 3000

# CLK: SCAN CHAINS 0 TO 30 AND THE DATA PORTS
set core_outside [at_mean_arrival clk]

set core_inputs [get_ports {desc_valid[*] desc_data[*] out_bp[*]}]
set core_outputs [get_ports {desc_ready[*] grant_valid[*] grant_last[*] grant_ptr[*] grant_served[*] xbar_sel[*]}]
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay {*}$core_outside -max $tester_in $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $tester_out $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# SCAN ENABLE
# scan_en switches the SE pins between shift and capture. It is timed from clk, whose 31 chains hold all but the
# 66 flops of chain 31, with the tester's budget.
set_input_delay {*}$core_outside -max $tester_in [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# CLK_REG: SCAN CHAIN 31 AND THE REGISTER PORT
set register_outside [at_mean_arrival clk_reg]

set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[31]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[31]}]

set_input_delay {*}$register_outside -max $tester_in $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max $tester_out $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# ASYNCHRONOUS RESETS
# Each reset gets an input delay of 0 on its own clock, without the tree's reference pin, only to anchor the
# bound below to a clock.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]

# With test_mode at 1 the raw rst_n reaches its synchronizer and, through the bypass, every core flop. It keeps the
# specification's one core period on all those paths.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# No hold check: rst_n is asynchronous.
set_false_path -hold -from [get_ports rst_n]
# rst_reg_n reaches its synchronizer and every register-side flop in the same way, with the same bound.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_reg_n]
# No hold check: rst_reg_n is asynchronous.
set_false_path -hold -from [get_ports rst_reg_n]

# CROSSINGS BETWEEN CLK AND CLK_REG
# The chains never mix the clocks. The functional crossings still end at two-flop synchronizers or carry words held
# under the toggle handshake, so they keep the specification's one core period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
# No hold check: the two test clocks have no fixed phase at the block's pins.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
# Paths from clk_reg to clk are the same kinds of crossing and get the same bound.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
# No hold check from clk_reg to clk, for the same reason.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]

# SCAN ENABLE INTO THE CLK_REG CHAIN
# From clk, scan_en reaches the SE pins of chain 31 across the crossing bound of one core period, which its 3 ns
# tester budget cannot meet, and the two test clocks have no fixed phase. The tester therefore switches scan_en
# only while clk_reg stands, and these pins are held at 1 here.
set register_scan_enables [get_pins {rst_reg_after*/SE u_regs/u_ack_sync/q*/SE u_regs/u_core_reset_sync/q*/SE
  u_regs/config_reg*/SE u_regs/config_send*/SE u_regs/link_wait*/SE u_regs/read_in_reset*/SE u_regs/reg_ack*/SE
  u_regs/reg_rdata*/SE u_regs/request_*/SE u_regs/user_wait*/SE}]
set_case_analysis 1 $register_scan_enables
