/\\u_ingress\.rx_input\[12\]\$_DFF_P_ /,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/
