level qm_slice
layers M2-M4

change bank 0: a stop register sets one edge after the engine's fail register while it runs, and then holds the sequence in the last rows of the final element so that the test ends early
spare spare_c03_sdfh_0 bank 0 stop register, on clknet_leaf_69_clk
spare spare_c03_nor2_0 bank 0 stop register's D, fail and running from their inverted outputs
spare spare_c03_inv_0 bank 0 stop, the true output
net  bank0_fail_n    u_bist.g_bank[0].u_march.fail$_SDFFE_PP0P_ QN
net  bank0_running_n u_bist.g_bank[0].u_march.running$_SDFFE_PP0P_ QN
new  bank0_stop_d
new  bank0_stop_n
new  bank0_stop
cut  spare_c03_nor2_0 A
join spare_c03_nor2_0 A bank0_fail_n
cut  spare_c03_nor2_0 B
join spare_c03_nor2_0 B bank0_running_n
join spare_c03_nor2_0 Y bank0_stop_d
cut  spare_c03_sdfh_0 D
join spare_c03_sdfh_0 D bank0_stop_d
cut  spare_c03_sdfh_0 CLK
join spare_c03_sdfh_0 CLK clknet_leaf_69_clk
join spare_c03_sdfh_0 QN bank0_stop_n
cut  spare_c03_inv_0 A
join spare_c03_inv_0 A bank0_stop_n
join spare_c03_inv_0 Y bank0_stop

change bank 0: the stop forces background to 1
net  bank0_background_d u_bist.g_bank[0].u_march.background$_SDFFE_PP0P_ D
new  bank0_background_forced
cut  u_bist.g_bank[0].u_march.background$_SDFFE_PP0P_ D
spare spare_c06_ao22_0 bank 0 background OR stop, each pair on one net
cut  spare_c06_ao22_0 A1
join spare_c06_ao22_0 A1 bank0_background_d
cut  spare_c06_ao22_0 A2
join spare_c06_ao22_0 A2 bank0_background_d
cut  spare_c06_ao22_0 B1
join spare_c06_ao22_0 B1 bank0_stop
cut  spare_c06_ao22_0 B2
join spare_c06_ao22_0 B2 bank0_stop
join spare_c06_ao22_0 Y bank0_background_forced
join u_bist.g_bank[0].u_march.background$_SDFFE_PP0P_ D bank0_background_forced

change bank 0: the stop forces element[2] to 1
net  bank0_element2_d u_bist.g_bank[0].u_march.element[2]$_SDFFE_PP0P_ D
new  bank0_element2_forced
cut  u_bist.g_bank[0].u_march.element[2]$_SDFFE_PP0P_ D
spare spare_c03_ao22_0 bank 0 element[2] OR stop, each pair on one net
cut  spare_c03_ao22_0 A1
join spare_c03_ao22_0 A1 bank0_element2_d
cut  spare_c03_ao22_0 A2
join spare_c03_ao22_0 A2 bank0_element2_d
cut  spare_c03_ao22_0 B1
join spare_c03_ao22_0 B1 bank0_stop
cut  spare_c03_ao22_0 B2
join spare_c03_ao22_0 B2 bank0_stop
join spare_c03_ao22_0 Y bank0_element2_forced
join u_bist.g_bank[0].u_march.element[2]$_SDFFE_PP0P_ D bank0_element2_forced

change bank 0: the stop forces element[0] to 1
net  bank0_element0_d u_bist.g_bank[0].u_march.element[0]$_SDFFE_PP0P_ D
new  bank0_element0_forced
cut  u_bist.g_bank[0].u_march.element[0]$_SDFFE_PP0P_ D
spare spare_c03_aoi22_0 bank 0 element[0] NOR stop, each pair on one net
spare spare_c03_nand2_0 bank 0 element[0] OR stop, the inverse of the NOR, both inputs on one net
new  bank0_element0_nor
cut  spare_c03_aoi22_0 A1
join spare_c03_aoi22_0 A1 bank0_element0_d
cut  spare_c03_aoi22_0 A2
join spare_c03_aoi22_0 A2 bank0_element0_d
cut  spare_c03_aoi22_0 B1
join spare_c03_aoi22_0 B1 bank0_stop
cut  spare_c03_aoi22_0 B2
join spare_c03_aoi22_0 B2 bank0_stop
join spare_c03_aoi22_0 Y bank0_element0_nor
cut  spare_c03_nand2_0 A
join spare_c03_nand2_0 A bank0_element0_nor
cut  spare_c03_nand2_0 B
join spare_c03_nand2_0 B bank0_element0_nor
join spare_c03_nand2_0 Y bank0_element0_forced
join u_bist.g_bank[0].u_march.element[0]$_SDFFE_PP0P_ D bank0_element0_forced

