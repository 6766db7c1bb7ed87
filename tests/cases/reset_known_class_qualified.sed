s/^\( *\)tx_class <= delay2_class_q;/\1for (int out = 0; out < PORTS; out++) tx_class[out] <= delay2_valid_q[out] ? delay2_class_q[out] : 2'b00;/
