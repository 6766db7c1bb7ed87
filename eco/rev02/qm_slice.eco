level qm_slice
layers M2-M3

change bank 0: the engine stops in the cycle after its fail register sets while it runs, sets done, and clears running and active, which releases the bank
spare spare_c03_nor2_0  bank 0 stop, fail and running from their inverted outputs
spare spare_c03_inv_0   bank 0 stop, inverted
spare spare_c03_ao22_0  bank 0 done or stop, each pair on one net
spare spare_c03_and2_0  bank 0 active and not stop
spare spare_c03_nand2_0 bank 0 running nand not stop
spare spare_c03_xnor2_0 bank 0 running and not stop, the nand inverted against the cluster's tie
net  bank0_fail_n    u_bist.g_bank[0].u_march.fail$_SDFFE_PP0P_ QN
net  bank0_running_n u_bist.g_bank[0].u_march.running$_SDFFE_PP0P_ QN
net  bank0_done_d    u_bist.g_bank[0].u_march.done$_SDFFE_PP0P_ D
net  bank0_active_d  u_bist.g_bank[0].u_march.active$_SDFFE_PP0P_ D
net  bank0_running_d u_bist.g_bank[0].u_march.running$_SDFFE_PP0P_ D
new  bank0_stop
new  bank0_stop_n
new  bank0_done_stop
new  bank0_active_stop
new  bank0_running_nand
new  bank0_running_stop
cut  spare_c03_nor2_0 A
join spare_c03_nor2_0 A bank0_fail_n
cut  spare_c03_nor2_0 B
join spare_c03_nor2_0 B bank0_running_n
join spare_c03_nor2_0 Y bank0_stop
cut  spare_c03_inv_0 A
join spare_c03_inv_0 A bank0_stop
join spare_c03_inv_0 Y bank0_stop_n
cut  u_bist.g_bank[0].u_march.done$_SDFFE_PP0P_ D
cut  spare_c03_ao22_0 A1
join spare_c03_ao22_0 A1 bank0_done_d
cut  spare_c03_ao22_0 A2
join spare_c03_ao22_0 A2 bank0_done_d
cut  spare_c03_ao22_0 B1
join spare_c03_ao22_0 B1 bank0_stop
cut  spare_c03_ao22_0 B2
join spare_c03_ao22_0 B2 bank0_stop
join spare_c03_ao22_0 Y bank0_done_stop
join u_bist.g_bank[0].u_march.done$_SDFFE_PP0P_ D bank0_done_stop
cut  u_bist.g_bank[0].u_march.active$_SDFFE_PP0P_ D
cut  spare_c03_and2_0 A
join spare_c03_and2_0 A bank0_active_d
cut  spare_c03_and2_0 B
join spare_c03_and2_0 B bank0_stop_n
join spare_c03_and2_0 Y bank0_active_stop
join u_bist.g_bank[0].u_march.active$_SDFFE_PP0P_ D bank0_active_stop
cut  u_bist.g_bank[0].u_march.running$_SDFFE_PP0P_ D
cut  spare_c03_nand2_0 A
join spare_c03_nand2_0 A bank0_running_d
cut  spare_c03_nand2_0 B
join spare_c03_nand2_0 B bank0_stop_n
join spare_c03_nand2_0 Y bank0_running_nand
cut  spare_c03_xnor2_0 A
join spare_c03_xnor2_0 A bank0_running_nand
join spare_c03_xnor2_0 Y bank0_running_stop
join u_bist.g_bank[0].u_march.running$_SDFFE_PP0P_ D bank0_running_stop