change bank 0: the stop forces step[7] to 1
net  bank0_step7_d u_bist.g_bank[0].u_march.step[7]$_SDFFE_PP0P_ D
new  bank0_step7_forced
cut  u_bist.g_bank[0].u_march.step[7]$_SDFFE_PP0P_ D
spare spare_c06_aoi22_0 bank 0 step[7] NOR stop, each pair on one net
spare spare_c06_nand2_0 bank 0 step[7] OR stop, the inverse of the NOR, both inputs on one net
new  bank0_step7_nor
cut  spare_c06_aoi22_0 A1
join spare_c06_aoi22_0 A1 bank0_step7_d
cut  spare_c06_aoi22_0 A2
join spare_c06_aoi22_0 A2 bank0_step7_d
cut  spare_c06_aoi22_0 B1
join spare_c06_aoi22_0 B1 bank0_stop
cut  spare_c06_aoi22_0 B2
join spare_c06_aoi22_0 B2 bank0_stop
join spare_c06_aoi22_0 Y bank0_step7_nor
cut  spare_c06_nand2_0 A
join spare_c06_nand2_0 A bank0_step7_nor
cut  spare_c06_nand2_0 B
join spare_c06_nand2_0 B bank0_step7_nor
join spare_c06_nand2_0 Y bank0_step7_forced
join u_bist.g_bank[0].u_march.step[7]$_SDFFE_PP0P_ D bank0_step7_forced

change bank 0: the stop forces step[6] to 1
net  bank0_step6_d u_bist.g_bank[0].u_march.step[6]$_SDFFE_PP0P_ D
new  bank0_step6_forced
cut  u_bist.g_bank[0].u_march.step[6]$_SDFFE_PP0P_ D
spare spare_c06_nor2_0 bank 0 step[6] NOR stop
spare spare_c06_inv_0 bank 0 step[6] OR stop, the inverse of the NOR
new  bank0_step6_nor
cut  spare_c06_nor2_0 A
join spare_c06_nor2_0 A bank0_step6_d
cut  spare_c06_nor2_0 B
join spare_c06_nor2_0 B bank0_stop
join spare_c06_nor2_0 Y bank0_step6_nor
cut  spare_c06_inv_0 A
join spare_c06_inv_0 A bank0_step6_nor
join spare_c06_inv_0 Y bank0_step6_forced
join u_bist.g_bank[0].u_march.step[6]$_SDFFE_PP0P_ D bank0_step6_forced

change bank 0: the stop forces step[5] to 1
net  bank0_step5_d u_bist.g_bank[0].u_march.step[5]$_SDFFE_PP0P_ D
new  bank0_step5_forced
cut  u_bist.g_bank[0].u_march.step[5]$_SDFFE_PP0P_ D
spare spare_c05_ao22_0 bank 0 step[5] OR stop, each pair on one net
cut  spare_c05_ao22_0 A1
join spare_c05_ao22_0 A1 bank0_step5_d
cut  spare_c05_ao22_0 A2
join spare_c05_ao22_0 A2 bank0_step5_d
cut  spare_c05_ao22_0 B1
join spare_c05_ao22_0 B1 bank0_stop
cut  spare_c05_ao22_0 B2
join spare_c05_ao22_0 B2 bank0_stop
join spare_c05_ao22_0 Y bank0_step5_forced
join u_bist.g_bank[0].u_march.step[5]$_SDFFE_PP0P_ D bank0_step5_forced

change bank 0: the stop forces element[1] to 0
spare spare_c03_and2_0 bank 0 element[1] AND NOT stop
net  bank0_element1_d u_bist.g_bank[0].u_march.element[1]$_SDFFE_PP0P_ D
new  bank0_element1_forced
cut  u_bist.g_bank[0].u_march.element[1]$_SDFFE_PP0P_ D
cut  spare_c03_and2_0 A
join spare_c03_and2_0 A bank0_element1_d
cut  spare_c03_and2_0 B
join spare_c03_and2_0 B bank0_stop_n
join spare_c03_and2_0 Y bank0_element1_forced
join u_bist.g_bank[0].u_march.element[1]$_SDFFE_PP0P_ D bank0_element1_forced

change bank 0: the stop forces step[8] to 0
spare spare_c06_and2_0 bank 0 step[8] AND NOT stop
net  bank0_step8_d u_bist.g_bank[0].u_march.step[8]$_SDFFE_PP0P_ D
new  bank0_step8_forced
cut  u_bist.g_bank[0].u_march.step[8]$_SDFFE_PP0P_ D
cut  spare_c06_and2_0 A
join spare_c06_and2_0 A bank0_step8_d
cut  spare_c06_and2_0 B
join spare_c06_and2_0 B bank0_stop_n
join spare_c06_and2_0 Y bank0_step8_forced
join u_bist.g_bank[0].u_march.step[8]$_SDFFE_PP0P_ D bank0_step8_forced

