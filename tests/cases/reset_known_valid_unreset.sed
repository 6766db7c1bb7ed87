s/^\( *\)tx_valid <= delay2_valid_q;/\1tx_valid <= delay2_class_q[3:0];/