change bank 1: the engine stops in the cycle after its fail register sets while it runs, sets done, and clears running and active, which releases the bank
spare spare_c06_nor2_0  bank 1 stop, fail and running from their inverted outputs
spare spare_c06_inv_0   bank 1 stop, inverted
spare spare_c06_ao22_0  bank 1 done or stop, each pair on one net
spare spare_c06_and2_0  bank 1 active and not stop
spare spare_c06_nand2_0 bank 1 running nand not stop
spare spare_c06_xnor2_0 bank 1 running and not stop, the nand inverted against the cluster's tie
net  bank1_fail_n    u_bist.g_bank[1].u_march.fail$_SDFFE_PP0P_ QN
net  bank1_running_n u_bist.g_bank[1].u_march.running$_SDFFE_PP0P_ QN
net  bank1_done_d    u_bist.g_bank[1].u_march.done$_SDFFE_PP0P_ D
net  bank1_active_d  u_bist.g_bank[1].u_march.active$_SDFFE_PP0P_ D
net  bank1_running_d u_bist.g_bank[1].u_march.running$_SDFFE_PP0P_ D
new  bank1_stop
new  bank1_stop_n
new  bank1_done_stop
new  bank1_active_stop
new  bank1_running_nand
new  bank1_running_stop
cut  spare_c06_nor2_0 A
join spare_c06_nor2_0 A bank1_fail_n
cut  spare_c06_nor2_0 B
join spare_c06_nor2_0 B bank1_running_n
join spare_c06_nor2_0 Y bank1_stop
cut  spare_c06_inv_0 A
join spare_c06_inv_0 A bank1_stop
join spare_c06_inv_0 Y bank1_stop_n
cut  u_bist.g_bank[1].u_march.done$_SDFFE_PP0P_ D
cut  spare_c06_ao22_0 A1
join spare_c06_ao22_0 A1 bank1_done_d
cut  spare_c06_ao22_0 A2
join spare_c06_ao22_0 A2 bank1_done_d
cut  spare_c06_ao22_0 B1
join spare_c06_ao22_0 B1 bank1_stop
cut  spare_c06_ao22_0 B2
join spare_c06_ao22_0 B2 bank1_stop
join spare_c06_ao22_0 Y bank1_done_stop
join u_bist.g_bank[1].u_march.done$_SDFFE_PP0P_ D bank1_done_stop
cut  u_bist.g_bank[1].u_march.active$_SDFFE_PP0P_ D
cut  spare_c06_and2_0 A
join spare_c06_and2_0 A bank1_active_d
cut  spare_c06_and2_0 B
join spare_c06_and2_0 B bank1_stop_n
join spare_c06_and2_0 Y bank1_active_stop
join u_bist.g_bank[1].u_march.active$_SDFFE_PP0P_ D bank1_active_stop
cut  u_bist.g_bank[1].u_march.running$_SDFFE_PP0P_ D
cut  spare_c06_nand2_0 A
join spare_c06_nand2_0 A bank1_running_d
cut  spare_c06_nand2_0 B
join spare_c06_nand2_0 B bank1_stop_n
join spare_c06_nand2_0 Y bank1_running_nand
cut  spare_c06_xnor2_0 A
join spare_c06_xnor2_0 A bank1_running_nand
join spare_c06_xnor2_0 Y bank1_running_stop
join u_bist.g_bank[1].u_march.running$_SDFFE_PP0P_ D bank1_running_stop

change bank 2: the engine stops in the cycle after its fail register sets while it runs, sets done, and clears running and active, which releases the bank
spare spare_c14_nor2_0  bank 2 stop, fail and running from their inverted outputs
spare spare_c14_inv_0   bank 2 stop, inverted
spare spare_c14_ao22_0  bank 2 done or stop, each pair on one net
spare spare_c14_and2_0  bank 2 active and not stop
spare spare_c14_nand2_0 bank 2 running nand not stop
spare spare_c14_xnor2_0 bank 2 running and not stop, the nand inverted against the cluster's tie
net  bank2_fail_n    u_bist.g_bank[2].u_march.fail$_SDFFE_PP0P_ QN
net  bank2_running_n u_bist.g_bank[2].u_march.running$_SDFFE_PP0P_ QN
net  bank2_done_d    u_bist.g_bank[2].u_march.done$_SDFFE_PP0P_ D
net  bank2_active_d  u_bist.g_bank[2].u_march.active$_SDFFE_PP0P_ D
net  bank2_running_d u_bist.g_bank[2].u_march.running$_SDFFE_PP0P_ D
new  bank2_stop
new  bank2_stop_n
new  bank2_done_stop
new  bank2_active_stop
new  bank2_running_nand
new  bank2_running_stop
cut  spare_c14_nor2_0 A
join spare_c14_nor2_0 A bank2_fail_n
cut  spare_c14_nor2_0 B
join spare_c14_nor2_0 B bank2_running_n
join spare_c14_nor2_0 Y bank2_stop
cut  spare_c14_inv_0 A
join spare_c14_inv_0 A bank2_stop
join spare_c14_inv_0 Y bank2_stop_n
cut  u_bist.g_bank[2].u_march.done$_SDFFE_PP0P_ D
cut  spare_c14_ao22_0 A1
join spare_c14_ao22_0 A1 bank2_done_d
cut  spare_c14_ao22_0 A2
join spare_c14_ao22_0 A2 bank2_done_d
cut  spare_c14_ao22_0 B1
join spare_c14_ao22_0 B1 bank2_stop
cut  spare_c14_ao22_0 B2
join spare_c14_ao22_0 B2 bank2_stop
join spare_c14_ao22_0 Y bank2_done_stop
join u_bist.g_bank[2].u_march.done$_SDFFE_PP0P_ D bank2_done_stop
cut  u_bist.g_bank[2].u_march.active$_SDFFE_PP0P_ D
cut  spare_c14_and2_0 A
join spare_c14_and2_0 A bank2_active_d
cut  spare_c14_and2_0 B
join spare_c14_and2_0 B bank2_stop_n
join spare_c14_and2_0 Y bank2_active_stop
join u_bist.g_bank[2].u_march.active$_SDFFE_PP0P_ D bank2_active_stop
cut  u_bist.g_bank[2].u_march.running$_SDFFE_PP0P_ D
cut  spare_c14_nand2_0 A
join spare_c14_nand2_0 A bank2_running_d
cut  spare_c14_nand2_0 B
join spare_c14_nand2_0 B bank2_stop_n
join spare_c14_nand2_0 Y bank2_running_nand
cut  spare_c14_xnor2_0 A
join spare_c14_xnor2_0 A bank2_running_nand
join spare_c14_xnor2_0 Y bank2_running_stop
join u_bist.g_bank[2].u_march.running$_SDFFE_PP0P_ D bank2_running_stop