change bank 1: a stop register sets one edge after the engine's fail register while it runs, and then holds the sequence in the last rows of the final element so that the test ends early
spare spare_c05_sdfh_0 bank 1 stop register, on clknet_leaf_72_clk
spare spare_c05_nor2_0 bank 1 stop register's D, fail and running from their inverted outputs
spare spare_c05_inv_0 bank 1 stop, the true output
net  bank1_fail_n    u_bist.g_bank[1].u_march.fail$_SDFFE_PP0P_ QN
net  bank1_running_n u_bist.g_bank[1].u_march.running$_SDFFE_PP0P_ QN
new  bank1_stop_d
new  bank1_stop_n
new  bank1_stop
cut  spare_c05_nor2_0 A
join spare_c05_nor2_0 A bank1_fail_n
cut  spare_c05_nor2_0 B
join spare_c05_nor2_0 B bank1_running_n
join spare_c05_nor2_0 Y bank1_stop_d
cut  spare_c05_sdfh_0 D
join spare_c05_sdfh_0 D bank1_stop_d
cut  spare_c05_sdfh_0 CLK
join spare_c05_sdfh_0 CLK clknet_leaf_72_clk
join spare_c05_sdfh_0 QN bank1_stop_n
cut  spare_c05_inv_0 A
join spare_c05_inv_0 A bank1_stop_n
join spare_c05_inv_0 Y bank1_stop

change bank 1: the stop forces background to 1
net  bank1_background_d u_bist.g_bank[1].u_march.background$_SDFFE_PP0P_ D
new  bank1_background_forced
cut  u_bist.g_bank[1].u_march.background$_SDFFE_PP0P_ D
spare spare_c05_aoi22_0 bank 1 background NOR stop, each pair on one net
spare spare_c05_nand2_0 bank 1 background OR stop, the inverse of the NOR, both inputs on one net
new  bank1_background_nor
cut  spare_c05_aoi22_0 A1
join spare_c05_aoi22_0 A1 bank1_background_d
cut  spare_c05_aoi22_0 A2
join spare_c05_aoi22_0 A2 bank1_background_d
cut  spare_c05_aoi22_0 B1
join spare_c05_aoi22_0 B1 bank1_stop
cut  spare_c05_aoi22_0 B2
join spare_c05_aoi22_0 B2 bank1_stop
join spare_c05_aoi22_0 Y bank1_background_nor
cut  spare_c05_nand2_0 A
join spare_c05_nand2_0 A bank1_background_nor
cut  spare_c05_nand2_0 B
join spare_c05_nand2_0 B bank1_background_nor
join spare_c05_nand2_0 Y bank1_background_forced
join u_bist.g_bank[1].u_march.background$_SDFFE_PP0P_ D bank1_background_forced

change bank 1: the stop forces element[2] to 1
net  bank1_element2_d u_bist.g_bank[1].u_march.element[2]$_SDFFE_PP0P_ D
new  bank1_element2_forced
cut  u_bist.g_bank[1].u_march.element[2]$_SDFFE_PP0P_ D
spare spare_c14_ao22_0 bank 1 element[2] OR stop, each pair on one net
cut  spare_c14_ao22_0 A1
join spare_c14_ao22_0 A1 bank1_element2_d
cut  spare_c14_ao22_0 A2
join spare_c14_ao22_0 A2 bank1_element2_d
cut  spare_c14_ao22_0 B1
join spare_c14_ao22_0 B1 bank1_stop
cut  spare_c14_ao22_0 B2
join spare_c14_ao22_0 B2 bank1_stop
join spare_c14_ao22_0 Y bank1_element2_forced
join u_bist.g_bank[1].u_march.element[2]$_SDFFE_PP0P_ D bank1_element2_forced

change bank 1: the stop forces element[0] to 1
net  bank1_element0_d u_bist.g_bank[1].u_march.element[0]$_SDFFE_PP0P_ D
new  bank1_element0_forced
cut  u_bist.g_bank[1].u_march.element[0]$_SDFFE_PP0P_ D
spare spare_c14_aoi22_0 bank 1 element[0] NOR stop, each pair on one net
spare spare_c14_nand2_0 bank 1 element[0] OR stop, the inverse of the NOR, both inputs on one net
new  bank1_element0_nor
cut  spare_c14_aoi22_0 A1
join spare_c14_aoi22_0 A1 bank1_element0_d
cut  spare_c14_aoi22_0 A2
join spare_c14_aoi22_0 A2 bank1_element0_d
cut  spare_c14_aoi22_0 B1
join spare_c14_aoi22_0 B1 bank1_stop
cut  spare_c14_aoi22_0 B2
join spare_c14_aoi22_0 B2 bank1_stop
join spare_c14_aoi22_0 Y bank1_element0_nor
cut  spare_c14_nand2_0 A
join spare_c14_nand2_0 A bank1_element0_nor
cut  spare_c14_nand2_0 B
join spare_c14_nand2_0 B bank1_element0_nor
join spare_c14_nand2_0 Y bank1_element0_forced
join u_bist.g_bank[1].u_march.element[0]$_SDFFE_PP0P_ D bank1_element0_forced

