# Release 1.4 in metal on the release 1.3 layout: STATUS[6] phase_alarm and CONFIG[7:4] = 1.
# Seven spares of group r0c4, at the east end of the register file. Net names are those of the
# release 1.3 layout; runs/eco.rst gives how each was found and what it carries.
spare spare_r0c4_dff0
spare spare_r0c4_o21ai0
spare spare_r0c4_nand20
spare spare_r0c4_a21oi0
spare spare_r0c4_inv0
spare spare_r0c4_nor20
spare spare_r0c4_inv1
rename spare_r0c4_dff0 u_reg_file.phase_alarm$_DFFE_PP0P_

net u_reg_file.phase_alarm
net eco_alarm_hold_n
net eco_alarm_next
net eco_status6_n
net eco_status6
net eco_config4_n
net eco_config4

# Alarm register, next = over_q | (phase_alarm & ~(STATUS write & wdata[6]))
connect spare_r0c4_o21ai0 A1 _04329_                     # ~(execute & cmd_we & cmd_addr == STATUS)
connect spare_r0c4_o21ai0 A2 net37459                    # ~cmd_wdata[6]
connect spare_r0c4_o21ai0 B1 u_reg_file.phase_alarm
connect spare_r0c4_o21ai0 Y eco_alarm_hold_n
connect spare_r0c4_nand20 A eco_alarm_hold_n
connect spare_r0c4_nand20 B _00885_                      # ~u_output.over_q
connect spare_r0c4_nand20 Y eco_alarm_next
connect spare_r0c4_dff0 D eco_alarm_next
connect spare_r0c4_dff0 Q u_reg_file.phase_alarm

# Free core_clk leaf of the request arming flops (a BUF4 with room for one more sink), and the core
# reset net of the other sticky STATUS bits
connect spare_r0c4_dff0 CLK clknet_leaf_3_clknet_bay_u_polar0_below
connect spare_r0c4_dff0 RESET_B net38434

# Scan chain 7, between the two flops whose link passes over the spare
connect spare_r0c4_dff0 SCE scan_en_tree_0_515
connect spare_r0c4_dff0 SCD u_clipper.lanes[0].u_lane.clipped_q[27]
connect u_output.step_q[1]$_DFFE_PP_ SCD u_reg_file.phase_alarm

# STATUS[6] read, bit 6 of the read value OR (cmd_addr == STATUS & phase_alarm)
connect spare_r0c4_a21oi0 A1 _04328_                     # cmd_addr == STATUS
connect spare_r0c4_a21oi0 A2 u_reg_file.phase_alarm
connect spare_r0c4_a21oi0 B1 _28739_                     # read value bit 6
connect spare_r0c4_a21oi0 Y eco_status6_n
connect spare_r0c4_inv0 A eco_status6_n
connect spare_r0c4_inv0 Y eco_status6
connect _57694_ B2 eco_status6

# CONFIG[4] read, bit 4 of the read value OR cmd_addr in {ID, ITER_MAX, CONFIG}
connect spare_r0c4_nor20 A _28727_                       # read value bit 4
connect spare_r0c4_nor20 B _12390_                       # cmd_addr in {ID, ITER_MAX, CONFIG}
connect spare_r0c4_nor20 Y eco_config4_n
connect spare_r0c4_inv1 A eco_config4_n
connect spare_r0c4_inv1 Y eco_config4
connect _57682_ B1 eco_config4
