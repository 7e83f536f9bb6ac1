# kvu_engine, functional mode (times in ps, loads in fF)
# Stand-alone copy of constraints/kvu_engine_func.sdc for the routed database build/spares/flow/final.odb

# clk
create_clock -name clk -period 1250 [get_ports clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# After the clock tree
set_propagated_clock [all_clocks]

# Scan is off in functional mode, so the clock gates pass only their functional enables.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
# clk counts from u_front.u_ingress.u_port.spare_data[34]$_DFFE_PP_/CLK, the register without a clock gate whose clock arrives
# nearest the mean of all 30735 at SS, TT and FF: -0.1, -0.1 and +0.0 ps off means of 291.6, 212.7 and 169.7 ps.
# A gated one can lose its clock where scan_en holds the gate open. The top of a model of
# the block adds these arrivals to the budgets instead.
# reference clk SS early 270.40 late 312.58
# reference clk TT early 197.52 late 227.74
# reference clk FF early 158.02 late 181.44
set core [list -clock clk -reference_pin [get_pins {u_front.u_ingress.u_port.spare_data[34]$_DFFE_PP_/CLK}]]
# ring_clk counts from u_ring.shift[126]$_DFFE_PP_/CLK, the register without a clock gate whose clock arrives
# nearest the mean of all 451 at SS, TT and FF: -0.1, +0.1 and +0.0 ps off means of 184.8, 138.6 and 112.7 ps.
# A gated one can lose its clock where scan_en holds the gate open. The top of a model of
# the block adds these arrivals to the budgets instead.
# reference ring_clk SS early 171.57 late 197.83
# reference ring_clk TT early 129.03 late 148.32
# reference ring_clk FF early 105.05 late 120.34
set ring [list -clock ring_clk -reference_pin [get_pins {u_ring.shift[126]$_DFFE_PP_/CLK}]]

# Request stream
set request_in [get_ports {req_tvalid req_tdata[*] req_tlast}]
set_input_delay {*}$core -max 500 $request_in
set_input_delay {*}$core -min 0 $request_in
set_output_delay {*}$core -max 500 [get_ports req_tready]
set_output_delay {*}$core -min 0 [get_ports req_tready]

# Completion stream
set completion_out [get_ports {cpl_tvalid cpl_tdata[*] cpl_tlast}]
set_input_delay {*}$core -max 560 [get_ports cpl_tready]
set_input_delay {*}$core -min 0 [get_ports cpl_tready]
set_output_delay {*}$core -max 560 $completion_out
set_output_delay {*}$core -min 0 $completion_out

# AXI4 master
set axi_in [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid[*] m_axi_bresp[*]
    m_axi_arready m_axi_rvalid m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast}]
set axi_out [get_ports {m_axi_awvalid m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*]
    m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready
    m_axi_arvalid m_axi_arid[*] m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_rready}]
set_input_delay {*}$core -max 680 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 680 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# Configuration ring
set ring_in [get_ports {ring_si ring_load}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 [get_ports ring_so]
set_output_delay {*}$ring -min 0 [get_ports ring_so]

# Scan ports
# Nothing samples them while scan_en is 0, but the chains run through functional flops and must not
# be left untimed. The core chains get half a core period on each side here, and chain 16 keeps the
# ring's budget. Shift mode gives them their real budget.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 625 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 625 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

# Asynchronous resets
# rst_n and ring_rst_n are asynchronous outside pins that only feed reset synchronizers. The input
# delays only make them startpoints (ring_rst_n takes the ring's budget). Bound each wire to the first
# stage by one period of its clock, and drop hold, which a synchronizer does not need.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay {*}$ring -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Configuration crossing
# The ring's holding registers, its load request and the core's acknowledge cross through two-flop
# synchronizers with a four-phase handshake, and the data stay still until the acknowledge returns.
# Bound every path between the two clocks by one core period so that the held data settle before
# the request is seen, and drop hold, which asynchronous clocks cannot define.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