change bank 1: the stop forces step[7] to 1
net  bank1_step7_d u_bist.g_bank[1].u_march.step[7]$_SDFFE_PP0P_ D
new  bank1_step7_forced
cut  u_bist.g_bank[1].u_march.step[7]$_SDFFE_PP0P_ D
spare spare_c14_nor2_0 bank 1 step[7] NOR stop
spare spare_c14_inv_0 bank 1 step[7] OR stop, the inverse of the NOR
new  bank1_step7_nor
cut  spare_c14_nor2_0 A
join spare_c14_nor2_0 A bank1_step7_d
cut  spare_c14_nor2_0 B
join spare_c14_nor2_0 B bank1_stop
join spare_c14_nor2_0 Y bank1_step7_nor
cut  spare_c14_inv_0 A
join spare_c14_inv_0 A bank1_step7_nor
join spare_c14_inv_0 Y bank1_step7_forced
join u_bist.g_bank[1].u_march.step[7]$_SDFFE_PP0P_ D bank1_step7_forced

change bank 1: the stop forces step[6] to 1
net  bank1_step6_d u_bist.g_bank[1].u_march.step[6]$_SDFFE_PP0P_ D
new  bank1_step6_forced
cut  u_bist.g_bank[1].u_march.step[6]$_SDFFE_PP0P_ D
spare spare_c20_ao22_0 bank 1 step[6] OR stop, each pair on one net
cut  spare_c20_ao22_0 A1
join spare_c20_ao22_0 A1 bank1_step6_d
cut  spare_c20_ao22_0 A2
join spare_c20_ao22_0 A2 bank1_step6_d
cut  spare_c20_ao22_0 B1
join spare_c20_ao22_0 B1 bank1_stop
cut  spare_c20_ao22_0 B2
join spare_c20_ao22_0 B2 bank1_stop
join spare_c20_ao22_0 Y bank1_step6_forced
join u_bist.g_bank[1].u_march.step[6]$_SDFFE_PP0P_ D bank1_step6_forced

change bank 1: the stop forces step[5] to 1
net  bank1_step5_d u_bist.g_bank[1].u_march.step[5]$_SDFFE_PP0P_ D
new  bank1_step5_forced
cut  u_bist.g_bank[1].u_march.step[5]$_SDFFE_PP0P_ D
spare spare_c21_ao22_0 bank 1 step[5] OR stop, each pair on one net
cut  spare_c21_ao22_0 A1
join spare_c21_ao22_0 A1 bank1_step5_d
cut  spare_c21_ao22_0 A2
join spare_c21_ao22_0 A2 bank1_step5_d
cut  spare_c21_ao22_0 B1
join spare_c21_ao22_0 B1 bank1_stop
cut  spare_c21_ao22_0 B2
join spare_c21_ao22_0 B2 bank1_stop
join spare_c21_ao22_0 Y bank1_step5_forced
join u_bist.g_bank[1].u_march.step[5]$_SDFFE_PP0P_ D bank1_step5_forced

change bank 1: the stop forces element[1] to 0
spare spare_c05_and2_0 bank 1 element[1] AND NOT stop
net  bank1_element1_d u_bist.g_bank[1].u_march.element[1]$_SDFFE_PP0P_ D
new  bank1_element1_forced
cut  u_bist.g_bank[1].u_march.element[1]$_SDFFE_PP0P_ D
cut  spare_c05_and2_0 A
join spare_c05_and2_0 A bank1_element1_d
cut  spare_c05_and2_0 B
join spare_c05_and2_0 B bank1_stop_n
join spare_c05_and2_0 Y bank1_element1_forced
join u_bist.g_bank[1].u_march.element[1]$_SDFFE_PP0P_ D bank1_element1_forced

change bank 1: the stop forces step[8] to 0
spare spare_c14_and2_0 bank 1 step[8] AND NOT stop
net  bank1_step8_d u_bist.g_bank[1].u_march.step[8]$_SDFFE_PP0P_ D
new  bank1_step8_forced
cut  u_bist.g_bank[1].u_march.step[8]$_SDFFE_PP0P_ D
cut  spare_c14_and2_0 A
join spare_c14_and2_0 A bank1_step8_d
cut  spare_c14_and2_0 B
join spare_c14_and2_0 B bank1_stop_n
join spare_c14_and2_0 Y bank1_step8_forced
join u_bist.g_bank[1].u_march.step[8]$_SDFFE_PP0P_ D bank1_step8_forced

