/\\u_ingress\.rx_input\[12\]\$_DFF_P_ /,/\.SI(/s/\.SI(_06791_)/.SI(_06802_)/
