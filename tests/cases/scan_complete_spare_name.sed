s/\\u_main_reset\.rst_n\$_DFF_P_ /spare_c00_sdfh_2 /