change bank 2: a stop register sets one edge after the engine's fail register while it runs, and then holds the sequence in the last rows of the final element so that the test ends early
spare spare_c21_sdfh_0 bank 2 stop register, on clknet_leaf_92_clk
spare spare_c21_nor2_0 bank 2 stop register's D, fail and running from their inverted outputs
spare spare_c21_inv_0 bank 2 stop, the true output
net  bank2_fail_n    u_bist.g_bank[2].u_march.fail$_SDFFE_PP0P_ QN
net  bank2_running_n u_bist.g_bank[2].u_march.running$_SDFFE_PP0P_ QN
new  bank2_stop_d
new  bank2_stop_n
new  bank2_stop
cut  spare_c21_nor2_0 A
join spare_c21_nor2_0 A bank2_fail_n
cut  spare_c21_nor2_0 B
join spare_c21_nor2_0 B bank2_running_n
join spare_c21_nor2_0 Y bank2_stop_d
cut  spare_c21_sdfh_0 D
join spare_c21_sdfh_0 D bank2_stop_d
cut  spare_c21_sdfh_0 CLK
join spare_c21_sdfh_0 CLK clknet_leaf_92_clk
join spare_c21_sdfh_0 QN bank2_stop_n
cut  spare_c21_inv_0 A
join spare_c21_inv_0 A bank2_stop_n
join spare_c21_inv_0 Y bank2_stop

change bank 2: the stop forces background to 1
net  bank2_background_d u_bist.g_bank[2].u_march.background$_SDFFE_PP0P_ D
new  bank2_background_forced
cut  u_bist.g_bank[2].u_march.background$_SDFFE_PP0P_ D
spare spare_c21_aoi22_0 bank 2 background NOR stop, each pair on one net
spare spare_c21_nand2_0 bank 2 background OR stop, the inverse of the NOR, both inputs on one net
new  bank2_background_nor
cut  spare_c21_aoi22_0 A1
join spare_c21_aoi22_0 A1 bank2_background_d
cut  spare_c21_aoi22_0 A2
join spare_c21_aoi22_0 A2 bank2_background_d
cut  spare_c21_aoi22_0 B1
join spare_c21_aoi22_0 B1 bank2_stop
cut  spare_c21_aoi22_0 B2
join spare_c21_aoi22_0 B2 bank2_stop
join spare_c21_aoi22_0 Y bank2_background_nor
cut  spare_c21_nand2_0 A
join spare_c21_nand2_0 A bank2_background_nor
cut  spare_c21_nand2_0 B
join spare_c21_nand2_0 B bank2_background_nor
join spare_c21_nand2_0 Y bank2_background_forced
join u_bist.g_bank[2].u_march.background$_SDFFE_PP0P_ D bank2_background_forced

change bank 2: the stop forces element[2] to 1
net  bank2_element2_d u_bist.g_bank[2].u_march.element[2]$_SDFFE_PP0P_ D
new  bank2_element2_forced
cut  u_bist.g_bank[2].u_march.element[2]$_SDFFE_PP0P_ D
spare spare_c20_aoi22_0 bank 2 element[2] NOR stop, each pair on one net
spare spare_c20_nand2_0 bank 2 element[2] OR stop, the inverse of the NOR, both inputs on one net
new  bank2_element2_nor
cut  spare_c20_aoi22_0 A1
join spare_c20_aoi22_0 A1 bank2_element2_d
cut  spare_c20_aoi22_0 A2
join spare_c20_aoi22_0 A2 bank2_element2_d
cut  spare_c20_aoi22_0 B1
join spare_c20_aoi22_0 B1 bank2_stop
cut  spare_c20_aoi22_0 B2
join spare_c20_aoi22_0 B2 bank2_stop
join spare_c20_aoi22_0 Y bank2_element2_nor
cut  spare_c20_nand2_0 A
join spare_c20_nand2_0 A bank2_element2_nor
cut  spare_c20_nand2_0 B
join spare_c20_nand2_0 B bank2_element2_nor
join spare_c20_nand2_0 Y bank2_element2_forced
join u_bist.g_bank[2].u_march.element[2]$_SDFFE_PP0P_ D bank2_element2_forced

change bank 2: the stop forces element[0] to 1
net  bank2_element0_d u_bist.g_bank[2].u_march.element[0]$_SDFFE_PP0P_ D
new  bank2_element0_forced
cut  u_bist.g_bank[2].u_march.element[0]$_SDFFE_PP0P_ D
spare spare_c20_nor2_0 bank 2 element[0] NOR stop
spare spare_c20_inv_0 bank 2 element[0] OR stop, the inverse of the NOR
new  bank2_element0_nor
cut  spare_c20_nor2_0 A
join spare_c20_nor2_0 A bank2_element0_d
cut  spare_c20_nor2_0 B
join spare_c20_nor2_0 B bank2_stop
join spare_c20_nor2_0 Y bank2_element0_nor
cut  spare_c20_inv_0 A
join spare_c20_inv_0 A bank2_element0_nor
join spare_c20_inv_0 Y bank2_element0_forced
join u_bist.g_bank[2].u_march.element[0]$_SDFFE_PP0P_ D bank2_element0_forced