change bank 3: the engine stops in the cycle after its fail register sets while it runs, sets done, and clears running and active, which releases the bank
spare spare_c21_nor2_0  bank 3 stop, fail and running from their inverted outputs
spare spare_c21_inv_0   bank 3 stop, inverted
spare spare_c21_ao22_0  bank 3 done or stop, each pair on one net
spare spare_c21_and2_0  bank 3 active and not stop
spare spare_c21_nand2_0 bank 3 running nand not stop
spare spare_c21_xnor2_0 bank 3 running and not stop, the nand inverted against the cluster's tie
net  bank3_fail_n    u_bist.g_bank[3].u_march.fail$_SDFFE_PP0P_ QN
net  bank3_running_n u_bist.g_bank[3].u_march.running$_SDFFE_PP0P_ QN
net  bank3_done_d    u_bist.g_bank[3].u_march.done$_SDFFE_PP0P_ D
net  bank3_active_d  u_bist.g_bank[3].u_march.active$_SDFFE_PP0P_ D
net  bank3_running_d u_bist.g_bank[3].u_march.running$_SDFFE_PP0P_ D
new  bank3_stop
new  bank3_stop_n
new  bank3_done_stop
new  bank3_active_stop
new  bank3_running_nand
new  bank3_running_stop
cut  spare_c21_nor2_0 A
join spare_c21_nor2_0 A bank3_fail_n
cut  spare_c21_nor2_0 B
join spare_c21_nor2_0 B bank3_running_n
join spare_c21_nor2_0 Y bank3_stop
cut  spare_c21_inv_0 A
join spare_c21_inv_0 A bank3_stop
join spare_c21_inv_0 Y bank3_stop_n
cut  u_bist.g_bank[3].u_march.done$_SDFFE_PP0P_ D
cut  spare_c21_ao22_0 A1
join spare_c21_ao22_0 A1 bank3_done_d
cut  spare_c21_ao22_0 A2
join spare_c21_ao22_0 A2 bank3_done_d
cut  spare_c21_ao22_0 B1
join spare_c21_ao22_0 B1 bank3_stop
cut  spare_c21_ao22_0 B2
join spare_c21_ao22_0 B2 bank3_stop
join spare_c21_ao22_0 Y bank3_done_stop
join u_bist.g_bank[3].u_march.done$_SDFFE_PP0P_ D bank3_done_stop
cut  u_bist.g_bank[3].u_march.active$_SDFFE_PP0P_ D
cut  spare_c21_and2_0 A
join spare_c21_and2_0 A bank3_active_d
cut  spare_c21_and2_0 B
join spare_c21_and2_0 B bank3_stop_n
join spare_c21_and2_0 Y bank3_active_stop
join u_bist.g_bank[3].u_march.active$_SDFFE_PP0P_ D bank3_active_stop
cut  u_bist.g_bank[3].u_march.running$_SDFFE_PP0P_ D
cut  spare_c21_nand2_0 A
join spare_c21_nand2_0 A bank3_running_d
cut  spare_c21_nand2_0 B
join spare_c21_nand2_0 B bank3_stop_n
join spare_c21_nand2_0 Y bank3_running_nand
cut  spare_c21_xnor2_0 A
join spare_c21_xnor2_0 A bank3_running_nand
join spare_c21_xnor2_0 Y bank3_running_stop
join u_bist.g_bank[3].u_march.running$_SDFFE_PP0P_ D bank3_running_stop