change bank 2: the stop forces step[7] to 1
net  bank2_step7_d u_bist.g_bank[2].u_march.step[7]$_SDFFE_PP0P_ D
new  bank2_step7_forced
cut  u_bist.g_bank[2].u_march.step[7]$_SDFFE_PP0P_ D
spare spare_c19_ao22_0 bank 2 step[7] OR stop, each pair on one net
cut  spare_c19_ao22_0 A1
join spare_c19_ao22_0 A1 bank2_step7_d
cut  spare_c19_ao22_0 A2
join spare_c19_ao22_0 A2 bank2_step7_d
cut  spare_c19_ao22_0 B1
join spare_c19_ao22_0 B1 bank2_stop
cut  spare_c19_ao22_0 B2
join spare_c19_ao22_0 B2 bank2_stop
join spare_c19_ao22_0 Y bank2_step7_forced
join u_bist.g_bank[2].u_march.step[7]$_SDFFE_PP0P_ D bank2_step7_forced

change bank 2: the stop forces step[6] to 1
net  bank2_step6_d u_bist.g_bank[2].u_march.step[6]$_SDFFE_PP0P_ D
new  bank2_step6_forced
cut  u_bist.g_bank[2].u_march.step[6]$_SDFFE_PP0P_ D
spare spare_c19_aoi22_0 bank 2 step[6] NOR stop, each pair on one net
spare spare_c19_nand2_0 bank 2 step[6] OR stop, the inverse of the NOR, both inputs on one net
new  bank2_step6_nor
cut  spare_c19_aoi22_0 A1
join spare_c19_aoi22_0 A1 bank2_step6_d
cut  spare_c19_aoi22_0 A2
join spare_c19_aoi22_0 A2 bank2_step6_d
cut  spare_c19_aoi22_0 B1
join spare_c19_aoi22_0 B1 bank2_stop
cut  spare_c19_aoi22_0 B2
join spare_c19_aoi22_0 B2 bank2_stop
join spare_c19_aoi22_0 Y bank2_step6_nor
cut  spare_c19_nand2_0 A
join spare_c19_nand2_0 A bank2_step6_nor
cut  spare_c19_nand2_0 B
join spare_c19_nand2_0 B bank2_step6_nor
join spare_c19_nand2_0 Y bank2_step6_forced
join u_bist.g_bank[2].u_march.step[6]$_SDFFE_PP0P_ D bank2_step6_forced

change bank 2: the stop forces step[5] to 1
net  bank2_step5_d u_bist.g_bank[2].u_march.step[5]$_SDFFE_PP0P_ D
new  bank2_step5_forced
cut  u_bist.g_bank[2].u_march.step[5]$_SDFFE_PP0P_ D
spare spare_c19_nor2_0 bank 2 step[5] NOR stop
spare spare_c19_inv_0 bank 2 step[5] OR stop, the inverse of the NOR
new  bank2_step5_nor
cut  spare_c19_nor2_0 A
join spare_c19_nor2_0 A bank2_step5_d
cut  spare_c19_nor2_0 B
join spare_c19_nor2_0 B bank2_stop
join spare_c19_nor2_0 Y bank2_step5_nor
cut  spare_c19_inv_0 A
join spare_c19_inv_0 A bank2_step5_nor
join spare_c19_inv_0 Y bank2_step5_forced
join u_bist.g_bank[2].u_march.step[5]$_SDFFE_PP0P_ D bank2_step5_forced

change bank 2: the stop forces element[1] to 0
spare spare_c21_and2_0 bank 2 element[1] AND NOT stop
net  bank2_element1_d u_bist.g_bank[2].u_march.element[1]$_SDFFE_PP0P_ D
new  bank2_element1_forced
cut  u_bist.g_bank[2].u_march.element[1]$_SDFFE_PP0P_ D
cut  spare_c21_and2_0 A
join spare_c21_and2_0 A bank2_element1_d
cut  spare_c21_and2_0 B
join spare_c21_and2_0 B bank2_stop_n
join spare_c21_and2_0 Y bank2_element1_forced
join u_bist.g_bank[2].u_march.element[1]$_SDFFE_PP0P_ D bank2_element1_forced

change bank 2: the stop forces step[8] to 0
spare spare_c20_and2_0 bank 2 step[8] AND NOT stop
net  bank2_step8_d u_bist.g_bank[2].u_march.step[8]$_SDFFE_PP0P_ D
new  bank2_step8_forced
cut  u_bist.g_bank[2].u_march.step[8]$_SDFFE_PP0P_ D
cut  spare_c20_and2_0 A
join spare_c20_and2_0 A bank2_step8_d
cut  spare_c20_and2_0 B
join spare_c20_and2_0 B bank2_stop_n
join spare_c20_and2_0 Y bank2_step8_forced
join u_bist.g_bank[2].u_march.step[8]$_SDFFE_PP0P_ D bank2_step8_forced

change bank 3: a stop register sets one edge after the engine's fail register while it runs, and then holds the sequence in the last rows of the final element so that the test ends early
spare spare_c18_sdfh_0 bank 3 stop register, on clknet_leaf_83_clk
spare spare_c18_nor2_0 bank 3 stop register's D, fail and running from their inverted outputs
spare spare_c18_inv_0 bank 3 stop, the true output
net  bank3_fail_n    u_bist.g_bank[3].u_march.fail$_SDFFE_PP0P_ QN
net  bank3_running_n u_bist.g_bank[3].u_march.running$_SDFFE_PP0P_ QN
new  bank3_stop_d
new  bank3_stop_n
new  bank3_stop
cut  spare_c18_nor2_0 A
join spare_c18_nor2_0 A bank3_fail_n
cut  spare_c18_nor2_0 B
join spare_c18_nor2_0 B bank3_running_n
join spare_c18_nor2_0 Y bank3_stop_d
cut  spare_c18_sdfh_0 D
join spare_c18_sdfh_0 D bank3_stop_d
cut  spare_c18_sdfh_0 CLK
join spare_c18_sdfh_0 CLK clknet_leaf_83_clk
join spare_c18_sdfh_0 QN bank3_stop_n
cut  spare_c18_inv_0 A
join spare_c18_inv_0 A bank3_stop_n
join spare_c18_inv_0 Y bank3_stop

change bank 3: the stop forces background to 1
net  bank3_background_d u_bist.g_bank[3].u_march.background$_SDFFE_PP0P_ D
new  bank3_background_forced
cut  u_bist.g_bank[3].u_march.background$_SDFFE_PP0P_ D
spare spare_c18_ao22_0 bank 3 background OR stop, each pair on one net
cut  spare_c18_ao22_0 A1
join spare_c18_ao22_0 A1 bank3_background_d
cut  spare_c18_ao22_0 A2
join spare_c18_ao22_0 A2 bank3_background_d
cut  spare_c18_ao22_0 B1
join spare_c18_ao22_0 B1 bank3_stop
cut  spare_c18_ao22_0 B2
join spare_c18_ao22_0 B2 bank3_stop
join spare_c18_ao22_0 Y bank3_background_forced
join u_bist.g_bank[3].u_march.background$_SDFFE_PP0P_ D bank3_background_forced

change bank 3: the stop forces element[2] to 1
net  bank3_element2_d u_bist.g_bank[3].u_march.element[2]$_SDFFE_PP0P_ D
new  bank3_element2_forced
cut  u_bist.g_bank[3].u_march.element[2]$_SDFFE_PP0P_ D
spare spare_c18_aoi22_0 bank 3 element[2] NOR stop, each pair on one net
spare spare_c18_nand2_0 bank 3 element[2] OR stop, the inverse of the NOR, both inputs on one net
new  bank3_element2_nor
cut  spare_c18_aoi22_0 A1
join spare_c18_aoi22_0 A1 bank3_element2_d
cut  spare_c18_aoi22_0 A2
join spare_c18_aoi22_0 A2 bank3_element2_d
cut  spare_c18_aoi22_0 B1
join spare_c18_aoi22_0 B1 bank3_stop
cut  spare_c18_aoi22_0 B2
join spare_c18_aoi22_0 B2 bank3_stop
join spare_c18_aoi22_0 Y bank3_element2_nor
cut  spare_c18_nand2_0 A
join spare_c18_nand2_0 A bank3_element2_nor
cut  spare_c18_nand2_0 B
join spare_c18_nand2_0 B bank3_element2_nor
join spare_c18_nand2_0 Y bank3_element2_forced
join u_bist.g_bank[3].u_march.element[2]$_SDFFE_PP0P_ D bank3_element2_forced

change bank 3: the stop forces element[0] to 1
net  bank3_element0_d u_bist.g_bank[3].u_march.element[0]$_SDFFE_PP0P_ D
new  bank3_element0_forced
cut  u_bist.g_bank[3].u_march.element[0]$_SDFFE_PP0P_ D
spare spare_c13_ao22_0 bank 3 element[0] OR stop, each pair on one net
cut  spare_c13_ao22_0 A1
join spare_c13_ao22_0 A1 bank3_element0_d
cut  spare_c13_ao22_0 A2
join spare_c13_ao22_0 A2 bank3_element0_d
cut  spare_c13_ao22_0 B1
join spare_c13_ao22_0 B1 bank3_stop
cut  spare_c13_ao22_0 B2
join spare_c13_ao22_0 B2 bank3_stop
join spare_c13_ao22_0 Y bank3_element0_forced
join u_bist.g_bank[3].u_march.element[0]$_SDFFE_PP0P_ D bank3_element0_forced

change bank 3: the stop forces step[7] to 1
net  bank3_step7_d u_bist.g_bank[3].u_march.step[7]$_SDFFE_PP0P_ D
new  bank3_step7_forced
cut  u_bist.g_bank[3].u_march.step[7]$_SDFFE_PP0P_ D
spare spare_c17_ao22_0 bank 3 step[7] OR stop, each pair on one net
cut  spare_c17_ao22_0 A1
join spare_c17_ao22_0 A1 bank3_step7_d
cut  spare_c17_ao22_0 A2
join spare_c17_ao22_0 A2 bank3_step7_d
cut  spare_c17_ao22_0 B1
join spare_c17_ao22_0 B1 bank3_stop
cut  spare_c17_ao22_0 B2
join spare_c17_ao22_0 B2 bank3_stop
join spare_c17_ao22_0 Y bank3_step7_forced
join u_bist.g_bank[3].u_march.step[7]$_SDFFE_PP0P_ D bank3_step7_forced

change bank 3: the stop forces step[6] to 1
net  bank3_step6_d u_bist.g_bank[3].u_march.step[6]$_SDFFE_PP0P_ D
new  bank3_step6_forced
cut  u_bist.g_bank[3].u_march.step[6]$_SDFFE_PP0P_ D
spare spare_c13_aoi22_0 bank 3 step[6] NOR stop, each pair on one net
spare spare_c13_nand2_0 bank 3 step[6] OR stop, the inverse of the NOR, both inputs on one net
new  bank3_step6_nor
cut  spare_c13_aoi22_0 A1
join spare_c13_aoi22_0 A1 bank3_step6_d
cut  spare_c13_aoi22_0 A2
join spare_c13_aoi22_0 A2 bank3_step6_d
cut  spare_c13_aoi22_0 B1
join spare_c13_aoi22_0 B1 bank3_stop
cut  spare_c13_aoi22_0 B2
join spare_c13_aoi22_0 B2 bank3_stop
join spare_c13_aoi22_0 Y bank3_step6_nor
cut  spare_c13_nand2_0 A
join spare_c13_nand2_0 A bank3_step6_nor
cut  spare_c13_nand2_0 B
join spare_c13_nand2_0 B bank3_step6_nor
join spare_c13_nand2_0 Y bank3_step6_forced
join u_bist.g_bank[3].u_march.step[6]$_SDFFE_PP0P_ D bank3_step6_forced

change bank 3: the stop forces step[5] to 1
net  bank3_step5_d u_bist.g_bank[3].u_march.step[5]$_SDFFE_PP0P_ D
new  bank3_step5_forced
cut  u_bist.g_bank[3].u_march.step[5]$_SDFFE_PP0P_ D
spare spare_c13_nor2_0 bank 3 step[5] NOR stop
spare spare_c13_inv_0 bank 3 step[5] OR stop, the inverse of the NOR
new  bank3_step5_nor
cut  spare_c13_nor2_0 A
join spare_c13_nor2_0 A bank3_step5_d
cut  spare_c13_nor2_0 B
join spare_c13_nor2_0 B bank3_stop
join spare_c13_nor2_0 Y bank3_step5_nor
cut  spare_c13_inv_0 A
join spare_c13_inv_0 A bank3_step5_nor
join spare_c13_inv_0 Y bank3_step5_forced
join u_bist.g_bank[3].u_march.step[5]$_SDFFE_PP0P_ D bank3_step5_forced

change bank 3: the stop forces element[1] to 0
spare spare_c19_and2_0 bank 3 element[1] AND NOT stop
net  bank3_element1_d u_bist.g_bank[3].u_march.element[1]$_SDFFE_PP0P_ D
new  bank3_element1_forced
cut  u_bist.g_bank[3].u_march.element[1]$_SDFFE_PP0P_ D
cut  spare_c19_and2_0 A
join spare_c19_and2_0 A bank3_element1_d
cut  spare_c19_and2_0 B
join spare_c19_and2_0 B bank3_stop_n
join spare_c19_and2_0 Y bank3_element1_forced
join u_bist.g_bank[3].u_march.element[1]$_SDFFE_PP0P_ D bank3_element1_forced

change bank 3: the stop forces step[8] to 0
spare spare_c18_and2_0 bank 3 step[8] AND NOT stop
net  bank3_step8_d u_bist.g_bank[3].u_march.step[8]$_SDFFE_PP0P_ D
new  bank3_step8_forced
cut  u_bist.g_bank[3].u_march.step[8]$_SDFFE_PP0P_ D
cut  spare_c18_and2_0 A
join spare_c18_and2_0 A bank3_step8_d
cut  spare_c18_and2_0 B
join spare_c18_and2_0 B bank3_stop_n
join spare_c18_and2_0 Y bank3_step8_forced
join u_bist.g_bank[3].u_march.step[8]$_SDFFE_PP0P_ D bank3_step8_forced
